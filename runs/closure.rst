Closure
=======

The closure run took the design from a clean checkout of commit 33deac7,
with an empty build folder, through ``make signoff``: the flow to GDS (8
threads, 6 minutes 51 seconds), then the whole sign-off (``-j 8``) with
``--record`` and the project's own checks (62 minutes). The first call asked
for ``--record --release`` together, which sign-off refuses (a release
compares its figures with the record, so the record must come from a run of
its own); the second call, ``make signoff SIGNOFF_FLAGS=--record`` in the
same checkout, found the flow up to date and ran the sign-off.
``signoff run signoff/balvi_vtx.toml --release`` then ran on the same
layout, and ``make views`` built the hand-off views from it. The RTL is
unchanged since its freeze at commit 8d25efc.

Flow
----

==========  =======  ==========================================================
Stage       Time     Result
==========  =======  ==========================================================
Synthesis   16 s     159,894 cells, 25,833 flip-flops
Floorplan   7 s      61.9% of the 5.476 mm2 L, full blockages at the inner ends
                     of lane 1's and lane 2's table rows
Placement   104 s    Setup +0.248 ns at the derated slow corner
Clock tree  60 s     Setup +0.299 ns, hold +0.100 ns; 16 macro clock pins moved
                     up two buffers; 1,068 trunk nets on the rule
Routing     81 s     No overflow in either global route, setup +0.333 ns at
                     global route, 0 router markers
ECO         75 s     12 delay cells from the change list; 45 trunk cells
                     moved for pin access and 2 made way; the repair
                     resized 20 cells and added 223 hold buffers; setup
                     +0.234 ns, hold +0.100 ns on extracted wires
Finish      20 s     Fill, GDS
==========  =======  ==========================================================

The flow's figures are on its own SPEF of the kit's nominal rules. Builds of
commit 9bd0054, the same flow without the change list, gave the same layout
but for the 12 delay cells (their final DEFs are equal to each other); one of
them is the first closure sign-off below, and the views ran on it too (run
record Views).

What changed for closure
------------------------

The first full pass ended ``SIGNOFF OPEN`` on the ``hresetn`` budget alone,
a fault of the limits, which now give ``hresetn`` the AHB-Lite budget. The
other changes answer what a review of that pass raised. Each was judged on
a layout of its own before the closure run, and the table gives the runs that
decided them, all from the flow on the kit's nominal rules unless sign-off is
named.

==============================  ===============================================
Change                          Reason and effect
==============================  ===============================================
ECO stage (``make eco``)        The post-route repair moved from the routing
                                stage into a stage of its own, which reads the
                                routed database and a list of changes, repairs
                                what misses, and reports every change net by
                                net. On the first closure layout it added 235
                                hold buffers, taking hold at the fast corner
                                from +0.033 to +0.100 ns
Full blockage at both inner     The one track of overflow of the first full
row ends                        pass sat at the inner end of lane 2's table
                                row, where lane 3's nets turn round it, as
                                lane 0's did at lane 1's row. The 50% blockage
                                there became a full one, and lane 2's row got
                                the same
Global route redone after the   The incremental global route round the repairs
repairs                         left 3 to 7 tracks of overflow
Metal3 at 30% in routing        At 35% the global route after the repairs left
                                one track above the event buffer's northeast
                                corner on two of three layouts. At 30% both
                                global routes end with none. Placement keeps
                                35%, because 30% there changed the placement
                                and cost 0.3 ns of setup after the tree
Trunk pin access                The trunk check's allowance became 0.96 um,
                                derived from the geometry (checks guide). 36 to
                                52 trunk nets per layout had longer jogs on
                                Metal1 to Metal3. The ECO stage now moves the
                                cell behind each such pin by whole sites to a
                                spot whose Metal4 landing is clear, and reroutes
                                its nets
``clk`` pin inside the box      Half of the pin lay outside the die
SRAM clocks ahead of their      After the pin and trunk changes, the event
read registers                  buffer's read clock came 0.32 ns after its read
                                registers, and setup missed by 0.018 ns on its
                                read path (5.9 ns from clock to data). Taking
                                the tree's last buffer off each macro clock
                                gave +0.062 ns, and two buffers +0.242 ns
Clock skew among registers      The macros' lead made the skew over all sinks
                                0.660 ns. The clock check now takes the skew
                                among the registers and requires each macro's
                                read clock to lead its registers
