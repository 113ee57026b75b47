Release 1.3
===========

Release 1.3 stops the clocks of the register banks that hold nothing in
flight, and judges power on the sustained workload, as the requirements
state. Releases 1.0 to 1.2 gave sign-off's power over the whole workload run,
of which 155 of 180 us load the tables with the core idle. On the release 1.2
layout the stream of 24 back-to-back events drew 366.7 mW and dropped 1.07%
on ``VDD``, over the block's 1.0% share, while the whole run read 195.1 mW.
That report permitted an RTL change after the freeze. The function is
frozen: no cycle is added, and the outputs equal release 1.2's cycle by
cycle.

The layout of release 1.3 was built from a clean checkout of commit 79acd86
into an empty build folder with ``LAYOUT_THREADS=8``, and signed off there
with ``--record``. The commits after it add the trial change list, the
records and the documents, none of them an input of the layout. Release
1.3 is commit cff471d, tagged ``v1.3``, which records the ``--release`` run.

Clock gating
------------

The specification's section Clock gating lists every bank with its enable.
Each lane stage from 0 to 29 has a gate, opened by the beat that enters the
stage (``live[K-1]``, stage 0 on ``bc_valid | bc_end`` and stage 1 on
``pair``), and so do the table macros' read registers, the table request
and read-back registers, and each entry of the working list. The
preselection gates its track word, cut arithmetic, low words and the eight
reciprocal stages, and the broadcast its origin, arm and lane-input payloads.
The generated Clock gate banks table counts them from the synthesized
netlist:

=============  ========  ========  =================  ================
Unit           Gates     Gates     Gated flip-flops   Free flip-flops
               (1.2)     (1.3)     (1.3)              (1.3)
=============  ========  ========  =================  ================
Each lane      3         44        5,376 to 5,378     365 to 394
Preselection   0         11        692                320
Broadcast      0         7         605                21
Event buffer   8         8         56                 105
Merge          6         6         379                93
Others         0         0         0                  569
Total          26        208       23,238             2,597
=============  ========  ========  =================  ================

The locked bench passes its twelve runs at RTL in the four-state simulator.
``make lockstep`` compares the RTL with release 1.2's at every output on
both clocks, from two random register starts and from all ones (Verification,
section Lockstep comparison with release 1.2). All three runs pass, and with
the end beat taken out of lane stage 0's enable the comparison fails at the
empty record after the 33-track event, as review finding P1 predicts::

   LOCKSTEP MISMATCH at 169070.6 ns on clk: cand_data new c000000000000000, released 8000000000000000

The equivalence step proved the synthesized netlist equal to the RTL in
59.8 s and the final netlist equal to it in 6.0 s, on the release layout. The flow
clones no gate: the final netlist holds the 208 gates of the synthesized one
under their own names, so the equivalence step pairs them by name.

The first gated RTL passed the bench in sign-off's simulator but failed
sign-off's coverage check: in the coverage build only, ``test=latency`` got
the first event's first pair wrong (``i=28 j=1`` for ``i=0 j=1``). A trace of
the broadcast showed the lane-input register of the first beat taking the
arm register's value from before the previous edge. Each lane's payload was
read from a packed array that the arms' generate blocks assigned, and that
build evaluated the array after the gated always block that read it. Each
lane now reads its arm's register by name. The synthesized netlist was the
same to the byte, and the coverage check then passed.

Layout
------

Five changes to the flow came out of release 1.3.

* **Trunk nets.** The trunk check and the clock tree stage counted a net as
  trunk when none of its loads was a register or a macro pin. After the
  macro clock advance, 11 nets of release 1.2 drove buffers and macro clock
  pins together, and so were left off the rule although they lie above the
  leaf buffers. A net is now trunk when it drives a buffer or a gate, and
  each macro clock pin that the advance leaves on such a net gets a buffer of
  its own, since no wire on the trunk's layers can reach a pin under the
  macro's obstruction. The check also fails a gate that drives registers
  directly, seen on a bad copy of the release 1.2 layout, which now fails
  that check on its 11 nets.
