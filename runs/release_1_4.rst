Release 1.4
===========

Release 1.4 fills the block to the kit's density rules on every layer that
it owns, on release 1.3's netlist, clock trees and routing. The GDS of
release 1.3 had no metal or active fill, and the kit's density deck read
every layer below its minimum (run record Release 1.3, section Density
rules). The locked limits now turn the density rules on in every
configuration of the block. The RTL and the layout up to ``6_final`` are
release 1.3's: the stages from synthesis to ``6_final`` have the same inputs,
and the flow's figures at ``6_final`` are the same (setup +0.280 ns, hold
+0.040 ns in the flow's own timer).

The release layout was built from a clean checkout of commit 010180c
into an empty build folder with ``LAYOUT_THREADS=8``, and signed off there by
``make signoff SIGNOFF_FLAGS=--record`` (section Sign-off). The commits after
it add the records and documents, a fix of how the trunk check gets the
fill list, and the tidy step at the end of ``make signoff``, none of them an
input of the layout. Release 1.4 is commit 27ffee3, tagged ``v1.4``, which
records the runs.

Fill
----

The specification (section Fill) gives the layers, shapes, grids and
keep-outs. ``make fill`` runs ``scripts/fill.py`` with the settings of
``flow/balvi_vtx/fill.json`` on the final GDS. It draws each layer in a
process of its own, adds the L as the GDS's placement boundary, and writes
``7_fill.gds`` with a list of the metal fill shapes for the checks. The layout
tool's own ``density_fill`` was tried first and left Metal2 at 34.6%, below
the minimum of 35% (tools notes), so KLayout draws the fill.

========================  =================================================
Figure                    Value
========================  =================================================
Stage time                493 s in the record run, 412 to 500 s in others
Processes                 8 in the record run (453 s with 4 and 500 s
                          with 3 in other runs)
Largest process           4.2 GB
Written                   7_fill.gds 302 MB, shape list 41 MB, clock wire
                          list 4 MB, next to the unfilled 6_final.gds of
                          243 MB
Fill shapes               5,944 Activ, 6,254 GatPoly, 842,254 metal
========================  =================================================

Densities over the L, from the fill stage's report. The kit's deck read the
same global figures within 0.01% in the record run (Activ 36.55%, Metal2
37.01%):

