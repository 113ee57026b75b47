Chip-top trial
==============

This record covers the trial on the abstract of release 1.0, which
stopped at global routing. The trial now routes the top in detail and times
it through the views; its run on release 1.2 is in run record Release 1.2,
section Views and the chip-top trial.

The trial reads the block's abstract into a small chip top with the layout
tool (``scripts/chip_top_trial.tcl``), to see how the chip's tools treat the
notch. It ran on the abstract of the views run on the closure layout of
commit 9bd0054 (run record Views) as::

   make chip-top-trial BUILD_DIR=build/trial3 VIEW_THREADS=4

It took under a second and ended with ``[trial] PASS``. The release's
abstract, from the closure run's checkout (commit 33deac7), is the same file,
and ``make chip-top-trial`` there also ended with ``[trial] PASS``. The first trial ran
on the abstract of the first full pass (commit 8d25efc), and its outcomes are
kept below where they differ.

Set-up
------

=========================  ====================================================
Item                       Value
=========================  ====================================================
Die                        3545.60 x 2430.40 um, the block with 100 um all round
Block                      ``u_block`` at (100, 100), R0, fixed
Link receiver stand-in     ``u_link``, 1632.80 x 1075.20 um, the notch less
                           20 um on each side, at (1792.80, 1235.20), fixed,
                           obstructed on Metal1 to Metal5
Nets                       9: ``trk_valid`` and ``cand_valid`` to the block's
                           pins, four from the stand-in's west and south pins
                           to top pins on the north and east edges, two
                           west-to-east and one north-to-south across the block
Routing layers             Metal2 to TopMetal2
=========================  ====================================================

The notch is found in the abstract as the northeast corner that no Metal1
obstruction covers. It measured 1672.80 x 1115.20 um, as in the
specification.

Placement
---------

``check_placement`` reports the stand-in as an overlap, because it compares
the macros' boxes and the block's box covers the notch::

   [WARNING DPL-9520] Macro and fixed cell overlap check failed (1).
    u_link overlaps u_block
   [ERROR DPL-0033] detailed placement checks failed during check placement.

That is the only fault it reports. The script then compares the stand-in
with each of the block's obstructions, on every layer, and finds no overlap.
The chip must therefore judge a macro in the notch against the obstructions,
and expect, or waive, the overlap of the boxes.

Routing
-------

Global routing ended without overflow, with 14,671 um of wire and 30 vias
(14,664 um and 28 vias on the earlier abstract).

==============  ========================  ============================  ======================
Net             Layers over the block     Layers in the notch           Extent (um)
==============  ========================  ============================  ======================
cand_valid      none                      none                          1203 to 1210, 0 to 101
cross_north0    none                      none                          88 to 939, 0 to 2430
cross_west0     TopMetal2                 none                          0 to 3546, 655 to 662
cross_west1     TopMetal2                 none                          0 to 3546, 693 to 699
link_east0      none                      Metal2 to Metal5              2608 to 3546, 1222 to 1241
link_east1      none                      Metal2, Metal3                2627 to 3546, 1222 to 1241
link_north0     none                      Metal2, Metal3                1777 to 1796, 1770 to 2430
link_north1     none                      Metal2, Metal3                1783 to 1796, 1789 to 2430
trk_valid       none                      none                          0 to 101, 750 to 756
==============  ========================  ============================  ======================

"Over the block" counts guides more than 20 um inside the L, so that the
ends at the block's own pins do not count. Only ``trk_valid`` and
``cand_valid`` moved, with their pins (from y 548 to 554 and x 1292 to 1298
on the earlier abstract). The stand-in's nets ran through the 20 um channels
between it and the block on Metal2 to Metal5, and the west-to-east nets
crossed the block on TopMetal2. No net ran over the L on any lower layer.

The north-to-south net did not cross. TopMetal2 is a horizontal layer and
TopMetal1 is obstructed, so the router took it round the block's west side,
about 1,700 um longer. The chip can cross the block north to south only
through the notch or round the block.

The first run on the closure abstract drew a router warning for each of the
top's twelve own pins::

   [WARNING GRT-0036] Pin cand_valid is outside die area.

The script centred them on the die edge, so half of each lay outside. It now
places each centre 0.36 um in from its edge, and the rerun gave the same
routes, wire length and vias without the warnings. The warning did not
concern the block's pins.

Faults seen
-----------

The script fails, with exit 1, on these inputs. Both were run on the earlier
abstract and again on the closure one (after the pin fix), with the same
messages. The stand-in was moved by ``TRIAL_LINK_SHIFT=-60``.

============================================  ==================================================
Input                                         Result
============================================  ==================================================
Stand-in moved 60 um west                     ``stand-in overlaps the block's Metal3 obstruction
                                              by 43008.0 um2`` on each of six layers, and
                                              ``stand-in reaches outside the notch``
The layout tool's own abstract                ``the abstract leaves no notch for the link
                                              receiver``, since it blocks every layer over the
                                              whole box
============================================  ==================================================

Not tried
---------

Detailed routing, a supply grid joining the TopMetal1 straps from
TopMetal2, and DRC of a merged chip GDS were not run. The stand-in has no
grid and no GDS.