* **Trunk access.** The gated trees doubled the trunk nets, and five rounds
  of trunk access left three nets with long jogs. The stage now runs up to
  eight rounds. It also fences any trunk wire nearer than 0.42 um to supply
  metal, because the router had put one at 0.417 um from a supply via's
  Metal5 pad, which only the trunk check saw.
* **Clock tree power.** The first layout with the gates read 344.4 mW on the
  stream, over the goal of 330 mW, with 58.6 mW in the clock tree against
  47.5 on release 1.2. It held 8,771 clock buffers against 5,414. A gated
  bank's registers spread over their lane, so leaf clusters of at most 60 um
  held about three registers each (stage 10 of lane 2: 39 leaf buffers for
  133 registers). With clusters of up to 200 um and ``sg13g2_buf_8`` tree
  roots the same design held 5,684 clock buffers, and the stream read
  332.4 mW, with 48.9 mW in the clock tree. The working list's entries,
  clocked on every insert although most pairs change no entry, then got a
  gate each.
* **Pins.** The floorplan placed the pins afresh for each netlist, so the
  first full layout of the new RTL moved them: its abstract differed from
  release 1.2's in 3,441 lines of the LEF. The floorplan now places the 366
  signal pins exactly where release 1.2 has them, from
  ``flow/balvi_vtx/pins_release.tcl``, which ``make pin-positions`` writes
  from that release's final DEF.
* **Port budgets.** The flow's routed stages read the constraints before
  the parasitics, so the constraints' reference register, the one nearest
  the mean clock arrival, was chosen on a tree without wire delay. On release
  1.2 that was ``g_lane[0].u_lane.s13_mass[1]``, whose arrival on the routed
  parasitics is 2.0719 ns, where sign-off, which reads the parasitics first,
  chose ``g_lane[2].u_lane.s3_w[16]`` at 2.1197 ns. Every ``clk`` input
  budget in the flow was therefore 47.8 ps optimistic and every output
  budget 47.8 ps pessimistic (11.9 ps on ``hclk``), which is the 48.8 ps at
  ``u_merge.event_count[16]`` behind ``cand_ready``. With the parasitics read
  first the flow gave +0.4718 ns against sign-off's +0.4708 ns on that
  path. The ECO stage and the finish stage now read the constraints again
  once the parasitics are in. Sign-off was never affected.

The gates cost the following, on sign-off's figures of each release:

===============================  ==================  ==================
Figure                           Release 1.2         Release 1.3
===============================  ==================  ==================
Synthesized cells                157,413             154,810
Clock gates                      26                  208
Placed cells, without fill       204,069             200,679
Clock tree buffers               5,414               5,685
Hold cells (``hold*``)           1,154               3,237
Cell area                        3.279 mm2           3.269 mm2
Utilization of the L, final      75.8%               75.6%
Trunk nets                       1,047               1,556
Spare clusters                   224                 230
Setup slack, worst (slow)        +0.345 ns           +0.280 ns
Hold slack, worst (fast)         +0.076 ns           +0.059 ns
``clk`` skew, slow, typ, fast    0.233, 0.166,       0.409, 0.273,
                                 0.130 ns            0.210 ns
``clk`` insertion, slow          2.233 ns            2.755 ns
Wire length                      7.75 m              7.94 m
===============================  ==================  ==================

The synthesized netlist shrank, although it holds 182 more gates, because
each working-list entry no longer needs the multiplexer leg that held its
value. Hold repair tripled, since consecutive stages now sit under different
subtrees, as the review foresaw. The figure of 1,516 hold cells that the plan
gives for release 1.2 is release 1.1's (run record Release 1.1). The gated
subtrees raise the skew and insertion, both within their limits of 0.6 and
3.0 ns.

Power
-----

The power figure is now the stream window (specification, section Power).
Both layouts were measured with the same method in each window
(``make power-table``, generated tables in Release 1.2 power and Release 1.3
power):