Hold pads from the change list  The layout of commit 9bd0054 failed
                                sign-off's hold at the fast corner by 0.002 ns on 2 of
                                52,448 endpoints, all in lane 2's dividers,
                                where sign-off's extraction clocks stage 11
                                0.35 ns after stage 10 and the flow's saw
                                +0.100 ns. The ECO change list puts a delay
                                cell before each of the 12 pins within 0.03 ns
                                there, and the ECO stage places and routes
                                listed changes with every other cell locked. A
                                hold margin of 0.2 ns for the whole repair
                                instead added 24,624 cells and cost 0.175 ns of
                                setup
==============================  ===============================================

Trials that were dropped: withholding fewer tracks in the macro halos (2
tracks of overflow in place of 1), moving each macro clock to the latest
tree net within 200 um that leads its registers by 0.15 ns (-0.569 ns after
the tree, because the long new wires slowed whole branches), and moving only
the read port's clock up the tree (-0.101 ns after the tree on a placement
where the fanout limit stopped the event buffer's macros).

==========================  ==========  ===========  ===========  =========
Layout                      Setup (ns)  Hold (ns)    GR overflow  Signed
                            after ECO   after ECO    first/after
                                                     repair
==========================  ==========  ===========  ===========  =========
ECO stage and blockages     +0.111      +0.100       0 / 0        +0.103 /
(commit 4a25f63)                                                  +0.080,
                                                                  release
                                                                  PASS
With pin and trunk moves    -0.018      +0.101       1 / 0        not run
One buffer off each macro   +0.062      +0.100       1 / 0        not run
clock
Two buffers off             +0.242      +0.100       0 / 1        not run
Two buffers, Metal3 at 30%  +0.234      +0.100       0 / 0        hold
(commit 9bd0054)                                                  -0.002,
                                                                  stopped
Hold pads (closure,         +0.234      +0.100       0 / 0        +0.281 /
commit 33deac7)                                                   +0.031,
                                                                  PASS
==========================  ==========  ===========  ===========  =========

Sign-off
--------

====================================  ===========  =============  ===========================
Run                                   Commit       Time           Verdict
====================================  ===========  =============  ===========================
Whole sign-off, layout of commit      9bd0054      stopped after  ``slack`` failed: hold at
9bd0054 (``make signoff``,                         the slack      the fast corner, -0.002 ns
``--record``)                                      check          on 2 of 52,448 endpoints
Whole sign-off, closure layout        33deac7      62 min         ``SIGNOFF PASS``, 28
(``make signoff``, ``--record``)                                  passed
``--release`` on the same layout      33deac7      60 min         ``SIGNOFF PASS``, 29
                                                                  passed, nothing open
====================================  ===========  =============  ===========================

The run on the layout of commit 9bd0054 was stopped once ``slack`` had failed, and its
12 pins within 0.03 ns of hold at the fast corner went into the ECO change
list (see below). The checks that had ended before, among them design, size, coverage, grid,
antenna, crossings, equivalence, electrical and corners, passed.

The release run passed the same checks and ``record`` as well (17 of 17
figures within 2% of ``runs/signoff.csv``). The closure run's verdict, from
its log::

   PASS  slack        36 of 36 items passed, 1101 s
   PASS  clocks       16 of 16 items passed, 1761 s
   PASS  routing      6 of 6 items passed, 2910 s
   PASS  drc          3 of 3 items passed, 2975 s
   PASS  rtl          7 of 7 items passed, 3567 s
   SIGNOFF PASS balvi_vtx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout outside the project's workspace,
where the locked limits are not at hand; the limits file of the checkout is
the locked one (``signoff lock`` passes in the workspace). ``record`` is not
applicable to the run that writes the record. The kit's extra DRC rules and
the density checks did not run (``[decks] extra_rules = false``, as sign-off
does at a release of over 10,000 cells), and the SRAMs are black boxes in DRC
and LVS.

