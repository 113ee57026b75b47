Release 1.2
===========

Release 1.2 puts spare cells into the base layers, so that a logic fix found
after tape-out can be made in the metal layers alone, and proves it with one
trial change carried through to sign-off. The RTL is the one frozen at commit
8d25efc. Releases 1.0 (commit a2b1114, tag ``v1.0``) and 1.1 (commit
e446a10, tag ``v1.1``) stay as they were.

Release 1.2 is commit f971c61 (tag ``v1.2``), which adds this record. The
release layout was built from a clean checkout of commit fa4469a, with
an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record
LAYOUT_THREADS=8``. The commits after it add the trial, the analyses, the
views checks, the records and documents, and a fix of the metal-only stage
and of the equivalence job writer, none of them an input of the layout.
A build in the working tree from the same layout inputs gave the same final
DEF byte for byte, and the trial change started from that copy. ``signoff run signoff/balvi_vtx.toml --release`` then ran on the same
layout from a checkout of commit 8e3ff1c, which holds the recorded figures.
``make views`` built the hand-off views in the working tree, and the trial
change was carried out on the same layout and signed off.

Spare cells
-----------

The place stage fixes the clusters after timing-driven global placement
(specification, section Spare cells): 182 on the staggered lattice and 42
more at registers that the lattice left farther than 135 um from a cluster
of their clock. The floorplan check on the final layout gives::

   PASS  spare_clusters               224 clusters of 17 cells;
   PASS  spare_ties                   0 spare cells in use, 0 allowed; unexpected:
   PASS  spare_area                   50803 um2 of 3279209 um2 of standard cells, 1.55% (limits 1% to 2%)
   PASS  spare_distance               farthest of 25835 registers 135.9 um from a cluster of its clock (limit 150 um): u_ahb.u_cdc.table_rdata\[19\]$_DFFE_PN0P_

=============  ========  ============================  ====================
Unit           Clusters  Farthest register (um)        Clock of its spares
=============  ========  ============================  ====================
Lane 0         54        130.0                         ``clk``
Lane 1         52        120.5                         ``clk``
Lane 2         50        132.9                         ``clk``
Lane 3         52        122.2                         ``clk``
Preselection   21        127.0                         ``clk``
Event buffer   19        111.6                         ``clk``
Scheduler      10        102.0                         ``clk``
Broadcast      32        128.7                         ``clk``
Merge          22        129.0                         ``clk``
AHB-Lite and   16        135.9                         ``clk`` and ``hclk``
registers
=============  ========  ============================  ====================

A unit's clusters are those nearest to at least one of its registers, so a
cluster can count for several units. The reset synchronizers' registers lie
within 62.7 um of 2 clusters, and the few top-level registers within
117.3 um of 7. Of the 224 flops, 219 are on ``clk`` and
5 on ``hclk``, among the fabric registers. With the spares of ``lane_3``
removed, the check fails as it must (``make floorplan-faults``)::

   FAIL  spare_distance               farthest of 25835 registers 776.5 um from a cluster of its clock (limit 150 um): g_lane\[3\].u_lane.u_key_divider.g_stage\[0\].g_pass.divisor\[3\]$_DFF_P_