========================  =========  ==========  ==========  =========  =======  =====
Window                    Release    Power (mW)  Flip-flops  Clock      Logic    SRAMs
                                                 (mW)        tree (mW)  (mW)     (mW)
========================  =========  ==========  ==========  =========  =======  =====
Stream, 154,956 to        1.2        366.7       201.3       47.5       74.6     43.2
178,590 ns                1.3        324.3       169.4       45.6       66.1     43.2
Idle, 20,000 to           1.2        178.2       134.9       42.8       0.3      0.3
150,000 ns                1.3        26.9        16.9        9.4        0.3      0.3
Whole run, 0 to           1.2        195.1       140.4       43.4       10.1     1.2
179,953 ns                1.3        63.4        39.0        14.2       8.9      1.2
========================  =========  ==========  ==========  =========  =======  =====

The stream meets the limit of 330 mW by 5.7 mW, and the idle core draws
26.9 mW against the aim of 60 mW. In the stream the lanes pair on 136 to 112
of each 144 cycles, so their banks still take most edges: the four lanes
fell from 266 to 234 mW. The idle core keeps only the free registers, the
clock tree above the gates and the gates themselves clocked. The stream
window opens at the bench's ``sending 24 back-to-back events`` line and
closes at the last candidate record (specification, section Power). The
354.0 mW that the plan quotes for release 1.2 ran on to 179,843 ns, where the
bench reads its counters with the core idle; over the window as specified,
release 1.2 draws 366.7 mW.

The stream's static IR drop on release 1.2 was 1.07% on ``VDD`` and 1.01%
on ``VSS`` (12.89 and 12.13 mV), with the 88 feed points at the ends of the
TopMetal1 straps. The worst cells sat at the west edge of lane 1, about
1,100 um from both ends of the 2.2 mm straps: the drop along that column was
0.3 mV at the feed points, 2.1 mV 100 um in and 12.9 mV at mid-height, and
about 12 mV of it lay in the strap (11.6 ohm a strap, about 9.3 mA each, so
I R / 8 = 13.4 mV). Lower power alone would have held 1.0% on ``VDD`` only
below 341.5 mW. The chip's TopMetal2 straps along the notch's south edge
now go on west across the block and feed each full-height strap at
mid-height too, 110 points on each net (``make power-sources``,
``--pitch 1098.44``). On the release 1.2 layout that gave 0.41% and 0.40%
at the same 366.7 mW. The abstract's pins are the whole straps, so only the
feed points change for the chip: 22 more TopVia2 arrays on each net
(integration notes, section Supply).

On release 1.3 the stream drops 0.35% on ``VDD`` (4.24 mV) and 0.33% on
``VSS`` (4.00 mV), at 324.3 mW::

   Worstcase IR drop: 4.24e-03 V
   Percentage drop  : 0.35 %

Sign-off
--------

The record run ended in ``SIGNOFF PASS`` with 29 checks passed, ``lock``
among them (3 of 3), in 3,790 s, run on its own after the flow and the
project checks (``signoff run signoff/balvi_vtx.toml -j 8 --record``, the
command of ``make signoff``). An earlier start of the same run was killed by
the kernel for memory when it shared the machine with the trial's sign-off,
and ran again alone::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2085 of 80310 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS balvi_vtx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack holds in both modes at every corner, gating checks included: setup
+0.280 ns at slow, hold +0.059 ns at fast. The gate simulation of every bench
run passes on the synthesized and the final netlist from three random starts
and from all ones, which covers review finding P1 on the netlists. The
``rtl`` check proves 23,766 of 25,851 registers' next states and every
output, clock and reset equal to the RTL, and the rest hold over 64 random
runs of 20,000 cycles, with both ``[[retimed]]`` groups still listed. Its
random part covers 2,085 of 80,310 compare points, in the lanes' ``s12_shift``,
``s5_n`` and ``s7_pp`` among others. Mutants: 29 of 30 and 18 of 20 caught,
with three survivors, all in ``vtx_cdc``: ``tbl_req`` never reset and the
``tbl_write`` case match stuck at 1, both as in release 1.2, and
``count_ack_seen`` inverted in the logic of ``event_snapshot``, which is new
with this draw. It takes the counter snapshot a few cycles early, in the
handshake's return phase, and the bench reads the counters only once the
traffic has drained, when both snapshots agree. The bench is locked in this
release, so no test was added. Coverage: 100% of lines and 99.7% of branches.