===============================  ==================  ==================
Figure                           First full pass     Closure
===============================  ==================  ==================
Setup slack, worst (func, slow)  +0.062 ns           +0.281 ns
Hold slack, worst (fast)         +0.060 ns           +0.031 ns
Setup slack, shift (slow)        +5.362 ns           +5.384 ns
Placed standard cells            3.234 mm2           3.247 mm2
Wire length                      7.73 m              7.81 m
Static IR drop                   0.57% (6.8 mV)      0.57% (6.9 mV)
Power, workload (typical)        189.4 mW            190.8 mW
Router violations, DRC markers   0, 0                0, 0
Clock skew (sign-off's figure)   0.513 ns            0.680 ns
Line and branch coverage         100%, 99.7%         100%, 99.7%
Mutants caught, all and control  93.3%, 95.0%        93.3%, 95.0%
===============================  ==================  ==================

The setup margin grew by 0.22 ns, because the SRAM read paths no longer
bind. The hold margin fell from +0.060 to +0.031 ns: the worst hold paths
are now in lane 2's key divider (below), where sign-off's extraction puts
stage 11's clock 0.37 ns after stage 10's at the fast corner. Sign-off's
clock skew figure, taken over all sinks with the macros' lead, rose from
0.513 to 0.680 ns.

Project checks
--------------

``make signoff`` ran them after the sign-off, on the closure layout, and
each passed:

* floorplan and scan targets: 73.3% of the L placed, regions at 60.8 to
  76.6%, 32 chains of at most 826 flops, every scan flop stitched;
* clock: ``clk`` registers at 1.978 to 2.312 ns (mean 2.146, skew 0.334 ns),
  macro read clocks 0.273 to 0.459 ns ahead of their earliest read
  register, ``hclk`` skew 0.036 ns;
* trunk: 1,068 trunk nets, 0 failing; longest pin-access piece 0.91 um,
  least spacing 0.420 um, worst trunk slew 0.305 ns;
* SRAM read paths: 398, worst slack +0.37 ns;
* scan shift simulation: all 32 chains;
* reset simulation: pass, and both runs without a reset caught;
* equivalence: the synthesized netlist equals the RTL, and the final netlist
  equals the synthesized one.

The clock and trunk checks time the flow's own SPEF. On the views' slow SPEF,
which is extracted as sign-off extracts (the same extractor, rules and via
resistance, with the capacitance at 1.12 of nominal), the same clock check
gives the ``clk`` registers 1.973 to 2.682 ns, a skew of 0.709 ns, over the
0.6 ns limit. Sign-off's extraction reads the wide trunk wires at about three
times the resistance of the flow's (``clknet_0_clk`` 697 against 220 ohm,
``clknet_1_0_0_clk`` 1,547 against 429 ohm on the closure layout), and the long trunk nets then
spread the arrivals. This is open.

Worst paths
-----------

The five worst setup paths of mode func at the slow corner and the five worst
hold paths at the fast corner, from sign-off's own reports of the closure
run (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt`` under its output folder), summed up
by ``scripts/worst_paths.py``. Launch and capture are the clock arrivals at
the two registers; cells count the data path from the launching register's
output.

======  ===============================================  =================================================  =====  ======  =======  ===========================
Slack   Start                                            End                                                Cells  Launch  Capture  Limited by
(ns)                                                                                                               (ns)    (ns)
======  ===============================================  =================================================  =====  ======  =======  ===========================
+0.281  ``g_lane[1].u_lane.u_trig_table.rdata[1]``       ``g_lane[1].u_lane.u_qb_sin_product``              26     2.404   1.888    Multiplier depth, and 0.52
                                                         ``.high_product[20]``                                                      ns of skew against it
+0.325  ``g_lane[1].u_lane.u_trig_table.rdata[1]``       ``g_lane[1].u_lane.u_qb_sin_product``              26     2.404   1.885    Same
                                                         ``.low_product[18]``
+0.340  ``g_lane[3].u_lane.u_a_normalize.mantissa[9]``   ``g_lane[3].u_lane.u_ma_square.low_product[22]``   27     2.265   1.938    Multiplier depth, 0.33 ns
                                                                                                                                    of skew
+0.349  ``g_lane[1].u_lane.u_key_divider.g_stage[3]``    ``g_lane[1].u_lane.u_key_divider.g_stage[4]``      27     2.390   1.842    Divider stage depth, 0.55
        ``.g_pass.divisor[16]``                          ``.g_pass.remainder[29]``                                                  ns of skew
+0.383  ``u_evbuf.g_macro[1].u_sram.u_macro``            ``u_evbuf.g_macro[1].u_sram.rd_data[4]``           1      1.728   1.845    SRAM read (5.9 ns clock to
                                                                                                                                    data), 0.12 ns lead
======  ===============================================  =================================================  =====  ======  =======  ===========================

======  ===============================================  =================================================  =====  ======  =======  ===========================
Slack   Start                                            End                                                Cells  Launch  Capture  Limited by
(ns)                                                                                                               (ns)    (ns)
======  ===============================================  =================================================  =====  ======  =======  ===========================
+0.031  ``g_lane[2].u_lane.u_key_divider.g_stage[10]``   ``g_lane[2].u_lane.u_key_divider.g_stage[11]``     3      0.837   1.208    Clock skew (0.37 ns), a
        ``.g_pass.divisor[25]``                          ``.g_pass.divisor[25]``                                                    direct register copy
