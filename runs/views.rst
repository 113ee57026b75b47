Views
=====

This record covers the views of release 1.0. Those of release 1.2, with the
shift models compared too, are in run record Release 1.2, section Views and
the chip-top trial.

The hand-off views of release 1.0 were built in the clean checkout of the
closure run (commit 33deac7, run record Closure), after its sign-off and
release runs, by ``make views VIEW_THREADS=4`` (5 minutes 48 seconds). Both
of its checks passed: the model check at each corner (largest difference
8.3, 15.2 and 8.9 ps at fast, slow and typical) and the trunk report
(1,068 trunk nets, 0 failing).

The figures below come from an earlier run of the same target on a build of
commit 9bd0054, which has the closure layout but for the ECO's 12 hold delay
cells::

   make views BUILD_DIR=build/trial3 VIEW_THREADS=4

That build's ``6_final.def`` (md5 ``74eabfb6``) equals that of the first
closure sign-off. Both runs gave the same insertion delays at every corner,
the same largest model differences and the same abstract, so the figures
hold for the release. The earlier run took 7 minutes 21 seconds: about 3.5
minutes for the extraction, 25 to 50 s for each of the six model sessions,
and the rest for the constraints, the abstract, the model check and the
trunk report.

==========================================  =======================================================
Step                                        Result
==========================================  =======================================================
Extraction of the final DEF                 205,460 nets, 1,124.1 pF at nominal, written with
                                            1.12, 1.00 and 0.88 of the nominal capacitance and
                                            nominal resistance
Constraints, func and shift                 ``balvi_vtx_func.sdc``, ``balvi_vtx_shift.sdc``
Timing models, 2 modes x 3 corners          six models, 133 outputs each with an early and a
                                            late arc
Abstract                                    368 pins equal to the layout, L obstructed on Metal1
                                            to TopMetal1, TopMetal2 and the notch free
Model check, func, 3 corners                pass, 297 ports each
Trunk report of the final layout            pass, 1,068 trunk nets
==========================================  =======================================================

Extraction
----------

The open extractor writes the corners from one nominal extraction of the
final DEF with the platform's rules. ``adjust_rc`` scales the capacitance,
coupling included, and leaves the resistance alone. A one-off comparison of
the three SPEF files, net by net, found the slow capacitance exactly 1.120
and the fast 0.880 times the nominal on each of the 204,921 nets of 0.1 fF or
more, and every net's resistance equal in all three. The views' SPEF has 24
nets fewer than the flow's, namely the inputs that the block does not read,
which carry no wire.

The two extractions of the same layout differ, as on the first full pass:

====================================  ==================  ==================
Figure                                Flow (finish)       Views (nominal)
====================================  ==================  ==================
Total capacitance                     1,180.6 pF          1,124.1 pF
Sum of resistances                    6.14 Mohm           31.33 Mohm
``clknet_6_70__f_clk`` resistance     529 ohm             1,817 ohm
====================================  ==================  ==================

The earlier record put the difference down to the via resistance (20 ohm a
cut in the technology LEF, 2 ohm in the flow). The trunk nets show that the
wires differ too. ``clknet_6_70__f_clk`` is 377 um of Metal4 and 1,601 um of
Metal5 at 0.40 um, which is about 510 ohm at the LEF's 0.103 ohm per square.
The flow's figure matches that, and the views' figure is 3.4 times as large.
The four trunk nets on the path to the latest register (below) are 3.1 to
3.6 times the flow's.

Clock insertion
---------------

Each model session reports the late arrival at every register and
macro clock pin, derated, from an ideal edge at the pin and without the input
driver. A one-off session with the same set-up listed the sinks in order, and
the registers alone are in the last column.

==========  ====================================  ===========================  ==================
Corner      ``clk`` (25,614 pins)                 ``hclk`` (237 pins)          ``clk`` registers
==========  ====================================  ===========================  ==================
slow        1.647 to 2.682, mean 2.147            0.492 to 0.524, mean 0.505   1.973 to 2.682
typ         0.979 to 1.806, mean 1.300            0.300 to 0.325, mean 0.311   1.184 to 1.806
fast        0.641 to 1.332, mean 0.878            0.208 to 0.228, mean 0.217   0.774 to 1.332
==========  ====================================  ===========================  ==================

Times are in ns. At slow and typ the 16 macro clock pins are the 16 earliest
``clk`` sinks, and at fast the 14 earliest sinks are macro pins, because the
clock tree stage now clocks each macro ahead of its read registers.

The closure run's clock report gives the registers 1.978 to 2.312 ns at slow
(skew 0.334 ns) on the flow's SPEF with the input driver. On the views' SPEF
the registers spread over 0.709 ns. The two latest,
``g_lane[3].u_lane.u_y_py_product.high_product[7]`` and ``[9]``, arrive at
2.682 ns against 2.205 ns on the flow's SPEF, both without the driver. The
difference lies in the wires of the four trunk nets above their leaf buffer:

==========================  =====================  =====================
Wire delay to (ns, slow)    Flow's SPEF            Views' SPEF
==========================  =====================  =====================
``clkbuf_3_9_0_clk/A``      0.069                  0.195
``clkbuf_4_16_0_clk/A``     0.049                  0.146
``clkbuf_6_70__f_clk/A``    0.071                  0.215
``clkbuf_leaf_28_clk/A``    0.064                  0.200
==========================  =====================  =====================