The project's checks ran on the same layout before the sign-off, from the
same clone (``make project-checks``, 1,502 s): every one passed, the four bad
copies of the trunk check and the metal-only stage's two fault lists failing
as they must. ``make slack-compare`` ran after the sign-off: on sign-off's
worst 100 setup and hold endpoints the flow now reads within 2.6 ps and
1.5 ps of it (Release 1.3 slack comparison, generated), where release 1.2
differed by 48.8 ps on one port path.

``signoff run signoff/balvi_vtx.toml --release`` then ran on the same layout
from a checkout of commit 975ccc5, which holds the recorded figures, in
3,281 s. Sign-off refuses ``--record`` and ``--release`` in one run, so the
two ran one after the other::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balvi_vtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing models
-------------

The views script now takes the cell derate on each clock-to-output arc's
cell delays and the wire derate on its wire, as the block does. It measures
the wire's share on the block's own worst path to each output. On the
release 1.2 layout that took the slow shift model's ``scan_out[9]`` from
25.9 ps late, over the check's 25 ps, to 1.9 ps, and the largest difference
of any slow model from 25.9 to 3.6 ps, with the typical and fast models
unchanged to the byte.

``make views`` on the release 1.3 layout passes its model check in both
modes at every corner:

=======  =====  =========================  ======
Corner   Mode   Largest difference (ps)    Result
=======  =====  =========================  ======
slow     func   8.3                        pass
typ      func   3.3                        pass
fast     func   2.2                        pass
slow     shift  8.3                        pass
typ      shift  3.4                        pass
fast     shift  2.2                        pass
=======  =====  =========================  ======

Each corner's view is written in a session of its own. The abstract's pins
are release 1.2's: ``signoff run signoff/balvi_vtx_abstract.toml --only
frozen`` against the release 1.2 layout passed ports, pins, pin order and
outline (4 of 4).

Metal-only antenna mend
-----------------------

``make metal-eco-antenna`` (Project checks, section Antenna mend) was
written and first run on the release 1.2 layout. Its change list took the
unread ``trk_data[127]`` 1,113 um to ``spare_051_delay_0``, whose net then
read a Metal5 ratio of 701 against 200. Global routing first cured that on
its own with a new diode and fill cells, and the stage stopped because the
base layers had changed, so the spare-diode mend had never run. With the
free nets held while they are routed, the stage mended the fault::

   [flow] round 1: antenna faults on trk_data[127]
   [flow] connected spare_051_diode/A to trk_data[127], 9.3 um from its nearest load
   [flow] antenna check: no violation
   [metal] trk_data[127] took spare_051_diode at 8.2 um from its gate, and the nearest free diodes are spare_051_diode 8.2 um, spare_218_diode 127.6 um

The target failed, as it must, on the resize list, on the trial list (no
antenna fault), with the global router's own cure back in place, and on
result layouts edited to take another diode or none. On the release 1.3 layout, as a project check, the stage took 341 s and
mended the fault with ``spare_051_diode`` 8.2 um from the gate, where the
next free diode (``spare_223_diode``) lay 51.1 um away.

Density rules
-------------

The block has fill cells but no metal or active fill, and its density rules
had never run. ``signoff/balvi_vtx_density.toml`` adds ``decks.density`` to
the block's configuration. ``--only drc`` ran it once, on the first release
1.3 layout (60 um leaf clusters, the same cells and macros as the release),
in 4,243 s against about 20 minutes for the drc check without it. The
density table of the kit's deck completed and reads every layer below its
minimum::

   Activ      Density % = 27.26%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 13.41%  [Min = 15.00%]
   Metal1     Density % = 24.99%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 10.72%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 13.35%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 10.33%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  7.26%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  7.81%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The check itself ended in an error, not a verdict: the disk filled while the
