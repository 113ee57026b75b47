Release 1.1
===========

Release 1.1 closes the one target that release 1.0 missed: the skew among
the ``clk`` registers on sign-off's extraction, 0.715 ns at the slow corner
against the specification's 0.6 ns. It also brings the flow's timing to
sign-off's wherever the flow decides something. The RTL is the one frozen at
commit 8d25efc; release 1.0 (tag ``v1.0``) stays as it was.

The release layout was built from a clean clone of commit e9fdbff, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--record
LAYOUT_THREADS=12 SYNTH_THREADS=12``: the flow to GDS in 9 minutes, the
whole sign-off (``-j 8``) with ``--record`` in 61, and the project's checks
and the slack comparison in 3, 72 minutes from start to end.
``signoff run signoff/balvi_vtx.toml --release`` then ran on the same
layout, from a checkout of commit 14c66de (which adds the recorded figures
and the clock check on the LEF's resistance, none of them an input of the
layout), and ``make views`` built the hand-off views from it.

Release 1.0 on sign-off's parasitics
------------------------------------

The project's clock check now times sign-off's extraction at each corner
(Layout checks, section Clock insertion and skew). It was run once on
the release 1.0 layout, rebuilt from a clean clone of commit a2b1114 with
``make finish LAYOUT_THREADS=8`` (the thread count of the closure run). The
rebuild's ECO stage resized 20 cells and added 235, and its flow timing was
setup +0.234 ns and hold +0.100 ns, as in run record Closure. The command
and its summary::

   make clock-report CHECK_DB=<release 1.0 build>/6_final.odb CHECK_REPORTS=<folder> \
     BUILD_DIR=<release 1.0 build> KIT_DIR=<release 1.1 kit>

   corner  clock    min_ns   max_ns  mean_ns  skew_ns insert_ns  result
   slow    clk       2.016    2.731    2.189    0.715     2.731  FAIL
   slow    hclk      0.654    0.687    0.667    0.033     0.687  PASS
   typ     clk       1.207    1.830    1.321    0.624     1.830  FAIL
   typ     hclk      0.389    0.414    0.399    0.024     0.414  PASS
   fast    clk       0.785    1.342    0.887    0.557     1.342  PASS
   fast    hclk      0.255    0.274    0.263    0.020     0.274  PASS
   result: FAIL
     slow: clk skew 0.715 ns over 0.600 ns
     typ: clk skew 0.624 ns over 0.600 ns

