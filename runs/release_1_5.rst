Release 1.5
===========

Release 1.5 mends two faults that a core reset (``rst_n``) met in the RTL,
and lays the block out again from the changed RTL. Every other input of the
layout is release 1.4's. The interface and the specification were corrected
at the same time on four statements that the design did not meet, and give
the rules that a reader had to guess (commit e620549). Those changes are
documents alone.

The release layout was built from a clean checkout of commit 81281d2 into an
empty build folder with ``LAYOUT_THREADS=8``, and signed off there by ``make
signoff SIGNOFF_FLAGS=--record`` (section Sign-off). A first record run from
a clean checkout of commit 96eb092 failed the project's trunk check, which
commit 81281d2 mends (section Layout). The layout in the working tree's
build folder and the one of the CI run on a clean clone of commit cd4f7b9
have the same synthesized netlist and the same ``6_final.def`` as the
release layout, bit for bit (their MD5 sums compared). The commits after
81281d2 add the regenerated spare map and clock gate banks, the records and
documents, none of them an input of the layout.

Faults
------

Table macro pins between clock edges. In every lane the table request
register ``tbl_req_q`` and stage 1's pair flag (``live[1]``) drive the table
macros' enable, write enable and address, and both were cleared by the
asynchronous core reset. A reset that fell inside the cycle of a granted
table write therefore moved ``A_MEN``, ``A_WEN`` and ``A_ADDR`` together
with no clock edge, through paths of different delay, and the macro could
write the request's data into an entry that software never addressed, in
each lane differently. The bus answers ERROR for the addressed word, which
software writes again, but nothing flags the other entry. Both registers now
have no reset and change only at ``clk`` edges (``s1_live`` takes the pair
flag's place at stage 1). A core reset clears them at the next edge, because
the request is low and no pair forms while the core is in reset, and the
core reset spans at least two edges. The request's kind, address and data in
the crossing (``vtx_cdc``) lost their reset too: the lanes capture them on
the request's gated clock, and a reset that cleared them during the capture
could mix old and new address bits.

Lane depth assertion after a short reset. The assertion at the end of
``vtx_lane`` looked 30 cycles back with ``$past``, which samples through a
reset, so after a pulse of ``rst_n`` shorter than 30 cycles it still saw an
end beat that the reset had flushed and failed on legal input. It now holds
only once 30 cycles have passed since the reset ended, counted by a register
that serves the assertion alone and that synthesis drops. No other assertion
of the design looks back in time.

Synthesis gives 154,583 cells and 25,835 registers, against 154,810 and
25,835 in release 1.3, with the clock of 6.65 ns met by 0.18 ns on its
estimate.

Bench
-----

Both checks were seen to fail on the RTL before the mend and pass on the
current RTL (Verification, sections Short core resets in traffic and Table
pins across core resets).

``reset_core`` now ends with 25 pulses of ``rst_n`` in streaming traffic, of
0 to 24 ``clk`` edges each. On the RTL before commit b2b534a the four-state
simulator reported the lane depth assertion in all four lanes after 13 of
the 25 pulses, of lengths from 0 to 22 edges, and the run failed. The first
report came about 10 cycles after the release of a pulse of 19 edges::

   ERROR: build/hv/old/rtl/vtx_lane.sv:853: [ProcAssertFail] concurrent assertion failed
          Time: 132120820  Scope: balvi_vtx_tb.dut.g_lane[0].u_lane

Sign-off's Verilator build of the same bench and RTL stopped at the first
failure, after the first pulse (15 edges). On the current RTL the phase
takes ``reset_core`` from 18,148 to 33,162 ``clk`` cycles in Verilator, and
the twelve runs took 10.8 s of Verilator's time together in the sign-off
run ``--only design,bench`` on commit b2b534a with the bench change (9.3 s
before it), against the 40 s that sign-off allows.

``reset_pins_tb`` (``make reset-pins``) watches the table macros' enable,
write enable, read enable and address in every lane, in 40 write trials with
the core idle and 40 trials in traffic. It was run on three copies of the
RTL: the current one (``make reset-pins`` on commit e174daf with the
traffic trials not yet committed), the same RTL with only the pair flag's
asynchronous reset put back (``s1_live`` cleared by ``rst_n``), and that of
b2b534a's parent 4f9a861.

==========================  ================================================
RTL                         Result
==========================  ================================================
Current                     Pass in 14 s. All 40 writes end with ERROR and
                            hold the new value. All 40 traffic falls find a
                            pair in stage 1 (40, 24, 22 and 19 falls in
                            lanes 0 to 3), 245 events are sent and 14,628
                            words are read back
Current, ``+fault=pins``    Fail as intended in 12 s, on the forced pin
                            alone: ``lane 1 u_trig_table A_ADDR changed from
                            37 to 6d, 2.661 ns after the clk edge``. Lane 1
                            holds the written word at ``TRIG_LO[109]`` and
                            the old one at ``TRIG_LO[55]``
Current with the pair-flag  Fail in 12 s with 420 failed checks, all in the
fault                       traffic trials. Each fall moves ``A_MEN`` and
                            ``A_REN`` of both macros in every lane that
                            holds a pair (105 lane falls)
4f9a861                     Fail in 16 s with 1,060 failed checks. The 640
                            of the write trials are 16 in each: the fall
                            moves ``A_MEN``, ``A_WEN`` and ``A_ADDR`` of the
                            written macro and ``A_ADDR`` of the other in all
                            four lanes, and every write is lost. The 420 of
                            the traffic trials are those of the pair-flag
                            fault, and the lane depth assertion fails as
                            well after 12 of the traffic falls
==========================  ================================================

The first failures::

   RESET PINS FAIL at 154662.420 ns: lane 0 u_trig_table A_MEN changed from 1 to 0, 0.094 ns after the clk edge at 154662.326 ns
   RESET PINS FAIL at 2793238.086 ns: lane 0 u_trig_table A_MEN changed from 1 to 0, 0.092 ns after the clk edge at 2793237.994 ns

The first is from 4f9a861, the second from the pair-flag copy. The first
version of the testbench held the track port quiet and so could not see the
pair flag's fault; its traffic trials were added for that reason.

Layout
------

The layout was made again from synthesis with the settings of release 1.4,
and its placement differs from release 1.3's throughout. The preselection's
framing registers, for one, now lie between (560, 310) and (630, 460) um
instead of beside the track inputs on the west edge, and the spare plan placed 220 clusters, 182
on its lattice and 38 for cover, against 230 (section Trial change).

The first record run, from a clean checkout of commit 96eb092, ended its
sign-off with ``SIGNOFF OPEN`` on the same items as release 1.4 (28 passed),
but the project's trunk check failed: the region root ``clk_southwest49736``
held a narrow Metal5 piece 120.44 um from its nearest pin, against the
allowance of 0.96 um. The ECO stage's trunk access repair had ended after its
eight rounds with that net still failing::

   round 8: 1640 trunk nets, 1 with access past 0.96 um, longest 117.22 um
     long access clk_southwest49736: 117.22 um past clkbuf_3_4__f_clk_southwest49736/A on Metal5 at (852.96, 858.51)
   round 9: 1640 trunk nets, 1 with access past 0.96 um, longest 120.44 um
   still failing after 8 rounds

Each such piece was a wrong-way jog of about 2.2 um on Metal5 that joined two
tracks of the run 2.52 um apart, drawn at the default width. The stage fenced
it with an obstruction of 3.0 x 2.4 um, which covered neither track, and the
router stepped round the fence's edge on the same two tracks a few um along,
round after round (the jog of round 8 lay beside the fence of round 7). From
the same routed database, the repair with 16 rounds passed after 11, and with
fences of 3.0 x 6.0 um, which cover both tracks, after 6, longest access
0.91 um. The stage now fences 3.0 x 6.0 um and allows 12 rounds (commit
81281d2). In the release layout it needed five rounds: 90 trunk cells moved
and 7 made way, as in the first run, and the trunk check passed with a
longest piece of 0.91 um and a least spacing of 0.420 um.

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in
a clean clone of commit 81281d2 with an empty build folder, took 3,314 s and
ended with every project check passing and with::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 10 items passed
   SIGNOFF OPEN balvi_vtx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``drc`` is open only on the seven density items that ``signoff/pending``
lists with ``tool:`` reasons. They were run again and fail as in release
1.4: every failing window straddles the notch, and the deck's own ratios
over the block's part are 34.2% to 38.9% of Activ and 28.9% to 48.1% of
metal. They were tried once more with ``signoff run signoff/balvi_vtx.toml
--only drc`` (sign-off 1.6d, 1,576 s) on the working tree's build of the
same layout, whose ``6_final.def`` matches the release's, and ended ``OPEN``
on the same seven items: eight windows each for Activ and Metal1 to Metal3,
seven for Metal4 and Metal5, and the global TopMetal2 density.

==============================  ===================  ===================
Figure                          Release 1.4          Release 1.5
==============================  ===================  ===================
Synthesized cells (sign-off)    154,810              154,571
Hold cells (``hold*``)          3,237                4,021
Utilization of the L, final     75.6%                75.8%
Spare clusters, area            230, 1.60%           220, 1.52%
Farthest register from a spare  134.7 um             132.9 um
Setup slack, worst (slow)       +0.280 ns            +0.415 ns
Hold slack, worst (fast)        +0.059 ns            +0.055 ns
``clk`` skew, slow, typ, fast   0.409, 0.273,        0.285, 0.206,
(clock check)                   0.210 ns             0.173 ns
``clk`` insertion, slow         2.755 ns             2.706 ns
Macro read clock lead (slow)    0.213 to 0.601 ns    0.336 to 0.694 ns
SRAM read paths (slow)          +0.28 ns             +0.436 ns, 398 paths
Stream power (typical)          324.3 mW             327.1 mW
IR drop, VDD and VSS            0.35%, 0.33%         0.35%, 0.32%
Wire length                     7.94 m               8.04 m
Line and branch coverage        886/886, 349/350     889/889, 354/355
Mutants, all and control        29/30, 19/20         29/30, 20/20
``rtl`` points on random        2,091 of 80,310      2,083 of 80,310
cycles
==============================  ===================  ===================

The project checks also passed the trunk check (1,640 trunk nets, longest
pin access 0.91 um, least spacing 0.420 um to 480,428 fill shapes), the
scan shift simulation (32 chains, longest 840), the reset simulation,
``reset-pins``, the lockstep comparison with release 1.2 (3 of 3, planted
fault caught), and the equivalence of the RTL, the synthesized and the final
netlist. The slack comparison read the flow within 56.9 ps of sign-off's
setup and 0.4 ps of its hold on the worst 100 endpoints
(``runs/release_1_5_slack_compare.rst``, generated). ``make views`` wrote the
hand-off views of the release layout, and their model check passed in both
modes at every corner.

Trial change
------------

``make metal-trial`` carried the trial change of ``eco/`` on cluster 039 of
the release layout. With both NAND2 of the cluster in use the metal-only
stage stopped on a Metal1 short and two spacing faults at their common edge,
with either order of the nets, so the second NAND is the cluster's O21AI
with both A inputs on one net (commit 3c29476). The stage then rewired 15
nets with no router or antenna fault, the longest the two track inputs that
run from the west pins to the preselection (817 um), and the new fill
differed from the release's on the metal layers only. The trial's sign-off
with the metal-only configuration and ``--record`` ended as the block's::

   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  drc          3 of 10 items passed
   SIGNOFF OPEN balvi_vtx-metal (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

with setup +0.415 ns, hold +0.055 ns and 327.1 mW.

Not run or not checked
----------------------

* ``signoff run --release`` was not run on this layout. It fails on the
  density items, as in release 1.4.
* ``make metal-trial-checks``, ``make fill-timing``, the chip-top trial, the
  two margin analyses and the low-resistance nets were not run on the
  release 1.5 layout. Their figures in the documents are release 1.4's.
* The idle and whole-run power configurations were not run again.
* The pin check of ``reset_pins_tb`` is zero-delay, so the setup window of
  the table macros around a core reset is not checked, and no table write
  caught by ``rst_n`` ended with OKAY at the nominal clocks.
* The survivor mutant ``tbl_req`` never reset shows at no output.