Model check
-----------

``scripts/views_compare.tcl`` reads a func model into a top of its own with
the block as its one instance, times it with propagated clocks, a zero delay
on every port from its clock's edge, no uncertainty and the block's output
loads, and compares each port with the figures that the model's own session
wrote from the block, with the same SPEF. Inputs give setup and hold, outputs
the late and early clock to output. A figure may differ by 25 ps
(``COMPARE_TOLERANCE``), and may be optimistic by 5 ps at most
(``COMPARE_OPTIMISM``). The 24 inputs that the block does not read must have
no arc in the model either.

Lines of the slow report (ns)::

   [compare] trk_valid          clk    setup                 0.9556    0.9556   -0.0000
   [compare] trk_valid          clk    hold                  1.2135    1.2135   +0.0000
   [compare] trk_ready          clk    clock-to-out max      3.4292    3.4437   +0.0145
   [compare] cand_data[2]       clk    clock-to-out max      3.4899    3.5045   +0.0146
   [compare] ahb_hreadyout      hclk   clock-to-out min      1.6208    1.6056   -0.0152
   [compare] hresetn            hclk   setup                 2.3478    2.3478   -0.0000
   [compare] 297 ports, largest difference 0.0152 ns
   [compare] PASS

=======  ==============  ==============  ================  =================  ==========  ======
Corner   Setup (ps)      Hold (ps)       Late output (ps)  Early output (ps)  Largest     Result
=======  ==============  ==============  ================  =================  ==========  ======
slow     -0.1 to +1.6    -0.1 to +0.1    +4.7 to +14.6     -15.2 to +0.1      15.2 ps     pass
typ      -0.1 to +1.8    0.0 to +0.1     +0.3 to +2.7      -8.9 to 0.0        8.9 ps      pass
fast     -0.1 to +2.0    -0.1 to +0.1    +0.2 to +1.9      -8.3 to +0.1       8.3 ps      pass
=======  ==============  ==============  ================  =================  ==========  ======

The table holds 172 timed inputs and 101 outputs at each corner. The slow
late outputs are pessimistic by the net share of their paths, because nets
are derated by 1.05 and the arcs by 1.113. On the first full pass they were
up to 21.7 ps over.

Trunk report
------------

The trunk report of the final layout, on the flow's SPEF, ends::

   [trunk] longest pin access 0.91 um, least spacing 0.420 um, worst trunk slew 0.305 ns
   [trunk] 1068 trunk nets, 0 failing (rule 0, layers 0, pin access 0, spacing 0, slew 0)
   [trunk] PASS

On the first full pass the same check failed 52 of 1,050 trunk nets, whose
pin access reached 0.97 to 2.40 um. The closure layout has the ECO stage's
moves of trunk cells (run record Closure).

Abstract and pins
-----------------

``scripts/abstract_lef.py`` printed::

   [abstract] 368 pins in the tool's abstract, 368 in the layout
   [abstract] every pin has the layout's layer and shapes, none in the notch
   [abstract] obstruction of 2 rectangles, 5.597 mm2, on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   [abstract] left free: TopMetal2 over the whole block, every layer in the notch

A one-off check of ``balvi_vtx.lef`` read back every pin shape and
obstruction. All 368 pins lie inside the 3345.60 x 2230.40 um box and
outside the notch. ``clk`` is ``RECT 1087.05 0 1087.35 0.6`` on Metal2. The
obstructions are the L's two rectangles on Metal1 to Metal5 and TopMetal1,
none of them over the notch, and TopMetal2 has none. The same check failed
on a copy with ``clk`` moved 0.3 um down (``outside the box: clk``). The GDS
was not queried again.

The pin table of the integration notes was written from
``build/trial3/6_final.def`` by ``scripts/pin_table.py`` (366 signal pins,
29 rows).

Earlier runs
------------

The earlier views were built on the first full pass (commit 8d25efc) and
scaled resistance and capacitance together, by 1.11 and 0.89. Their first
models failed every output, because the layout tool wrote the
clock-to-output arcs without the derates. The views script has scaled those
arcs by the cell derates since then. The model check was seen to fail on bad
models made from the slow one:

==================================================  =========================================
Input                                               Result
==================================================  =========================================
``trk_valid`` setup table raised by 50 ps           ``setup ... +0.0503 over``, exit 1
``trk_valid`` setup table lowered by 10 ps          ``setup ... -0.0097 optimistic``, exit 1
Model before the output derating                    202 figures over, exit 1
==================================================  =========================================

``scripts/abstract_lef.py`` failed on a copy of the tool's abstract with
``ahb_haddr[0]`` moved by 2 um and on one with it moved into the notch, and
``scripts/pin_table.py`` failed on a DEF with ``ahb_haddr[0]`` 5 um inside
the edge. A second open-tool model (the open timer's ``write_timing_model``)
differed by up to 2.7 ns on every port and was not used.

Not checked and open
--------------------

* The views' extraction gives the wide trunk wires about 3.4 times the
  resistance that the flow's extraction and the LEF's sheet resistance give.
  The ``clk`` insertion and its spread in the views and the models are
  therefore larger than the flow's. It was not checked which of the two
  agrees with sign-off's extraction.
* The shift models are written but not compared, and neither mode's
  constraints were read back at a top.
* The IR drop figure of the integration notes is still that of the first full
  pass.
