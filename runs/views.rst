Hand-off views
==============

The views were built with ``make views`` from the final layout of the first
full pass (commit 8d25efc, ``6_final.def`` md5 ``7d5cdc73``), with the
project files of commit f702461, the views scripts of this record and the
trunk check as it stood in the working tree. The layout tool ran on four
threads. The whole target took 5 minutes 23 seconds: 2.5 minutes for the
extraction, about 30 s for each of the six model sessions, and the rest for
the constraints, the abstract, the model check and the trunk report. It ended
with exit 2, on the trunk report alone.

==========================================  =======================================================
Step                                        Result
==========================================  =======================================================
Extraction of the final DEF                 204,314 nets, 1.13 nF at nominal, written at 1.11,
                                            1.00 and 0.89 of nominal R and C
Constraints, func and shift                 ``balvi_vtx_func.sdc``, ``balvi_vtx_shift.sdc``
Timing models, 2 modes x 3 corners          six models, 133 outputs each with an early and a
                                            late arc
Abstract                                    368 pins equal to the layout, L obstructed on Metal1
                                            to TopMetal1, TopMetal2 and the notch free
Model check, func, 3 corners                pass, 297 ports each
Trunk report of the released layout         fail, 52 of 1,050 trunk nets (see below)
==========================================  =======================================================

Extraction
----------

The layout tool has no ``adjust_rc``, so the corners are extracted by the
open extractor from the final DEF with the platform's rules, once at nominal,
and scaled for each corner with ``adjust_rc``. The SPEF scaled to 1.11 was
checked net by net against the nominal one, and every net's capacitance and
resistance is 1.110 times its nominal value.

The open extractor takes the via resistance from the technology LEF (20 ohm
a cut on Via1 to Via4), where the flow's own extraction takes the 2 ohm of
the platform's ``setRC.tcl``. Sign-off also takes the kit's resistances. The
two nominal extractions of the same layout therefore differ:

==============================  ==================  ==================
Figure                          Flow (finish)       Views (nominal)
==============================  ==================  ==================
Total capacitance               1,181.8 pF          1,126.2 pF
Sum of resistances              6.06 Mohm           30.83 Mohm
``ahb_haddr[0]`` to its buffer  10.0 ohm            28.2 ohm
==============================  ==================  ==================

Clock insertion
---------------

Each model session reports the late arrival at every register and macro
clock pin, derated, from an ideal edge at the pin and without the input
driver:

==========  ===========================  ===========================
Corner      ``clk`` (25,614 pins)        ``hclk`` (237 pins)
==========  ===========================  ===========================
slow        1.800 to 2.361, mean 1.966   0.584 to 0.635, mean 0.618
typ         1.086 to 1.476, mean 1.198   0.362 to 0.408, mean 0.392
fast        0.719 to 1.010, mean 0.804   0.248 to 0.287, mean 0.273
==========  ===========================  ===========================

Times are in ns. The clock report of the first full pass gave ``clk`` 1.771
to 2.248 ns at slow, on the flow's SPEF and with the input driver.

Model check
-----------

``scripts/views_compare.tcl`` reads a func model into a top of its own with
the block as its one instance, times it with propagated clocks, a zero delay
on every port from its clock's edge, no uncertainty and the block's output
loads, and compares each port with the figures that the model's own session
wrote from the block, with the same SPEF and the same changes to the
constraints. Inputs give setup and hold, outputs the late and early clock to
output. A figure may differ by 25 ps, and may be optimistic by 5 ps at most.
Inputs that the block does not read must have no arc in the model either.

The first models failed every output. The clock-to-output arcs came out
exactly as the block's timing without derates: at typ, 2.1081 / 2.0083 =
1.050 late and 1.6921 / 1.7810 = 0.950 early. The port checks carried the
derates. The views script now scales each output's early arc by the early
cell derate and its late arc by the late one.

=======================  ========  =================  =================  =================
``trk_ready``, slow      Block     Model as written   Model derated      Difference
=======================  ========  =================  =================  =================
Clock to output, late    3.5850    3.2377             3.6036             +0.0186
Clock to output, early   2.7269    2.8703             2.7268             -0.0001
=======================  ========  =================  =================  =================