==========  ======  =======  ==============  ===============
Layer       Before  After    Windows after   Kit's bounds
==========  ======  =======  ==============  ===============
Activ       36.12%  36.54%   34.0% to 38.9%  35-55%, 25-65%
GatPoly     18.20%  18.43%   16.1% to 20.8%  15% or more
Metal1      32.88%  40.03%   39.2% to 41.1%  35-60%, 25-75%
Metal2      14.15%  37.00%   32.3% to 44.7%  35-60%, 25-75%
Metal3      17.66%  36.35%   31.5% to 44.2%  35-60%, 25-75%
Metal4      13.33%  43.10%   34.9% to 47.6%  35-60%, 25-75%
Metal5       9.62%  37.96%   30.5% to 46.5%  35-60%, 25-75%
TopMetal1   10.41%  38.57%   30.6% to 42.3%  25-70%
TopMetal2    0.00%   0.00%   \-              25-70% (the chip's)
==========  ======  =======  ==============  ===============

The figures before fill are over the L. Release 1.3's record gives them over
the whole box with the notch (Activ 27.26%, Metal2 10.72%), which is three
quarters of these. ``make fill-fault``, with no Metal2 piece allowed under
5 um, failed the stage on Metal2 at 14.15% globally and 8.77% in its thinnest
window, as it must.

Four trials set the keep-outs and grids, each judged on the fill stage's
report and the clock check of the grounded copy (section Timing with fill):

=============================  ==================  ===================  ==============
Clock keep-out                 Grids of Metal2     Metal2 to Metal4     ``clk``
                               to Metal4 (um)      globally             insertion, slow
=============================  ==================  ===================  ==============
None (0.42 um, as any wire)    2.58, 2.58, 1.58    37.8% to 40.2%       3.127 ns
2 um, and 1 um on the next     2.58, 2.58, 1.58    31.4% to 32.3%       2.837 ns
layers
1 um, and the footprint on     2.58, 2.58, 1.58    34.2% to 34.8%       2.893 ns
the next layers
1 um, and the footprint on     4.58, 4.58, 2.58    36.4% to 43.1%       2.911 ns
the next layers (release)
=============================  ==================  ===================  ==============

The grid column gives the box width across each layer's direction, the
boxes being 4.58 um long.

Density rules
-------------

Sign-off's ``drc`` check, with the kit's density deck, found no fault of the
fill shapes themselves (front end, back end and wells clean). The density
deck gave the global figures above, and failed three kinds of item, which
``signoff/pending`` lists as open with reasons that start with ``tool:``:

* ``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h``, the local minimum of 25%, in
  six to eight windows of 800 um on each layer. Every one of them straddles
  the notch, and the deck's own report of each gives its ratio over the
  block's part at 34.1% to 38.7% of Activ and 30.5% to 47.6% of metal. The
  deck's window test counts the notch, which is empty and is the chip's, as
  part of the window, although the block's boundary is the L. Windows that
  lie wholly in the notch are not tested.
* ``TM2.c``, the global minimum of 25% of TopMetal2, which the block leaves
  to the chip.

The fill stage's own check, every window over its part of the L, stands in
for the first kind. Nothing of the block stands in for TopMetal2. The
integration notes (section What the block leaves to you) give both to the
chip.

Timing with fill
----------------

Sign-off extracts the database, which holds no fill. ``make fill-timing``
builds a copy of the final database with every metal fill shape as a
``VSS`` wire (``scripts/fill_database.tcl``), so that the extractor counts
each fill shape as grounded metal, and runs sign-off's slack check and the
project's clock and SRAM checks on that copy. Real fill floats, and a
floating shape between two wires adds less capacitance than a grounded one,
so the copy overstates the fill's load. Setup judged on the copy errs on the
safe side. Hold can err either way on the copy, since it slows data and
clocks alike, so hold is judged both on the copy and on sign-off's
extraction without fill.

The first fill kept 0.42 um from every wire, clock wires included, and on
the grounded copy the ``clk`` insertion at slow rose from 2.755 to
3.127 ns, over the limit of 3.0 ns, with the skew at 0.442 ns. Every clock
net lies on the path to every register it clocks, so the clock nets are the
ones whose load reaches every path, while data nets had slack to spare.
Keeping fill 1 um from every clock wire on its layer and off its footprint
on the layers next to it brought the insertion back to 2.911 ns.

=====================  =================  =================  =================
Figure                 Slow               Typ                Fast
=====================  =================  =================  =================
Setup, without fill    +0.280 ns          +1.578 ns          +2.104 ns
Setup, grounded fill   +0.271 ns          +1.530 ns          +2.072 ns
Hold, without fill     +0.217 ns          +0.163 ns          +0.059 ns
Hold, grounded fill    +0.250 ns          +0.188 ns          +0.076 ns
clk skew, without      0.409 ns           0.273 ns           0.210 ns
clk skew, grounded     0.404 ns           0.279 ns           0.217 ns
Insertion, without     2.755 ns           1.658 ns           1.122 ns
Insertion, grounded    2.911 ns           1.758 ns           1.187 ns
Macro read clock lead  0.214 to 0.590 ns  0.097 to 0.333 ns  0.041 to 0.207 ns
(grounded)
SRAM read paths        +0.271 ns, 398 paths (slow, grounded)
=====================  =================  =================  =================

The slacks are sign-off's slack check, func mode (shift is higher
everywhere), and the skew, insertion and macro leads the project's clock
check, each on its own extraction of the same copy, made the same way. Every limit holds with
fill. ``make slack-compare`` timed sign-off's worst 100 setup and hold
endpoints of the unfilled layout on the grounded copy's extraction
(``runs/release_1_4_fill_slack.rst``, generated). Setup moved by 7.2 ps on
average, at most 74.5 ps less at ``u_merge.event_count[27]`` (behind
``cand_ready``, still +1.5 ns at typ), and the SRAM read registers of
``u_evbuf.g_macro[0]`` and ``[2]`` lost 3 to 25 ps. Hold gained 8.8 ps on
average, at most 49.8 ps at ``u_evbuf.g_macro[2].u_sram.u_macro/A_DIN[1]``.