The check fails, as it must. The kit is the release 1.1 one, with the flow
platform's standard-cell Liberty (revision 0.1.3) that sign-off reads. The
release 1.0 views were timed with the PDK's revision 0.1.4 and gave 0.709 ns
on the same parasitics (run record Views); the old check, on the flow's own
extraction, gave 0.334 ns. The latest registers of release 1.0 are in lane 3
(``u_y_py_product``, 2.731 ns) and lane 2 (the key divider's stage 11 and
the trig table's read registers, 2.587 ns).

Correlation of the extractions
------------------------------

Run record Extraction correlation takes eight nets of the release 1.0
layout through the flow's extractor, sign-off's and a figure worked by hand
from the technology LEF, term by term. In short:

* Wire resistance: the kit's rules file gives one width per layer, and
  OpenRCX, which sign-off and the views run, applies its 0.44 ohm/um to every
  wire, so a 0.40 um trunk wire reads 0.44 ohm/um where the LEF's
  0.103 ohm/sq gives 0.258. The layout tool's own extractor scaled the same
  figure by width (0.22 ohm/um).
* Via resistance: sign-off counts the LEF's 20 ohm for each cut; the layout
  tool's extractor and the platform's estimates counted 2 ohm.
* Coupling: sign-off books none on the trunk, since the rules couple only
  below 0.42 um of spacing and the trunk rule keeps 0.42 um; the layout tool
  booked 24% of the trunk's capacitance as coupling.
* The views' SPEF equals sign-off's on all 205,472 nets.

So sign-off overstates the trunk's wire resistance by about 1.7 times
against the LEF, and the flow understated it and left out nine tenths of the
via resistance. The integration notes (section Views) say so to the chip
team. Release 1.1 times everything on sign-off's figures, and times the clock
tree once more on the LEF's (below).

The same comparison on the release 1.1 layout, by ``make rc-correlation`` on
its final DEF (typical corner; ``lef`` is the extraction of section Clock
tree on the LEF's resistance):

===================================  =========  ==========  ==========  ============  ============  ==========
Net                                  Length     Vias        R hand      R sign-off    R LEF         C sign-off
                                     (um)       (cuts)      (ohm)       (ohm)         extraction    (fF)
                                                                                      (ohm)
===================================  =========  ==========  ==========  ============  ============  ==========
``clknet_0_clk``, pin to hub         1,231      10          517.0       723.2         516.8         121.2
``clknet_1_0__f_clk``, hub to arms   2,203      33          1,227.3     1,637.5       1,225.0       232.4
``clknet_leaf_0_clk``, south arm     1,903      48          1,450.5     1,805.7       1,449.7       200.9
to lane 3 and the southwest
``clknet_leaf_3_clk``, into lane     23         8           166.1       170.8         166.1         2.5
0's root
``clk_lane_150172``, lane 1 root     1,432      37          1,108.8     1,375.9       1,108.4       143.7
``clknet_0_hclk``, ``hclk`` root     695        40          978.9       1,109.7       978.6         77.5
``net37708``, long signal            685        6           472.9       390.2         472.7         84.7
(Metal4 at 0.20 um)
``g_lane[0].u_lane._23830_``,        35         6           138.1       135.9         137.7         4.0
short signal
===================================  =========  ==========  ==========  ============  ============  ==========

The trunk nets read 1.03 (the short net into lane 0's root, mostly vias) to
1.40 times their hand figure in sign-off, the difference being the wire at
0.44 against 0.258 ohm/um; both count 20 ohm a via. The
long signal net at the default width reads 0.83 times its hand figure,
because the rules' 0.44 ohm/um is below the LEF's 0.515 at 0.20 um. The root
net now has 2 Via4 jogs where release 1.0's had 5 (10 cuts, 200 ohm), and
runs 1,178 um on Metal4 from the pin to the hub.

Flow changes
------------

==================================  ==========  ==============================================
Change                              Commit      What it gained
==================================  ==========  ==============================================
ECO repair on read-back             49c811b     The repair no longer lets the layout tool
parasitics                                      extract with its own extractor
Sign-off's extraction for every     a7e9104     ``scripts/extract_rc.tcl`` equals sign-off's
routed stage                                    SPEF byte for byte but the date; the ECO stage
                                                repairs on it in rounds; the 12 hand-copied
                                                hold pads are gone
Wire estimates fitted to            3977cc1     Placement, the tree and the repairs before
sign-off's extraction                           routing see 0.44 ohm/um and 20 ohm a cut
Platform Liberty in the kit grade   3c3d25e     The flow read setup 0.16 ns (mean) worse than
                                                sign-off with the PDK's revision; now under 5 ps
Region clock roots and a Metal4     3522895     No net below a region root serves two lanes
corridor; trunk jog fences                      across a row; trunk jogs round supply vias
                                                fenced
Checks on sign-off's parasitics     8a6703a     Clock check per corner on sign-off's SPEF;
                                                trunk slew and SRAM paths on the slow SPEF
Slack and extraction correlation    79731f3     ``make slack-compare``, ``make rc-correlation``
CI without sign-off's routing       c5cc498     See CI below
check
Clock check on the LEF's            9bce343     Skew and insertion on the resistance worked by
resistance                                      hand, for whole trees
==================================  ==========  ==============================================

Clock tree
----------

The release 1.0 tree lost its balance on sign-off's extraction because the
tree builder clustered sinks from both sides of a table row. The slivers
beside each table row are closed to vertical wires (run record Global-route
congestion), so a tree net that joined the two sides went round the row's
inner end, up to 1,600 um out of its way, through tens of Metal4-Metal5
jogs at 40 ohm each. The flow's extraction, at a quarter of sign-off's
resistance for those nets, hid it.

Each attempt was judged on its routed layout with the clock check on
sign-off's extraction; the build folders of A to E were not kept, so their
figures are the ones logged at the time.

====  ===============================================  ============  ==========================================
Run   Change, on top of the run before                 ``clk`` skew  Result
                                                       at slow (ns)
====  ===============================================  ============  ==========================================
A     Metal4 corridor of ten tracks through the gap    0.655         Crossing nets kept, less detour
      between lane 1's and lane 2's tables
B     Wire estimates fitted to sign-off's extraction   0.503         9 tree nets still crossed a row
C     Crossing clusters split into twin buffers after  0.667         Split branches left unbalanced; dropped
      the tree
D     B with a root buffer for each region (four       not timed     Routing left one Metal2 violation, which
      lanes, southwest quarter) before the tree                      led to the ECO stage's reroute of
                                                                     violation nets and its clean-route stop
E     D with the platform's Liberty                    0.290         Typ 0.188, fast 0.157; setup +0.300,
                                                                     hold +0.054; 4 trunk nets with narrow
                                                                     Metal5 jogs round supply vias, hence
                                                                     the jog fences
F     E with the jog fences (commit c5cc498, the       0.283         Released
      flow of this release)
====  ===============================================  ============  ==========================================

The tree of release 1.1 runs from the ``clk`` pin at (1081, 11) um through
``clkbuf_0_clk`` and 1,178 um of Metal4 to a hub buffer at (1125, 1186) um.
From there three arms (north to lanes 0 and 1, south to lane 3 and the
southwest quarter, east to lane 2 and lane 3's second root) reach the five
region roots, which the tree builder cloned where a region needed two. Each
region's tree is built below its own root and balanced against the others,
so no net below a region root serves sinks on both sides of a table row.
The arms above the roots cross the rows by design.

The clock check on sign-off's extraction (``make signoff``, reports
``6_final.clock_CORNER.rpt``):

======  ======  ==================  =========  =========  ===========  =================  ==============
Clock   Corner  Registers (ns)      Mean (ns)  Skew (ns)  Release 1.0  Insertion (ns)     Macro lead
                                                          skew (ns)                       (ns)
======  ======  ==================  =========  =========  ===========  =================  ==============
clk     slow    2.030 to 2.313      2.153      0.283      0.715        2.313              0.177 to 0.352
clk     typ     1.217 to 1.414      1.309      0.197      0.624        1.414              0.105 to 0.205
clk     fast    0.807 to 0.971      0.882      0.164      0.557        0.971              0.062 to 0.132
hclk    slow    0.636 to 0.654      0.646      0.018      0.033        0.654
hclk    typ     0.377 to 0.395      0.387      0.018      0.024        0.395
hclk    fast    0.246 to 0.263      0.255      0.017      0.020        0.263
======  ======  ==================  =========  =========  ===========  =================  ==============

The skew meets the 0.6 ns limit with 0.317 ns to spare at slow, and the aim
of 0.5 ns. The latest registers at slow are the merge unit's front
(``u_merge.g_front[3].front_q``, 2.313 ns), the earliest macro clock pins lane
1's tables (1.783 ns). Every macro read clock leads its earliest read
register. Sign-off's own clock skew figure, over all sinks with the macros'
lead, fell from 0.680 to 0.262 ns.

Clock tree on the LEF's resistance
----------------------------------

``make clock-report-lef`` (commit 9bce343) extracts the final DEF again with
the layout tool's extractor and ``-lef_res``, which takes each wire's
resistance from the LEF's sheet resistance over its width and each via's
from the LEF's 20 ohm a cut, and times the clock check on it. Its totals
equal the hand figures on every net of the table above within 2.3 ohm
(0.2%), and within 0.4 ohm on five nets of the release 1.0 layout. Its
capacitance is that extractor's (higher than sign-off's on the trunk, with
coupling), so it is a check on the resistance term and not a second
sign-off.

======  ==============  ==============  ==============  ==============
Corner  Release 1.0     Release 1.0     Release 1.1     Release 1.1
        skew (ns)       insertion (ns)  skew (ns)       insertion (ns)
======  ==============  ==============  ==============  ==============
slow    0.661 (FAIL)    2.801           0.282           2.410
typ     0.563           1.825           0.182           1.451
fast    0.500           1.310           0.149           0.975
======  ==============  ==============  ==============  ==============

Release 1.1 meets both limits on the resistance worked by hand as well.
Insertion is higher than on sign-off's figures, because the default-width
leaf nets read 0.515 ohm/um in the LEF against the rules' 0.44.

Timing, hold repair and power
-----------------------------

===============================  ====================  ====================
Figure (sign-off)                Release 1.0           Release 1.1
===============================  ====================  ====================
Setup slack, worst (func, slow)  +0.281 ns             +0.300 ns
Hold slack, worst (both modes,   +0.031 ns             +0.080 ns
fast)
Setup slack, shift (slow)        +5.384 ns             +5.199 ns
Hold buffers (``hold*`` cells)   3,573                 1,516
in the final netlist
Hand-placed delay cells (ECO     12                    0
change list)
Synthesized cells                159,896               157,413
Placed standard cells            3.247 mm2             3.231 mm2
Wire length                      7.81 m                7.60 m
Static IR drop                   0.57% (6.9 mV)        0.59% (7.1 mV)
Power, workload (typical)        190.8 mW              191.9 mW
Clock power                      not recorded          41.4 mW
===============================  ====================  ====================

The hold buffers were counted in each final netlist. Release 1.1's were all
added by the flow's repairs: the ECO stage entered its repair at +0.300 ns of
setup and +0.050 ns of hold on sign-off's parasitics, over its margins of
0.05 and 0.02 ns, so it ran no round. Its +0.050 ns is a scan hop
(``g_lane[1]`` mass root to ``u_bcast.lane_payload[47]``, pin ``SCD``) that
the flow times with ``scan_en`` free; sign-off times scan hops in its shift
mode, where its worst hold is +0.080 ns. The tight hold paths of release 1.0
in lane 2's key divider, +0.031 ns with the hand-placed pads, are gone: stage
11's ``divisor[25]`` now holds +0.225 ns at fast without a pad, and the
divider's worst endpoint in lane 2 holds +0.123 ns.

Flow against sign-off
---------------------

``make slack-compare``, which ``make signoff`` runs, timed sign-off's worst
100 setup endpoints (mode func, slow) and worst 100 hold endpoints (fast)
again in the flow on the same SPEF. The target's full table, endpoint by
endpoint, is kept as the run record Release 1.1 slack comparison:

=====  ==========  ==================  ===============  =================
Check  Endpoints   Largest difference  Mean absolute    Mean signed
=====  ==========  ==================  ===============  =================
Setup  100 of 100  1.7 ps              0.3 ps           -0.2 ps
Hold   100 of 100  0.6 ps              0.2 ps           +0.2 ps
=====  ==========  ==================  ===============  =================

The aim of 20 ps for hold is met by a wide margin. On the release 1.0 layout
with the PDK's Liberty the flow had read setup 161 ps (mean) and 279 ps (at
most) worse and hold 22 and 30 ps worse (Layout checks, section Slack
comparison).

Worst paths
-----------

From sign-off's reports of this run (``timing/func/slow_1p08V_125C/setup.rpt``
and ``timing/func/fast_1p32V_m40C/hold.rpt``), summed up by
``scripts/worst_paths.py``. Launch and capture are the clock arrivals at the
two ends, late and early derated as sign-off times them, so a macro that the
clock check finds ahead of its read register (late arrivals at both ends)
can show a later launch than capture here.