deck wrote its front-end report, which was lost. The densities above do not
depend on that report. Meeting them needs active, poly and metal fill in
tiles over the whole block, which the flow does not make, and TopMetal2 is
the chip's. The density rules therefore stay off in ``make signoff``,
because they would take over an hour more of every run and fail it until
the block has fill. The item is open.

Trial change
------------

The trial change of ``eco/`` was carried again on the release 1.3 layout.
The patch needed only new context in the preselection, whose track word now
sits behind a gate, and the new register ``r0_restart`` is a control flag on
the free clock, so no gated bank takes a register. The bench case fails on
the released RTL with the same 19 checks as on release 1.2, and all twelve
runs pass with the patch. The change list keeps cluster 050 and takes the
names of the release 1.3 netlist: ``net36813`` (``trk_valid`` behind its
input buffer), ``net36812`` (``trk_sop``), ``net36914`` (``trk_ready``) and
the core reset branch ``net42170``, 33 um from the cluster with six loads
(the nearest branch had eight). The metal-only stage routed it with no other
net moved; the new net into ``s1_first`` is 689 um long.

``make metal-trial`` from commit 622f4b0, on the release layout, signed the
change off with ``signoff/balvi_vtx_metal.toml`` and ``--record``::

   SIGNOFF PASS balvi_vtx-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures: setup +0.280 ns, hold +0.061 ns, stream power 324.3 mW, and the
``[frozen]`` base layers, ports, pins, pin order and outline of the release
layout. The trial's patch changes the locked bench and model in its copy, so
the ``lock`` check must fail wherever it applies. The copy is made inside
the build folder, where sign-off finds no locked files and reads the check
N/A. A copy beside the locked files fails it (``2 of 7 locked files are
missing or changed: model/vtx_model_pkg.sv, tb/balvi_vtx_tb.sv``), and sign-off
refuses a pending row for it (``signoff/pending: balvi_vtx-metal:lock: the
lock can't be left open``), so the copy's pending list stays empty.
The project's checks on the trial layout (``make metal-trial-checks``) all
passed: the floorplan check with the six spare cells in use, the clock check
at three corners, the trunk check (1,556 nets), the SRAM read paths (+0.28
ns), the scan shift of all 32 chains, the reset simulation, and the
equivalence step with ``spare_050_flop`` paired with ``u_presel.r0_restart``
(59.1 s and 8.7 s).

CI
--

``.ci/run`` on a clean clone of commit 84c5feb, with ``env -i`` and an empty
home folder, alone on the machine, passed in 1,713 s (28.6 minutes), within
the 30-minute aim::

   ci: function checks ended at 07:21:13
   ci: layout ended at 07:27:42
   ci: early sign-off ended at 07:37:59
   ci: routed sign-off checks ended at 07:41:38

Its project checks now also run the lockstep comparison and its fault, the
antenna mend and two more bad copies of the trunk check, side by side with
the others.

Open
----

* The density rules fail on every layer without fill, and they stay off in
  ``make signoff`` (section Density rules).
* The margin analyses (LEF resistance, PDK Liberty 0.1.4), the slack
  comparison's causes beyond the port budgets, and the chip-top trial were
  not run again on the release 1.3 layout.
* Sign-off's ``rtl`` check rests on proof for all but 2,085 of its 80,310
  compare points, which rest on 20,000 random cycles (``s12_shift``,
  ``s5_n`` and ``s7_pp`` of the lanes among others).
* Hold repair grew with the gated subtrees, from 1,154 hold cells on
  release 1.2 to 3,237. The figure of 1,516 that the plan names is release
  1.1's (run record Release 1.1).
* The stream's power is 1.7% under its limit, so a later change that adds
  logic or clock buffers to the lanes has little room.
* Both ``[[retimed]]`` groups stay listed. Whether the ``rtl`` check still
  needs them with the gated stages was not tried.
* The new mutant survivor needs a bench run that reads the counters during
  traffic, which the locked bench cannot take in this release.