Analyses on the filled layout
-----------------------------

The two margin analyses and the low-resistance nets ran on the grounded
copy (``make margins-lef margins-pdk-liberty low-r-nets`` with ``CHECK_DB``
on the copy), beside release 1.2's figures on its unfilled layout (run
records Release 1.2 margins and Release 1.2 nets; the generated tables of
this release are ``runs/release_1_4_margins_lef.rst``,
``runs/release_1_4_margins_pdk_liberty.rst`` and
``runs/release_1_4_low_r_nets.rst``). Worst slacks, func mode:

=========================  ===================  ===================
Analysis                   Release 1.2          Release 1.4, filled
=========================  ===================  ===================
Reference, setup slow      +0.346 ns            +0.271 ns
LEF resistance, setup      +0.338 ns (-0.008)   +0.293 ns (+0.022)
LEF resistance, hold fast  +0.086 ns (+0.009)   +0.101 ns (+0.025)
PDK Liberty, setup slow    +0.167 ns (-0.178)   +0.121 ns (-0.150)
PDK Liberty, hold fast     +0.060 ns (-0.016)   +0.056 ns (-0.021)
Low-resistance nets        249 nets, worst      85 nets, worst
                           change -10.6 ps      change -15.5 ps
=========================  ===================  ===================

Every worst slack of both margin analyses stays positive at every corner
and in both modes. Fewer nets read short of their wire on the filled copy,
because the extractor drops a stretch's resistance only where its
neighbours lie beyond its rules' largest distance, and the fill now lies
within it on most nets. The worst, ``net20713`` (2,083 um), loses 15.5 ps
with its wire put back and keeps +4.571 ns of setup.

The hand-off views of the release layout were written again by ``make
views``. Their GDS is the filled one, and their SPEF, models and abstract
come from the same database as release 1.3's. The model check passed
in both modes at every corner, with a largest difference of 8.3 ps (release
1.2: 8.3 ps). The chip-top trial on these views routed 51,303 um with no
router or antenna violation and took its two west-to-east nets across the
block on TopMetal2, and met setup and hold in both modes at every corner,
worst hold +0.103 ns (func, fast; release 1.2: +0.099 ns):

======  ======  ========  =======
Mode    Corner  Setup     Hold
======  ======  ========  =======
func    slow    +0.442    +0.281
func    typ     +1.594    +0.178
func    fast    +2.111    +0.103
shift   slow    +27.117   +0.251
shift   typ     +28.319   +0.189
shift   fast    +28.859   +0.104
======  ======  ========  =======

The trial works on the abstract, so it shows the chip's TopMetal2 over the
block in routing, not in the merged GDS: the TopMetal2 density of a chip with
the block was not measured.

Trial change
------------

``make metal-trial`` carried the trial change of ``eco/`` through the
metal-only stage on the filled release layout, from a copy of commit
010180c. The stage rewired the same 15 nets as on release 1.3 (5 of them
new, the longest ``trial_s1_first_d`` at 788 um), with no router violation,
no antenna fault and no other net or DEF section changed. It then ran the
fill stage on the changed layout and compared the new fill with the
release's (``reports/metal_eco.fill.rpt``):

==========  ========  =======  =====  =================================
Layer       Released  Removed  Added  Changes within (um)
==========  ========  =======  =====  =================================
Activ       5,944     0        0      \-
GatPoly     6,254     0        0      \-
Metal1      81,737    0        0      \-
Metal2      164,268   12       16     (10.0, 312.3) to (615.4, 607.5)
Metal3      125,838   104      41     (10.0, 312.2) to (604.6, 613.9)
Metal4      202,202   141      24     (11.0, 315.0) to (605.2, 613.0)
Metal5      241,015   78       136    (10.0, 320.1) to (539.6, 613.5)
TopMetal1   27,194    0        0      \-
==========  ========  =======  =====  =================================