======  =================================================  =====================================================  =====  ======  =======
Slack   Start                                              End                                                    Cells  Launch  Capture
(ns)                                                                                                                     (ns)    (ns)
======  =================================================  =====================================================  =====  ======  =======
+0.300  ``u_evbuf.g_macro[0].u_sram.u_macro``              ``u_evbuf.g_macro[0].u_sram.rd_data[16]``              1      1.940   1.826
+0.335  same                                               ``rd_data[26]``                                        1      1.940   1.864
+0.338  same                                               ``rd_data[20]``                                        1      1.940   1.870
+0.339  same                                               ``rd_data[17]``                                        1      1.940   1.873
+0.340  same                                               ``rd_data[28]``                                        1      1.940   1.864
======  =================================================  =====================================================  =====  ======  =======

======  =================================================  =====================================================  =====  ======  =======
Slack   Start                                              End                                                    Cells  Launch  Capture
(ns)                                                                                                                     (ns)    (ns)
======  =================================================  =====================================================  =====  ======  =======
+0.080  ``g_lane[0].u_lane.s1_tidx[6]``                    ``g_lane[0].u_lane.u_trig_table.u_macro``              4      0.766   0.754
+0.084  ``g_lane[1].u_lane.u_mass_root.g_stage[5]``        ``u_bcast.lane_payload[47]`` (``SCD``)                 1      0.779   0.911
        ``.root_part[2]``
