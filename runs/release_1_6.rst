Release 1.6
===========

Release 1.6 mends the metal fill of the release 1.5 GDS, which broke the
kit's filler width rules, and runs the kit's maximal deck, which holds those
rules and which sign-off's ``drc`` check leaves out, on the block's fill and
on cuts of the filled GDS. The layout up to ``6_final`` has the same inputs
as release 1.5's; only the fill stage changed (commits a43db6a and 6496075).

The release layout was built from a clean checkout of commit 6496075 into an
empty build folder with ``LAYOUT_THREADS=8``, and signed off there by ``make
signoff SIGNOFF_FLAGS=--record`` (section Sign-off). The checks of sections
Fault and Mended fill were run on the working tree's build of the same
inputs, made from an empty build folder the same day, whose ``6_final.def``
and ``7_fill.gds`` match the record build's (section Sign-off).

Fault
-----

The fill stage cut each layer's grid of boxes to the free area and opened
the result, shrinking and then growing it by half the least fill width of
1.0 um. An opening removes every neck narrower than the width along x or y,
but not a piece whose two parts overlap at a corner by less than the width
along the diagonal. The kit's width rules for fill (``M1Fil.a1`` to
``M5Fil.a1``, 1.0 um) measure in a straight line across such a corner, and
sign-off's ``drc`` check, which runs the kit's main deck alone, does not
hold them.

The release 1.5 fill stage (``scripts/fill.py`` of commit 3d451eb), run on
the working tree's ``6_final.gds``, drew 841,946 fill shapes, and the checks
of section Kit decks found the fault in them:

=========================================  ================================
Run on the release 1.5 fill                Result
=========================================  ================================
Maximal deck on the fill alone (38 s)      4,744 markers: ``M1Fil.a1`` 2,
                                           ``M2Fil.a1`` 3,126, ``M3Fil.a1``
                                           1,374, ``M4Fil.a1`` 238,
                                           ``M5Fil.a1`` 4
Main and maximal decks on 12 cuts (131 s)  24 markers, two of the named rule
                                           at each of the 12 places of
                                           ``drc_places.json``
=========================================  ================================

Each place gives two edge pairs, one each way round the corner: 2,372
places. None is a point where a piece touches itself.

Mended fill
-----------

The stage now finds every place where a piece is narrower than the width,
measured in a straight line, and replaces that piece by the largest box
inside it that is the width or more both ways (commit a43db6a). It then
measures the finished fill against the kit's filler width and spacing and
fails on any place that breaks either. On the working tree's build:

==========  ==========  ==========  ==================  =====================
Layer       Narrow      Boxed       Width and spacing   Fill shapes
            pieces                  faults left         (release 1.5 stage)
==========  ==========  ==========  ==================  =====================
Metal1      1           1           0 and 0             80,278 (80,278)
Metal2      1,699       1,699       0 and 0             163,719 (163,513)
Metal3      780         780         0 and 0             121,953 (121,852)
Metal4      140         140         0 and 0             198,009 (197,983)
Metal5      5           5           0 and 0             238,723 (238,720)
TopMetal1   0           0           0 and 0             27,400 (27,400)
==========  ==========  ==========  ==================  =====================

The stage used to drop a narrow piece whole where its two corners faced
each other across the outside nearer than the fill spacing; it now boxes the
piece first, so such pieces stay as boxes: on Metal2, 206 shapes of the new
fill touch no shape of the old, and every old shape touches a new one. Metal2's global density went from
36.94% to 36.86% and its least window from 32.51% to 32.38%; every other
layer moved by 0.04% or less, and all stay within the kit's bounds. The
stage took 839 s with 8 processes, as before.

``make fill-rule-fault``, the stage on TopMetal1 with rules of 6.0 um and
3.5 um where it draws 5.0 and 3.0 um, failed as it must, on 4,978 width and
35,192 space places, in 44 s.

Kit decks
---------