The changes lie along the rewired nets, from the west pins to cluster 050
and the preselection. The comparison failed the first trial, from commit
99f7b7d: the Activ and GatPoly fill kept clear of every instance in the top
cell, the routing's via cells included, so the trial's new vias near
cluster 050 took one Activ and two GatPoly squares away. The fill now keeps
clear of the cells that draw device layers only (commit 010180c), and the
base layers' fill no longer depends on the routing.

The metal-only stage's refusal of a resized cell and its antenna mend ran
again in the record run's project checks, without fill: the stage refused
``_1574_`` resized to ``sg13g2_inv_2``, and mended the fault on
``trk_data[127]`` with ``spare_051_diode`` 8.2 um from its gate, as on
release 1.3.

The trial layout was signed off with the metal-only configuration
(``make metal-trial-signoff SIGNOFF_FLAGS=--record``, 2,364 s). It ended as
the block did, with every check but the same seven density items of ``drc``
passing::

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  drc          3 of 10 items passed
   SIGNOFF OPEN balvi_vtx-metal (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The frozen base layers, ports, pins, pin order and outline show no change
against the release layout. Setup is +0.280 ns and hold +0.061 ns, and the
stream draws 324.3 mW. ``lock`` reads N/A there, because the trial's copy of
the project lies in the build folder, where no locked limits sit beside
it. ``--record`` wrote the metal-only row again with the same figures. The
project checks on the trial layout (``make metal-trial-checks``) passed,
among them the trunk check on the trial's own fill (487,810 shapes on
Metal4 and Metal5) and the equivalence with the patched RTL.

Bench, mutants and the rtl check
--------------------------------

The bench is no longer locked. ``mixed`` now reads ``EVENTS`` and
``GEOM_REJECTS`` over the bus while its 60 events run (1,040 reads, the
oldest value 8.4 ``hclk`` cycles old against the 16 that the interface
allows), and ``reset_core`` ends with eight core resets, each released an
eighth of an ``hclk`` cycle later than the one before, with 64 counter reads
across each release (Verification, section Runs). The workload run is
unchanged to the line, so the power window stands.

The reads during traffic cannot show the third survivor of release 1.3
(``count_ack_seen`` inverted in the logic of ``event_snapshot``): its
snapshot is one ``clk`` cycle older in steady state, inside the window that
the interface allows. A copy of the RTL with that mutation passed ``mixed``
and failed ``reset_core`` on 12 reads of ``EVENTS`` that returned the count
from before the reset. On commit 8213120 with the new bench, ``--only
mutants`` caught 29 of 30 mutants and 19 of 20 in control logic, and the
mutant is caught by ``reset_core``. The two survivors are release 1.2's,
``tbl_req`` never reset and the ``tbl_write`` case match stuck at 1. Line
coverage is 886 of 886 and branch coverage 349 of 350, the saturation of
``GEOM_REJECTS`` missing. The record run repeated these figures (section
Sign-off).

Without the two ``[[retimed]]`` groups, ``--only rtl`` failed on seven
saturation flags of the reciprocal and 16 macro inputs of the event buffer
that they feed, in 322 s. With only the reciprocal's group it passed, so the
lanes' group (the key's sign delay line) is no longer needed and is gone.
Its registers are now compared one by one. The check proves 78,219 of the
80,310 compare points, and 2,091 rest on 20,000 random cycles (2,085 with
both groups), in the lanes' ``s12_shift``, ``s5_n`` and ``s7_pp`` among
others.

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in a
clean clone of commit 010180c with an empty build folder and an empty home
folder, took 4,038 s in all: 357 s of layout to ``6_final``, 493 s of fill,
2,244 s of sign-off and the rest for the project checks and the slack
comparison. It ended with every project check passing and with::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 10 items passed
   SIGNOFF OPEN balvi_vtx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``drc`` is open only on the seven density items of section Density rules,