+0.086  ``g_lane[0].u_lane.tbl_wdata_q[16]``               ``g_lane[0].u_lane.u_trig_table.u_macro``              5      0.781   0.754
+0.089  ``g_lane[1].u_lane.u_mass_to_list.stage[14][0]``   ``u_bcast.lane_payload[82]`` (``SCD``)                 1      0.769   0.898
+0.089  ``u_presel.low_data[35]``                          ``u_evbuf.g_macro[1].u_sram.u_macro``                  3      0.830   0.752
======  =================================================  =====================================================  =====  ======  =======

Setup is now bound by the event buffer's read path (the SRAM's 5.9 ns from
clock to data). Every endpoint whose path does not start at a macro has
+0.49 ns or more (the first, from the input ``cand_ready``, +0.496 ns), and
the multiplier and divider cones that bound release 1.0 have +0.57 ns or
more. The worst hold paths are the inputs of the tables, whose clocks
the tree stage brings ahead of their registers, and scan hops between lanes
and the broadcast unit. Their margin is +0.080 ns.

Sign-off
--------

========================================  ===========  ========  ================================
Run                                       Commit       Time      Verdict
========================================  ===========  ========  ================================
Release 1.0 layout, clock check on        a2b1114      4 min     FAIL at slow and typ, as above
sign-off's parasitics
Whole sign-off, ``make signoff``,         e9fdbff      61 min    ``SIGNOFF PASS``, 28 passed
``--record``
``--release`` on the same layout,         14c66de      69 min    ``SIGNOFF PASS``, 30 passed,
from a checkout in the workspace                                  nothing open
========================================  ===========  ========  ================================