and the placed layout, which has no wires, fails ``signal_wires`` ("0
segments ... the layout has no routed wire"). The spare map (Spare clusters)
was written from this layout by ``make spare-map``.

Each spare flop sits behind the nearest flop of its clock, so the chains grew
unevenly: the longest now holds 842 flops (826 before), and the scan shift
simulation passed all 32 chains with the 26,059 flops (1,724 shift cycles on
``clk`` and 524 on ``hclk``).

Cost
~~~~

======================================  ===============  ===============
Figure (sign-off unless named)          Release 1.1      Release 1.2
======================================  ===============  ===============
Placed cells                            198,931          204,057
Cell area, macros included              3.231 mm2        3.279 mm2
Utilization of the L (floorplan check)  74.9%            75.8%
Utilization of the core box             55.9%            56.5%
Leakage power (typical)                 0.0404 mW        0.0410 mW
Power, workload (typical)               191.9 mW         195.1 mW
Clock power                             41.4 mW          43.4 mW
======================================  ===============  ===============

The spares cost 5,126 placed cells (3,808 of them spare cells, the rest
repair, hold and tree cells of a slightly different layout), 47,744 um2 of
cell area, 0.9 points of the L and 3.3 mW of workload power (+1.7%), 2.0 mW
of it in the clock, which now reaches 224 more flops. Leakage, at the
typical corner of the power check, rose by 1.4%. Release 1.1's figures are
those of its record run; its utilization of the L is the floorplan check's
on its final DEF, run once during this release's work.

Trunk access
------------

The clusters changed the clock trees a little, and the ECO stage's trunk
access then kept one narrow Metal5 jog on ``clknet_0_g_lane_1__u_lane__00081_``:
each round fenced it, the router slid it one track along (668.64, 670.56,
672.48, 674.40 um), and the jogs of earlier rounds came back once their
fences were gone. After three rounds three trunk nets were still too long
(longest 356.74 um). The stage now keeps each net's fences over all its
rounds, joins the jogs of one net within 12 um into one fence stretched by
8 um a side for each round the jog came back, and runs up to five rounds. On
the release layout the first round found 39 nets past 0.96 um, and the fifth
none (longest 0.89 um)::

   [flow] trunk access round 4: moved 0 cells, 0 made way, fenced 1 jogs, routed 1 nets again, 0 router DRC markers
   [flow] trunk access round 5: 1047 trunk nets, 0 with access past 0.96 um, longest 0.89 um

Sign-off of release 1.2
-----------------------

The record run took the flow to GDS in about 19 minutes and the whole
sign-off (``-j 8``) in 77, with the ``rtl`` check the last to end::

   PASS  rtl          7 of 7 items passed, 4624 s
   SIGNOFF PASS balvi_vtx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its structure, equivalence, ``rtl`` and crossing checks passed with the
spares in, and no ``[[allow]]`` entry was needed for them. The record run's own project checks then ran
with the job writer of fa4469a, whose equivalence job the checker refuses
for the spares (see below), so they were stopped, and ``make project-checks
slack-compare`` ran again on the same layout from a checkout of commit
8e3ff1c (28.5 minutes): floorplan with both bad layouts, the metal-only
fault target, clock, trunk, SRAM paths, scan shift and reset simulations and
equivalence (76.6 s and 13.8 s) all passed. The slack comparison (Release 1.2
slack comparison, generated) agrees within 1.4 ps on 99 of the worst 100
setup endpoints and 2.6 ps on the hold ones; at ``u_merge.event_count[16]``,
behind the input ``cand_ready``, the flow reads setup 48.8 ps better than
sign-off (+0.5195 against +0.4708 ns). Why that port path differs was not
looked into.

The equivalence job of fa4469a told the checker to take unread registers as
spares, which it refused with paired registers::

   Verdict: UNCHECKABLE-SETUP (exit 4): bad-configuration unread: spare wants resets, free registers, ...

Removing the unused spare flops left their outputs without a source, which it
refused too ("spare_004_flop_scan_q has no source and is compared"). The job
writer now puts a 0 in place of each unused spare flop, whose D sits on a tie
and whose output reaches only scan inputs that ``scan_en`` at 0 leaves
unread (commit 8bf4e64), and the proof passed register by register with 224
spares so replaced.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Setup slack, both modes                  +0.300 ns            +0.345 ns
Hold slack, both modes                   +0.080 ns            +0.076 ns
Shift setup slack (slow)                 +5.199 ns            +5.216 ns
``clk`` skew among registers, slow,      0.283, 0.197,        0.233, 0.166,
typ, fast (project check)                0.164 ns             0.130 ns
``clk`` insertion, slow, typ, fast       2.313, 1.414,        2.233, 1.376,
                                         0.971 ns             0.939 ns
``clk`` skew, slow, on the LEF's         0.282 ns             0.209 ns
resistance
Macro read clocks ahead of their read    0.177 to 0.352 ns    0.278 to 0.391 ns
registers (slow)
SRAM read paths (slow)                   +0.30 ns             +0.346 ns
Trunk nets, longest pin access, least    1,195 nets, 0.94 um  1,047 nets, 0.89 um
spacing                                  and 0.420 um         and 0.420 um
Static IR drop                           0.59%                0.59% (7.0 mV)
Wire length                              7.596 m              7.748 m
Longest scan chain                       826 flops            842 flops
Mutants caught, all and control          28 of 30, 19 of 20   28 of 30, 19 of 20
=======================================  ===================  ===================

The clock tree builder made 1,047 nets above the leaf buffers, which all
take the trunk rule, against 1,195 in release 1.1; the sinks and their
places changed with the spares.

``signoff run signoff/balvi_vtx.toml --release -j 6`` then ran on the same
layout from the checkout of commit 8e3ff1c, beside the trial's sign-off, in
106 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balvi_vtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and ``signoff/pending`` stays empty.

Trial change
------------

The trial fix (``eco/``) changes how the preselection frames a record with
``trk_sop`` inside an open event: the record restarts the event. It adds one
register, ``r0_restart <= accept & trk_sop & open_q``, and ``s1_first`` takes
``r0_first | r0_restart``. The bench case ends the run ``sizes`` with
restarted events, since the limits allow at most twelve runs. With the
patched bench and model, ``sizes`` fails against the released RTL (19
checks, wrong pair indices and records of the restarted events) and passes
with the patched RTL, as do the other eleven runs. A first version of the
patch added a thirteenth run, and the trial's sign-off failed its ``design``
check on it ("13 runs (at most 12)") before the case moved into ``sizes``. The patched synthesis differs from the released one by the register
``u_presel.r0_restart`` and by synthesis's own rearrangement of up to about
100 cells a lane.

``make metal-trial`` ran from commit bd9d60e: it copied the committed project,
applied the patch, synthesized it, and carried ``eco/trial_changes.tcl`` out
on the release layout with the metal-only stage (route 58 s, load 45 s,
finish 24 s, then compare, extraction and GDS). The list,
written by hand, uses cluster 050 at (70, 549) um: two NAND2 and a NOR2 for
``trk_valid & trk_sop & trk_ready & open_q``, the flop for ``r0_restart`` on
the core reset branch ``net32401``, the MUX2 (A1 and S on the flop's output)
for the OR, and the BUF8 for the 512 um net to ``s1_first``. It rewired 18
pins and changed 15 nets, 5 of them new:

==========================  ==========  ===========================================
Net                         Length      Layers (um) and vias
                            (um)
==========================  ==========  ===========================================
``trial_s1_first_d`` (new)  512.5       Metal3 119.0, Metal4 61.3, Metal5 332.2; 16
``u_presel.r0_first``       542.3       Metal3 20.2, Metal4 87.8, Metal5 434.4; 16
``net37938`` (trk_ready)    180.7       Metal2 2.9, Metal3 67.7, Metal4 110.0; 12
``net37837`` (trk_valid)    179.1       Metal2 0.8, Metal3 72.0, Metal4 106.3; 15
``net37836`` (trk_sop)      170.5       Metal2 1.7, Metal3 67.2, Metal4 101.2; 15
``u_presel.open_q``         144.8       Metal2 1.8, Metal3 82.0, Metal4 60.5; 21
``net32401`` (core reset)   87.2        Metal2 2.5, Metal3 49.4, Metal4 35.3; 24
Eight short nets            2.8 to      Metal1 to Metal4, the cluster's ties, the
                            25.4        flop's output and the new nets inside it
==========================  ==========  ===========================================

The stage's comparison found no other net or DEF section changed::

   DEF sections other than the nets that differ from the start: none
   Other nets whose wiring or pins differ from the start: 0
   Compared 201941 nets and 2 special nets

The router left no violation, no antenna fault was found on the changed nets
or the whole layout, so no spare diode was used, and no instance differed
from the start after the list, after routing and in the result. The first
trial run of the stage, on the workspace copy of the same layout, had routed
``net37837`` 0.216 um from a Metal4 trunk wire of
``clknet_6_19__f_clk_southwest55227``, and the trunk check failed it. The
held trunk nets were plain shapes to the router, which kept only the layer's
0.21 um; the stage now routes the changed nets with the trunk rule's 0.42 um
spacing on Metal4 and Metal5, and the trunk check passed the trial (1,047
trunk nets, least spacing 0.420 um, longest pin access 0.89 um).

``make metal-trial-signoff`` ran ``signoff run signoff/balvi_vtx_metal.toml
-D layout=trial -j 4`` in the copy, beside the release run and CI, with the
patched RTL, bench and synthesis, and the release layout in
``build/release`` as the start of ``[frozen]``. Every check that had ended
passed, among them::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  electrical   ...
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed, 2150 s
   PASS  equiv        6 of 6 items passed, 2460 s
   PASS  antenna, routing, drc, lvs, power, ir, macros, structure, crossings

That run ended with every check passed but ``record``, which needs a row of
the configuration in ``runs/signoff.csv`` that only a run with ``--record``
writes::

   PASS  rtl          7 of 7 items passed, 8097 s
           error run: runs/signoff.csv has no row for balvi_vtx-metal: run once with --record, and commit it
   SIGNOFF FAIL balvi_vtx-metal (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Its figures: setup +0.345 ns and hold +0.076 ns, as on the release layout,
power 195.1 mW, and 1,154 excepted endpoints against the release's 1,153.
The same sign-off with ``--record`` (``make metal-trial-signoff
SIGNOFF_FLAGS=--record``, ``-j 10``, alone) then ran on the same trial layout
in 75 minutes, wrote the configuration's row to ``runs/signoff.csv``
and passed::

   SIGNOFF PASS balvi_vtx-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``[frozen]`` table kept ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against the release layout, and all five
passed: no cell or fill cell was added, removed, resized or moved. The
``equiv`` check compared the trial layout with the patched synthesis, and
``slack`` timed both modes at every corner on sign-off's extraction of the
trial layout. Two earlier trial sign-offs failed and were stopped: the first
on its ``design`` check, because the patch then added a thirteenth bench
run, and the second on its ``electrical`` check, because the spare flop's
reset made nine loads on ``rebuffer32384/X`` (net32352), over the fanout
limit of 8; the list now takes ``net32401``, which had six.

In the flow's timer on sign-off's extraction the layout read setup +0.346 ns
and hold +0.064 ns before the change, and setup +0.346 ns and hold +0.051 ns
at slow after it. On the first trial layout, at the fast corner, the worst
hold path became the new one, ``trk_valid`` into ``spare_050_flop/D``, at
+0.074 ns, so no delay cell was needed; sign-off's fast hold on the trial is
+0.076 ns, the release layout's own worst hold.

The project's checks ran on the trial layout in the copy, with
``SPARES_IN_USE`` from the list and the pair ``spare_050_flop=u_presel.r0_restart``,
and all passed. Their equivalence step used the job writer of commit 8bf4e64,
copied into the copy, because the copy had been made before that fix:

=============================  =============================================
Check                          Trial layout
=============================  =============================================
Floorplan                      0 failed; 6 spare cells in use, 6 allowed
Clock skew (slow, typ, fast)   0.233, 0.166 and 0.130 ns; insertion 2.233 ns
Trunk                          1,047 nets, 0 failing
SRAM read paths                398 paths, worst +0.346 ns
Scan shift simulation          32 of 32 chains, 26,059 flops
Reset simulation               pass
Equivalence                    synthesis against the patched RTL (80 s), the
                               trial layout against it register by register
                               (10 s), with 223 unused spares
=============================  =============================================

Without the pair the layout step ends with no answer (exit 2, "a register's
pin rests on a register that has no partner"), as it must.


Nets that read too little resistance
------------------------------------

``make low-r-nets`` lists a default-width net when its wire resistance in
the extraction (``scripts/extract_rc.tcl``, whose SPEF equals sign-off's but
for the date line) falls more than 7.5 ohm below 0.44 ohm/um of wire and 20
ohm a via. The rule gives the 189 nets of run record Extraction correlation
on the release 1.0 layout, 248 on release 1.1, and on release 1.2::

   [lowr] 200980 default-width nets with wire, 198319 within 2.5 ohm of 0.44 ohm/um and 20 ohm a via, 249 more than 7.5 ohm below it
   [lowr] worst net20017: 1155.6 ohm of wire and vias, 1056.4 ohm read
   [lowr] 298 resistors on 220 of 249 nets read less than the wire between their nodes, 3872.3 ohm in all

Release 1.2 nets that read too little resistance (generated) lists all 249
with length, resistance expected, read and restored, their slacks and the
change when the missing wire is put back.

The cause is the extractor. On the release 1.1 layout, ``net50201`` is one
Metal2 wire of 199.5 um between two Via1, which should read 87.8 ohm and reads
66.3. Extracted alone with every cell, blockage and supply shape it reads
87.87 ohm. With only two neighbours, ``net20077`` four tracks (1.92 um) to
its left and ``_0298_`` five tracks to its right, it reads 75.58 ohm: the
12.29 ohm lost is the 27.9 um where both run beside it. Moving the left
neighbour to three or five tracks, or the right one to three or eleven,
gives the full value; four to ten tracks on the right keep the loss.
Extraction with four tracks of context (``-cc_model 4``) gives the full value,
and one thread or three give sign-off's file again. A stretch thus loses its
resistance when it has same-layer neighbours beyond the rules file's largest
distance (1.68 um) on both sides, which only Metal2 and Metal4, with their
0.48 um pitch, can give at four tracks. The defect matches the one that
OpenROAD's pull request 10439 ("rcx: fix wire resistance subtraction during
neighboring context adjustment pass") fixes. Whether a later release of
OpenROAD carries the fix was not checked. The rule finds such stretches on
most listed nets, but gives the shortfall within 2.5 ohm or 10% on only 101
of the 249, so the whole condition was not derived.

``make low-r-nets`` re-extracts with node coordinates, gives each resistor
that reads less than the wire between its nodes that wire (298 resistors on
220 nets, 3,872 ohm), and times the nets' paths on both SPEFs:

==========  ======  ================================================
Corner      Mode    Worst slack through the listed nets, wire back
==========  ======  ================================================
slow        func    setup +0.558 ns, hold +0.308 ns
fast        func    setup +2.524 ns, hold +0.095 ns
slow        shift   setup +28.044 ns, hold +0.300 ns
fast        shift   setup +29.149 ns, hold +0.126 ns
==========  ======  ================================================

The largest loss of slack is 10.6 ps, on a path through ``net20017``.

Of the 249 nets, 229 are timed in mode func, 14 only in mode shift (scan
chains), and 6 in neither (constant ``scan_en`` tree nets and the like). The
hand-off SPEF carries the same short resistances.

Margin analyses
---------------

Both analyses ran in the flow's timer, one session a corner and mode, on the
release 1.2 layout (``make margins-lef margins-pdk-liberty``), beside a
reference on sign-off's extraction and kit. They are analyses for the chip
team, not sign-off. The generated tables give the five worst setup and hold
paths of every corner and mode (Release 1.2 margins on the LEF's resistance,
with the PDK's Liberty).

======  =====  ==============  ================  ====================
Corner  Mode   Reference       LEF resistance    PDK Liberty 0.1.4
                setup / hold    setup / hold      setup / hold
                (ns)            (ns)              (ns)
======  =====  ==============  ================  ====================
slow    func   +0.346 +0.204   +0.338 +0.232     +0.167 +0.150
slow    shift  +5.216 +0.204   +5.215 +0.233     +5.203 +0.150
typ     func   +1.603 +0.164   +1.586 +0.172     +1.435 +0.130
typ     shift  +5.828 +0.164   +5.828 +0.172     +5.820 +0.130
fast    func   +2.144 +0.076   +2.125 +0.086     +2.012 +0.060
fast    shift  +6.130 +0.076   +6.130 +0.086     +6.124 +0.060
======  =====  ==============  ================  ====================

Every slack is positive. The LEF's resistance costs setup at most 19 ps
(fast func) and adds hold; the extraction also takes the layout tool's own
capacitance with coupling, so the two effects are not separated. The PDK's
Liberty costs up to 178 ps of setup at slow (the worst path is then in the
event buffer's SRAM read) and 54 ps of hold at slow, 16 ps at fast. The
reference equals sign-off's worst setup (+0.346 ns); its hold at fast
(+0.076 ns) equals sign-off's worst hold.

Views and the chip-top trial
----------------------------

``make views`` built the hand-off views of the release 1.2 layout in the
workspace (the same final DEF), and its model check now compares both modes:

======  =====  =============  =============  ================  =================  ======
Corner  Mode   Setup (ps)     Hold (ps)      Late output (ps)  Early output (ps)  Result
======  =====  =============  =============  ================  =================  ======
slow    func   0.0 to +0.8    -0.1 to +0.1   +4.7 to +17.7     -0.2 to +0.1       pass
typ     func   -0.1 to +1.6   0.0 to 0.0     +0.1 to +2.9      -0.4 to +0.1       pass
fast    func   -0.1 to +1.6   -0.1 to +0.1   +0.3 to +1.9      -0.1 to +0.1       pass
slow    shift  -0.1 to +0.1   -0.1 to 0.0    +4.7 to +25.9     -1.4 to +0.1       FAIL
typ     shift  0.0 to +0.1    0.0 to 0.0     +0.1 to +2.9      -0.9 to +0.1       pass
fast    shift  0.0 to 0.0     0.0 to 0.0     +0.3 to +1.9      -0.2 to +0.1       pass
======  =====  =============  =============  ================  =================  ======

::

   [compare] scan_out[9]        clk    clock-to-out max      3.7149    3.7408   +0.0259  over

The slow shift model reads ``scan_out[9]`` 25.9 ps later than the block, 0.9
ps over the check's 25 ps, on the pessimistic side. The views script scales
each late clock-to-output arc by the late cell derate (1.113 at slow), wire
included, while the block derates its wire by 1.05; the scan outputs have
the most wire behind them (24.0 ps on ``scan_out[9]`` in release 1.1). The
miss stays listed; it is pessimistic for the chip, and a fix would scale the
cell and wire parts of each arc apart.

The shift comparison was written and tried on the release 1.1 views, where
the shift models came within 24.0 ps (``scan_out[9]``, slow) and the func
rows equalled run record Release 1.1. There a shift model with one arc
raised by 50 ps failed as "over", one lowered by 10 ps as "optimistic", and
one with an arc added on ``trk_valid`` as timed in the model but not in the
block; a func model with an arc on ``ahb_hburst[0]``, which the old check
passed, failed the new one.

``make chip-top-trial`` then took the release 1.2 abstract into the small
chip top with every signal pin on a top port, routed it in detail and timed
it through the models and the hand-off SDC files::

   [trial] router violations 0, unrouted nets 0, nets with antenna violations 0
   [trial] wire length 51303 um, 36901 um to the block's pins and 14402 um on the trial's own nets
   [trial] hand-off SDC: 1107 lines read, left out 1 current_design, 2 create_clock, 4 set_clock_uncertainty, 3 set_timing_derate

======  ======  ==========  =========  ============  ======
Mode    Corner  Setup (ns)  Hold (ns)  SDC warnings  Gaps
======  ======  ==========  =========  ============  ======
func    slow    +0.495      +0.292     0             0
func    typ     +1.599      +0.176     0             0
func    fast    +2.122      +0.102     0             0
shift   slow    +27.305     +0.292     0             0
shift   typ     +28.433     +0.180     0             0
shift   fast    +28.941     +0.099     0             0
======  ======  ==========  =========  ============  ======

On the release 1.1 views, while the trial was extended, a stand-in 0.3 um
from the block gave 26 router violations, overlapping or too close pins
stopped global routing or pin access, a renamed port in the SDC gave "not
found" warnings and gaps, and arrivals set to zero gave negative slack; the
target failed on each.

The top's budgets count from the block's mean clock arrival, which the trial
gives to virtual clocks standing for the chip's registers; read with the
clocks at the ports alone, func at slow missed setup by 0.688 ns and hold by
1.478 ns on the release 1.1 views. The top uses one nominal SPEF at every
corner and no chip clock tree, supply grid or DRC.

The abstract of release 1.2 against release 1.1: ``signoff run
signoff/balvi_vtx_abstract.toml --only frozen``, with the release 1.1 DEF in
``build/release_1_1``, passed ``ports``, ``pins``, ``pin_order`` and
``outline``::

   PASS  frozen       4 of 4 items passed, 506 s

The abstract written by ``make views`` equals release 1.1's in every line
but the antenna figures of the pins (``ANTENNAPARTIALMETALAREA`` and the
like), which follow the routing inside the block: with the 1,936 antenna
lines set aside, the two files are the same.

CI
--

``.ci/run`` ran on a clean clone of commit bd9d60e, with ``env -i`` and an
empty home folder, beside the trial's sign-off (four jobs, paused twice by a
memory guard), so the two shared the machine's cores. It passed in
32.2 minutes::

   ci: started at 19:55:36
   ci: function checks ended at 20:03:51
   ci: layout ended at 20:10:48
   ci: early sign-off ended at 20:22:53
   ci: routed sign-off checks ended at 20:27:40

The flow took 15.2 minutes (placement 230 s, clock tree 149 s, routing 133 s,
ECO stage 274 s). The project checks now include the floorplan check's two
bad layouts and the metal-only fault target, and run side by side (five job
slots instead of three) beside the early and routed sign-off, which still
set the end. The run is 2.2 minutes over the 30-minute aim; it was not
repeated alone.

Not checked, and open
---------------------

* The trial's first full sign-off failed only its ``record`` check, for want
  of a row of ``balvi_vtx-metal`` in ``runs/signoff.csv``; the run with
  ``--record`` that followed wrote the row and passed. A run without
  ``--record`` that compares the row was not repeated.
* The slow shift-mode model misses the model check by 0.9 ps on
  ``scan_out[9]``, on the pessimistic side, so ``make views`` fails its
  check. It is listed, not waived.
* The metal-only stage never mended an antenna fault in a real change: none
  arose in the trial, so the spare diode and the second routing round are
  tested only on the procedures, and a layer change is not tried.
* The stage's router report also lists faults between held shapes, so an
  old fault next to a changed net would stop it; none arose.
* The trial used one cluster. A change that needs a second register of a
  clock that no nearby cluster carries, or more gates than a cluster holds,
  was not tried.
* The whole condition under which the extractor loses wire was not derived
  (the neighbour rule explains 101 of the 249 nets within 2.5 ohm or 10%),
  and whether a later OpenROAD carries the fix was not checked.
* The LEF-resistance analysis also changes the capacitance (the layout
  tool's extraction with coupling), so its setup figure mixes the two.
* The chip-top trial uses one nominal SPEF at every corner, no chip clock
  tree, no supply grid and no DRC of the merged top.
* The record run's own project checks were stopped and run again after the
  equivalence job fix, on the same layout, from commit 8e3ff1c.
* The experiments on the trunk fences (two ECO runs) and the first trial
  runs were made in the workspace; their build folders were not kept.