each listed in ``signoff/pending``. Its main deck found no marker in the
filled GDS, and LVS, with Magic reading the fill as floating metal, passed
12 of 12. The figures equal release 1.3's, so ``--record`` left
``runs/signoff.csv`` as it was: setup +0.280 ns at slow, hold +0.059 ns at
fast, stream power 324.3 mW, IR drop 0.35%, 200,667 placed cells, line
coverage 100%, branch coverage 99.7%, and 29 of 30 mutants (96.7%) and 19
of 20 in control logic (95.0%) caught. Sign-off's ``placed_cells`` counts
the standard cells without the filler cells, and release 1.3's record gives
200,679 placed cells, which are the same cells with the 12 SRAM macros.

An earlier record run from commit 99f7b7d, with the fill that still kept
clear of routing vias (section Trial change), ended the same way (28 passed,
``drc`` open on the same items in the same windows) in 3,960 s.

The project checks include ``make fill-fault``, which failed the thin
Metal2 fill as it must, and the trunk check read 487,785 fill shapes on
Metal4 and Metal5 with no trunk wire nearer than 0.42 um to any of them. Its
fill_close copy failed on ``clknet_3_1__f_hclk``, 0.300 um from the added
fill. The slack comparison read the flow within 2.6 ps of sign-off's setup
and 1.5 ps of its hold on the worst 100 endpoints, as on release 1.3.

The build folder held 11.9 GB when the run ended, of which 4.3 GB were
sign-off's folder and 3.1 GB the bad copies of the project checks, and the
run's peak memory was 40 GB. ``make tidy``, which ``make signoff`` now runs
last, removes the copies' layouts and sign-off's GDS copies and left 7.5 GB.
Give ``make signoff`` at least 15 GB of disk and run it alone, since two
sign-offs side by side run out of memory on a machine of 47 GB.

``signoff run signoff/balvi_vtx.toml --release`` then ran on the same
layout, from the same checkout of commit 010180c, whose
``runs/signoff.csv`` holds the recorded figures, in 2,266 s. At release an
open item counts as a failure, so it ended::

   PASS  record       17 of 17 items passed
   FAIL  drc          3 of 10 items passed
   SIGNOFF FAIL balvi_vtx (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

``lock`` (2 of 2) and ``record`` (17 of 17) passed, and ``drc`` failed on
the same seven density items, each still marked with its ``tool:`` reason.
Release 1.4 therefore has no ``SIGNOFF PASS``: every other check passes, and
the density items wait for a deck that measures a block over its own
boundary, or for the chip's fill.

Not checked
-----------

* No release 1.4 run can end with ``SIGNOFF PASS`` while the seven density
  items stay open, and the kit deck's window test cannot pass on a block
  whose notch is empty.
* Sign-off's DRC ran without the kit's extra rules, which hold the fill's
  minimum width (1 um) and spacing (0.42 um on the metals, 0.8 um on
  GatPoly). The fill stage draws to them, but no deck checked them.
* The timing with fill rests on grounded fill. No extraction of floating
  fill was run, and the hand-off SPEF has no fill.
* The TopMetal2 density of a chip with the block, and the spacing of the
  chip's TopMetal2 to the block's TopMetal1 fill through TopVia2, were not
  measured: the chip-top trial routes over the abstract only.
* The power and IR drop figures are sign-off's, on the database without
  fill. The fill adds capacitance to the clock nets' neighbourhood only at
  1 um or more, and its effect on power was not measured.

CI
--

``.ci/run`` on a clean clone of commit 35e2ed7 with an empty home folder,
alone on the machine, passed in 830 s. The function checks ended after
345 s and the flow after 382 s; the early sign-off and the routed sign-off
checks ended 337 s and 444 s after the flow. The trunk check read no fill,
as CI builds none. Release 1.3's CI took 1,713 s, and the record run of
release 1.3 took 115 minutes against 67 now: every stage and check ran about
twice as fast in this release's runs, for a reason that was not examined.