Lines of the slow report (ns)::

   [compare] trk_valid          clk    setup                 0.8411    0.8414   +0.0003
   [compare] trk_valid          clk    hold                  1.1163    1.1163   +0.0000
   [compare] trk_ready          clk    clock-to-out max      3.5850    3.6036   +0.0186
   [compare] cand_ready         clk    setup                 0.6288    0.6288   +0.0000
   [compare] cand_valid         clk    clock-to-out max      3.2458    3.2619   +0.0161
   [compare] cand_valid         clk    clock-to-out min      2.6802    2.6802   +0.0000
   [compare] ahb_hsel           hclk   setup                 2.0936    2.0937   +0.0001
   [compare] ahb_hreadyout      hclk   clock-to-out min      1.6232    1.6053   -0.0179
   [compare] ahb_hrdata[0]      hclk   clock-to-out max      3.6421    3.6542   +0.0121
   [compare] hresetn            hclk   setup                 2.2046    2.2046   -0.0000
   [compare] hresetn            hclk   hold                 -0.0719   -0.0719   -0.0000
   [compare] 297 ports, largest difference 0.0217 ns
   [compare] PASS

=======  ==============  ==============  ================  =================  ======
Corner   Setup (ps)      Hold (ps)       Late output (ps)  Early output (ps)  Result
=======  ==============  ==============  ================  =================  ======
slow     0.0 to +0.8     -0.1 to +0.1    +8.1 to +21.7     -17.9 to +0.1      pass
typ      -0.1 to +1.8    -0.1 to +0.1    +0.2 to +3.2      -11.0 to +0.1      pass
fast     -0.1 to +1.8    -0.1 to +0.1    +0.3 to +0.9      -8.3 to +0.1       pass
=======  ==============  ==============  ================  =================  ======

The slow late outputs are pessimistic by the net share of their paths,
because nets are derated by 1.05 and the arcs by 1.113. The early outputs of
``hclk`` are 8 to 18 ps early, which is also pessimistic.

The check was seen to fail on bad models made from the slow one:

==================================================  =========================================
Input                                               Result
==================================================  =========================================
``trk_valid`` setup table raised by 50 ps           ``setup ... +0.0503 over``, exit 1
``trk_valid`` setup table lowered by 10 ps          ``setup ... -0.0097 optimistic``, exit 1
Model before the output derating                    202 figures over, exit 1
==================================================  =========================================

A second open-tool model (the open timer's ``write_timing_model`` on the
same DEF and SPEF) was also compared. It differed on every port, by up to
2.7 ns, and was not used.

Abstract and pins
-----------------

The layout tool's abstract blocks every layer over the whole box, TopMetal2
too, because the notch's routing blockage is a shape on every layer.
``scripts/abstract_lef.py`` keeps its pins and antenna data, checks each pin
against the DEF (layer and rectangle, supply pins on TopMetal1 only, no shape
in the notch), and writes the L's two rectangles as obstructions on Metal1 to
Metal5 and TopMetal1. It failed, with exit 1, on a copy of the tool's
abstract with ``ahb_haddr[0]`` moved by 2 um, and on one with it moved into
the notch. ``scripts/pin_table.py`` failed on a DEF with ``ahb_haddr[0]``
5 um inside the edge.

A one-off KLayout query of the GDS found a single shape over the notch, the
block's boundary on layer 189/4, which covers the whole box.

Not checked and open
--------------------

* The trunk report of the released layout fails with the working tree's
  trunk check, on 52 trunk nets whose pin access reaches 0.97 to 2.40 um
  past the pin. The first full pass passed the earlier version of the check.
  The failing report is in the views as it is.
* The shift models are written but not compared, and neither mode's
  constraints were read back at a top.
* ``clk``'s pin is 0.30 x 0.60 um centred on the die edge, so 0.3 um of it
  lies below the box, in the abstract and in the GDS.
* The views are of the first full pass. The layout of later commits (ECO
  stage, overflow fix) needs ``make views`` again.