``make fill-drc`` (Project checks, section Kit decks on the fill), on the
working tree's build with the mended fill:

==============================  ===============================================
Run                             Result
==============================  ===============================================
Maximal deck on the fill alone  No marker on 842,282 fill shapes (37 s)
Main and maximal decks on 29    No marker inside a window. All 18,144 markers
cuts of 50 x 50 um              of the margins lie within 1 um of a cut's edge
                                (239 s)
==============================  ===============================================

The 29 windows are the 12 places of ``drc_places.json`` and 17 narrow pieces
that the stage's report names, up to four a layer. ``make fill-drc-fault``
found its planted Metal2 piece of 0.5 um and the two Metal3 pieces that meet
at a corner, on ``M2Fil.a1`` (1 marker) and ``M3Fil.a1`` (2), in both runs.

Sign-off
--------

The record run, ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8`` in
a clean clone of commit 6496075 with an empty build folder, ended with::

   PASS  lvs          12 of 12 items passed, 3142 s
   PASS  routing      6 of 6 items passed, 3537 s
   PASS  rtl          7 of 7 items passed, 3721 s
   OPEN  drc          3 of 10 items passed, 4694 s
   SIGNOFF OPEN balvi_vtx (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``drc`` is open only on the seven density items that ``signoff/pending``
lists with ``tool:`` reasons, with the same windows as in release 1.5
(eight each for Activ and Metal1 to Metal3, seven for Metal4 and Metal5,
and the global TopMetal2 density). It ran the kit's main deck alone and
noted that the extra rules were not run. The 15 figures that the run wrote
to ``runs/signoff.csv`` equal release 1.5's, every one: setup +0.415 ns,
hold +0.055 ns, 327.1 mW on the stream, 154,571 synthesized cells, 8.04 m of
wire. The record build's ``1_synth.v``, ``6_final.def``, ``6_final.v`` and
``7_fill_shapes.txt`` match the working tree's by MD5, and so does the
``6_final.def`` of the CI run on a clean clone of commit 6496075. The two
``7_fill.gds`` files have the same length and differ only in the date
stamps of their library and cell headers (one ``BGNLIB`` and 393 ``BGNSTR``
records).

In the project checks of the same run the fill stage's two bad settings
copies failed as they must, ``make fill-drc`` passed (no marker inside the
29 windows, 303 s, all 18,144 markers of the margins within 1 um of a cut's
edge; no marker on 842,282 fill shapes, 36 s), and ``make fill-drc-fault``
found the planted faults in both runs. Every other project check passed as
in release 1.5: the trunk check (1,640 trunk nets, longest pin access
0.91 um, least spacing 0.420 um to 480,148 fill shapes) with its bad copies,
the floorplan check with its bad layouts, the metal-only stage's refusal and
antenna mend, the clock, SRAM, scan and reset checks, the lockstep
comparison with release 1.2 (3 of 3, planted fault caught) and the
equivalence of the RTL, the synthesized and the final netlist. The slack
comparison read the flow within 56.9 ps of sign-off's setup and 0.4 ps of
its hold on the worst 100 endpoints. The whole run took from 08:29 to 10:57
on the day, the first 27 minutes beside the CI run below.

CI
--

``.ci/run`` on a clean clone of commit 6496075 with an empty HOME passed in
1,498 s, beside the record run's layout, so its time is not that of CI alone.

Not run or not checked
----------------------

* The kit's maximal deck was not run on the whole block with every layer,
  only on the fill alone and on the 29 cuts. A rule of that deck that the
  drawn shapes break elsewhere would not be seen.
* ``signoff run --release`` was not run on this layout. It fails on the
  density items, as in release 1.4.
* ``make metal-trial``, ``make metal-trial-checks``, ``make fill-timing``,
  the chip-top trial, the two margin analyses and the low-resistance nets
  were not run on the release 1.6 layout. Those that read the fill (the
  trial's fill comparison and the timing with the fill grounded) rest on
  the fill of release 1.4 or 1.5.