+0.032  same, ``divisor[14]``                            same, ``divisor[14]``                              2      0.817   1.206    Same
+0.034  same, ``divisor[20]``                            same, ``divisor[20]``                              2      0.822   1.206    Same
+0.037  same, ``divisor[21]``                            same, ``divisor[21]``                              3      0.822   1.210    Same
+0.038  ``g_lane[2].u_lane.u_trig_table.rdata[34]``      ``g_lane[2].u_lane.u_trig_table.rdata[48]``        3      0.861   1.210    Clock skew, a scan hop
                                                         (``SCD``)
======  ===============================================  =================================================  =====  ======  =======  ===========================

The setup paths are long multiplier and divider cones whose launching
registers sit on late branches of the tree. If margin were needed, the next
steps would be to clock the table read registers and the divider stages
earlier by useful skew, as the SRAMs now are, and to split the 26-cell
product cones that follow a table read. The hold paths all lie in lane 2's
key divider, whose stage 11 is clocked 0.37 ns after stage 10 at the fast
corner on sign-off's extraction; a balanced leaf there, or the flow's own
extraction brought to sign-off's resistance for wide wires, would remove the
need for the hold pads that the ECO change list now carries.

ECO stage
---------

The ECO stage read the routed database (``5_route.odb``) and the change list
(``flow/balvi_vtx/eco_changes.tcl``) and wrote ``5_eco.odb``, with its
report ``reports/5_eco.changes.rpt``, which lists every cell and net:

=====================================  =======================================
Step                                   Change
=====================================  =======================================
Change list                            12 ``sg13g2_dlygate4sd1_1`` delay cells,
                                       one before each listed pin, placed with
                                       every other cell locked, 24 nets routed
Trunk pin access                       43 trunk nets over 0.96 um at first;
                                       45 cells moved by up to 8 sites and up
                                       to 2 rows, 2 made way, 94 nets routed,
                                       0 router markers; then none over
Timing repair on extracted wires       20 cells resized, 223 hold buffers
                                       added, in two passes (sizing alone,
                                       then with buffers)
In all                                 20 cells resized, 235 added, 0
                                       removed, 781 nets routed again
=====================================  =======================================

``make trunk-faults`` and the run record Clock trunk check show the trunk
check failing on its bad copies.

CI
--

``.ci/run`` ran on a clean clone of commit 5551cbf (the closure flow with
the documents of this record in progress) with an empty environment and home
folder, and passed in 2,493 s (41.5 minutes), against 61 minutes for the
first full pass's CI. It now runs the function checks beside the flow, and
the early sign-off, the routed sign-off checks and the project's checks side
by side after it:

=========================================  ========  =========================
Step                                       Ended at  Time
=========================================  ========  =========================
Function checks (6 jobs), beside the flow  7.7 min   bench 96 s, coverage 98 s,
                                                     mutants 457 s
Flow to GDS (8 threads)                    8.0 min   8.0 min
Early sign-off on the placed design        18.4 min  10.5 min
Project checks                             about 12  about 4 min
                                           min
Routed sign-off checks (8 jobs)            41.5 min  grid 189 s, antenna 292 s,
                                                     macros 584 s, slack 814 s,
                                                     routing 2,010 s
=========================================  ========  =========================

The first full pass's CI ran the function checks alone before the flow, with
4 jobs, and the checks after the flow one after another. A trial of the new
order showed the routing check as the long pole; it takes 33.5 of the 41.5
minutes after the flow, and the aim of 30 minutes is not met. Leaving that
check to the whole sign-off, where it ran in 2,910 s, would meet the aim, but
CI would then no longer see opens, shorts or broken rules in the routed
layout.

Open
----

* Clock skew on sign-off's extraction: 0.709 ns among the ``clk``
  registers at the slow corner, over the 0.6 ns limit, against 0.334 ns on
  the flow's extraction, which the project's clock check times. The fix
  would start at the trunk: shorter Metal4 and Metal5 runs between trunk
  buffers, or the flow's extraction brought to sign-off's resistance for
  wide wires so that the tree builder and the repairs see the same skew.
* The ECO change list names 12 pins of this layout; a new layout needs its
  list made again from its sign-off.
* The first global route was free of overflow here, but at Metal3 35% one
  track of overflow came and went between layouts that differed little; at
  30% three layouts showed none before or after the repairs, one of them with
  one track in the first route only.
* The direct proof of the layout netlist against the RTL was not tried again;
  equivalence stands in two steps.
* ``lock`` was not applicable in the clean checkout, outside the project's
  workspace; ``signoff lock`` passes in the workspace.
* The items that the README lists as open.