The record run's verdict, from its log::

   PASS  slack        36 of 36 items passed, 1050 s
   PASS  clocks       16 of 16 items passed, 1901 s
   PASS  routing      6 of 6 items passed, 2286 s
   PASS  lvs          12 of 12 items passed, 3384 s
   PASS  rtl          7 of 7 items passed, 3527 s
   PASS  drc          3 of 3 items passed, 3626 s
   SIGNOFF PASS balvi_vtx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, and
``record`` is not applicable to the run that writes the record (run record
Closure says why). The release run ran from a checkout in the project's
workspace, where both apply, and passed them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1005 s
   PASS  clocks       16 of 16 items passed, 1929 s
   PASS  routing      6 of 6 items passed, 2746 s
   PASS  lvs          12 of 12 items passed, 3001 s
   PASS  drc          3 of 3 items passed, 3435 s
   PASS  rtl          7 of 7 items passed, 4108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balvi_vtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record's (setup +0.300 ns, hold +0.080 ns,
191.85 mW). The kit's extra DRC rules and the density checks did not run
(``[decks] extra_rules = false``, as sign-off does at a release of over
10,000 cells), and the SRAMs are black boxes in DRC and LVS.

Project checks
--------------

``make signoff`` ran them on the release layout after the sign-off, and each
passed:

* floorplan and scan targets: 72.8% of the L placed, regions at 60.5 to
  76.1%, 32 chains of at most 826 flops, every scan flop stitched;
* clock: as in the table above, at slow, typ and fast;
* trunk: 1,195 trunk nets on the rule, 0 failing; longest pin-access piece
  0.94 um, least spacing 0.420 um, worst trunk slew 0.255 ns, on the slow
  SPEF;
* SRAM read paths: 398, worst slack +0.30 ns, on the slow SPEF;
* scan shift simulation: all 32 chains;
* reset simulation: pass, and both runs without a reset caught;
* equivalence: the synthesized netlist equals the RTL, and the final netlist
  equals the synthesized one;
* slack comparison: as above.

Flow
----

==========  =======  ==========================================================
Stage       Time     Result
==========  =======  ==========================================================
Synthesis   16 s     157,425 cells, 25,835 flip-flops
Floorplan   7 s      61.8% of the 5.476 mm2 L; Metal4 corridors of 4.80 um
                     between lane 1's and lane 2's tables
Placement   92 s     Setup +0.250 ns at the derated slow corner
Clock tree  80 s     Five region roots; setup +0.311 ns, hold +0.100 ns; 16
                     macro clock pins moved up; 1,195 trunk nets on the rule
Routing     89 s     No overflow at the end of either global route, 0 router
                     violations
ECO         170 s    No listed change; trunk access moved 53 cells, 1 made
                     way, fenced 7 jogs and routed 117 nets again, after which
                     every trunk pin was within 0.94 um; setup +0.300 ns and
                     hold +0.050 ns on sign-off's parasitics, so no repair
                     round; 247 nets rerouted in all
Finish      16 s     Fill, GDS
==========  =======  ==========================================================

The figures of each stage are on the flow's wire estimates before routing
and on sign-off's extraction after it. The same code, run before as
candidate F at the same thread count, gave the same figures.

Views
-----

``make views VIEW_THREADS=4`` ran on the release layout in the clone of the
record run, beside the release run, in 7 minutes. Each timing model was
written in a session of its own corner. The three SPEF files equal
sign-off's files of the record run but for the date line and the way the
typical file writes its capacitance unit (``1.0`` against ``1``). The model
check passed at every corner on 172 timed inputs and 101 outputs:

======  =============  =============  ================  =================
Corner  Setup (ps)     Hold (ps)      Late output (ps)  Early output (ps)
======  =============  =============  ================  =================
slow    -0.1 to +1.1   -0.1 to +0.1   +5.2 to +19.4     -0.1 to +0.1
typ     -0.1 to +1.2   -0.1 to 0.0    +0.2 to +2.9      -0.4 to +0.1
fast    -0.1 to +1.8   -0.1 to +0.1   +0.3 to +2.2      -0.1 to +0.1
======  =============  =============  ================  =================

The differences are the model's figure less the block's, within the 25 ps
allowed and never more than 0.4 ps optimistic. The trunk report of the views
run equals the project check's (1,195 nets, 0 failing).

CI
--

CI took 41.5 minutes in release 1.0, where sign-off's routing check alone
ran 2,010 s of the 2,493 (run record Closure): nine runs of the router's
checker in turn, on three strips at each of three tile sizes. No other step
came near it; the slack check, next, took 814 s. Commit c5cc498 leaves the
routing check to ``make signoff`` and keeps in CI sign-off's slack,
antenna, grid and macro checks on the routed design. An unrouted net or a
router violation still fails CI, because the ECO stage stops unless its
latest routing is clean and every net with a load has wires.

``.ci/run`` ran on a clean clone of commit ff524b8 (the release 1.1 flow with
the documents of this record in progress), with an empty environment and an
empty home folder, on 15 cores, and passed in 1,672 s (27.9 minutes), under
the aim of 30:

=========================================  ========  =========================
Step                                       Ended at  Time
=========================================  ========  =========================
Function checks (6 jobs), beside the flow  7.9 min   7.9 min
Flow to GDS (8 threads)                    13.6 min  13.6 min, beside the
                                                     function checks
Early sign-off on the placed design        24.3 min  10.7 min (``sdc`` 640 s)
Project checks                             19 to 24  floorplan, clock, trunk,
                                           min       SRAM, scan, reset,
                                                     equivalence (1)
Routed sign-off checks (8 jobs)            27.8 min  macros 225 s, antenna
                                                     326 s, slack 844 s
=========================================  ========  =========================

(1) The project checks print no time stamp; their last lines fall between
the antenna check's end and the early sign-off's in the log.

The flow gave the same figures at 8 threads as the record run at 12 (setup
+0.300 ns and hold +0.050 ns entering the ECO repair, 247 nets rerouted,
the same clock check to the picosecond). The slack check now sets CI's end.
The routing check passed in 2,746 s in the release run and in 2,286 s in
the record run, and runs in ``make signoff`` only, with DRC, LVS, ``rtl``,
power, IR drop, gate simulation, crossings and the slack comparison.

Checks seen to fail
-------------------

* The clock check on sign-off's parasitics failed the release 1.0 layout
  (above), and stops on a missing input: run without the synthesized SDC,
  it failed each corner with ``no clk figures`` and the summary with ``no
  report``.
* ``make clock-report-lef`` stops on a missing DEF (``[rc] ERROR: ... is
  missing``) and failed the release 1.0 layout at slow (0.661 ns).
* ``scripts/rc_correlation.py`` and ``scripts/slack_compare.py`` were seen to
  fail on a missing net or pin, a file cut short and a number that does not
  parse (run record Extraction correlation; Layout checks, section
  Correlation with sign-off).

Not checked, and open
---------------------

* The shift-mode timing models were not compared with the block, and the
  chip-top trial was not run again on the release 1.1 abstract.
* Sign-off's extractor reads wide wires at the resistance of a minimum-width
  one. The release meets its clock limits on both sign-off's figures and the
  LEF's, so no row in ``signoff/pending`` is needed, but the views' SPEF
  carries sign-off's trunk resistance, which is about 1.7 times the LEF's.
* 189 default-width nets read less wire resistance in the whole-layout
  OpenRCX run than their length gives (run record Extraction correlation);
  the cause was not found, and the nets were not looked for again on this
  layout.
* The root and arm nets still step between Metal4 and Metal5 (4 Via4 cuts
  on the root, 21 and 36 on the two arm nets of the table above);
  double-cut vias on the trunk were not tried.
* Clock reconvergence pessimism, falling edges and hold skew are not part of
  the clock check.
