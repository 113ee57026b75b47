Layout checks
=============

Balvi-VTX has two clock trees. ``clk`` (6.652 ns) reaches 25,598 registers and
the 16 clock pins of the 12 SRAM macros, and ``hclk`` (24.95 ns) reaches the
237 registers of the AHB-Lite fabric. The clock tree stage puts every clock
net above the leaf buffers on the routing rule ``clock_trunk``, and the read
data of every macro goes straight into a register at its pins. Three check
scripts measure these trees and paths on any stage database, and a fourth
script draws the layout.

Running the checks
------------------

The Makefile includes the targets from ``checks.mk``.

Each target reads the latest stage database in ``build/balvi_vtx`` and writes
its report into ``build/balvi_vtx/reports``, named after the stage (for
example ``4_cts.clock.rpt``), with the tool log beside it. Only the progress
lines are shown on the terminal, and the target fails when the check fails.

.. code-block:: sh

   make clock-report
   make trunk-report CHECK_DB=build/balvi_vtx/5_route.odb
   make sram-paths CHECK_DB=build/mine/4_cts.odb CHECK_REPORTS=build/mine/reports
   make picture

=====================  ===============================  =============================================
Variable               Default                          Meaning
=====================  ===============================  =============================================
``CHECK_DB``           latest of 3_place to 6_final     database to check
``CHECK_REPORTS``      ``$(BUILD_DIR)/reports``         folder for the report and the log
``CHECK_THREADS``      4                                threads of the layout tool for the checks
``CHECK_PICTURE_DEF``  the DEF beside ``CHECK_DB``      layout to draw
``CHECK_PICTURE``      ``$(BUILD_DIR)/balvi_vtx.png``   picture to write
=====================  ===============================  =============================================

The stage is read from the leading number of the file name, so a copy of a
database must keep its name (``4_cts.odb``) in a folder of its own. The
constraints always come from ``$(BUILD_DIR)/1_synth.sdc``.

All three checks time the design at the slow corner alone, with the SDC's
slow derates (``SIGNOFF_CORNER`` is ``slow``). From ``4_cts`` on, the clocks
are propagated, and the port budgets follow the tree as in the flow. The
parasitics are chosen by stage:

==========================  ==========================================
Stage                       Parasitics
==========================  ==========================================
SPEF beside the database    read (``6_final.spef``)
5_route, 6_final            extracted with the platform's rules
3_place, 4_cts              ``estimate_parasitics -placement``
==========================  ==========================================

You can force another choice with ``CHECK_PARASITICS`` set to ``spef``,
``extract``, ``placement`` or ``global_routing`` in the environment. Note
that extraction keeps no parasitics when the layout has a fault, such as an
unrouted net or two nets that touch, and the check then stops.

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` walks each clock from its port through buffers,
inverters and clock gates, and collects every register clock pin and every
macro clock pin on the way. For each of these sinks it takes the late rising
arrival of its own clock. The insertion delay is that arrival (no source
latency is set). Both ends of the skew then carry the late derate, so the
skew holds no early-late derate difference, unlike ``report_clock_latency``.

The skew is the latest less the earliest arrival among the registers of a
clock. The macros are left out of it because the clock tree stage moves each
macro's clock ahead of its read registers on purpose: the read data leaves a
macro some 5.9 ns after its clock at the slow corner, and the specification
lets useful skew advance the macro clock. Each macro read clock must instead
arrive no later than the earliest register behind its read data.

=========================================================  ==============
Item                                                       Limit
=========================================================  ==============
``clk`` insertion delay, every sink                        3.0 ns at most
Skew among the registers of each clock                     0.6 ns at most
Lead of each macro read clock over its read registers      0 ns at least
Sinks without an arrival of their clock                    none
Register or macro clock pins reached from no clock port    none
=========================================================  ==============

``CLOCK_INSERTION_MAX`` and ``CLOCK_SKEW_MAX`` change the first two limits.
``hclk`` has no insertion limit and is only reported. The macros' BIST clock
pins are held by tie cells, so they are listed and not counted.

The report gives the minimum, maximum and mean insertion and the skew of each
clock, the five earliest and latest sinks, the arrival at every macro clock
pin, and each macro read clock beside its earliest read register. Falling
edges, early arrivals (hold skew), clock reconvergence pessimism and the fast
corner are not checked. A constant set by case analysis on a sink pin itself
leaves the arrival at that pin, so the pin still counts as clocked.

The check fails on a layout whose event-buffer read clocks arrive after their
read registers (a trial of the closure run, before the macro clocks were
moved: ``u_evbuf.g_macro[0]`` 0.097 ns and ``u_evbuf.g_macro[1]`` 0.033 ns
late), and on the closure layout with ``CLOCK_SKEW_MAX=0.3`` (skew 0.334 ns).

Clock trunk
-----------

``scripts/trunk_report.tcl`` walks the clocks in the same way and calls a net a
trunk net when none of its loads is a register or macro clock pin. This
takes in the nets that feed clock gates and the upper nets of the trees
behind them. On a routed stage it lists every trunk net with its level,
driver, rule, the length and width of its wire on each layer, its longest
pin-access piece, its least spacing and the worst slew at its pins, and the
net fails if it breaks any of the limits below.

=====================================================  =======================================
Item                                                   Limit
=====================================================  =======================================
Rule ``clock_trunk`` in the database                   Metal4 and Metal5 at 0.40 um width and
                                                       0.42 um spacing
Rule of every trunk net                                ``clock_trunk``
Routed trunk wire (5_route, 6_final)                   Metal4 and Metal5 at the rule's width,
                                                       no wire above Metal5
Pin-access piece, reach past its pin                   0.96 um at most
Spacing of the rule's wire to any other shape on its   0.42 um at least
layer
Slew at every pin of every clock net, leaves too       0.5 ns at most
=====================================================  =======================================

A pin-access piece is any wire of a trunk net on Metal1 to Metal3, or any wire
on Metal4 or Metal5 narrower than the rule. Its reach is the Manhattan
distance from the box of the nearest pin of the net to the far end of the
piece's centre line. Vias, the router's patches and segments no longer than
they are wide (the landings of vias) are not counted. ``TRUNK_WIDTH``,
``TRUNK_SPACING``, ``TRUNK_ACCESS_MAX`` and ``CLOCK_SLEW_MAX`` change the
limits. The rule itself is made by the kit grade
(``build/kit/clock_trunk_ndr.tcl``).

Pin-access allowance
~~~~~~~~~~~~~~~~~~~~

The allowance follows from the cells on the trunk and the tracks above them.
The trunk nets connect the pins A and X of ``sg13g2_buf_2``, ``_4``, ``_8``
and ``_16`` and the pins CLK and GCLK of ``sg13g2_slgcp_1``, and every one of
these pins is on Metal1.

* Metal2 and Metal4 have their tracks at the same 0.48 um pitch and offset,
  and Metal1, Metal3 and Metal5 at 0.42 um. The cells are whole sites wide
  (0.48 um) and the rows are nine Metal1 pitches high (3.78 um), so each of
  these pins holds a point where a vertical and a horizontal track cross, in
  every orientation.
* At that point Via1, Via2 and Via3 stack straight up to a Metal4 track, and
  Via4 to Metal5. With the track above the pin free, the way into the pin
  needs no wire on Metal1 to Metal3 beyond the vias' landings.
* The track above the pin can carry the trunk wire of another net. A landing
  at the default width (0.20 um) beside a rule wire (0.40 um) must keep the
  rule's 0.42 um, so its centre lies at least 0.10 + 0.42 + 0.20 = 0.72 um
  from the other wire's centre. The next track that far away is the second
  one, 2 x 0.48 = 0.96 um off on the vertical layers or 2 x 0.42 = 0.84 um
  on the horizontal ones. The jog to it runs on Metal1, Metal2 or Metal3.
* The router narrows the rule wire to the default width over the pin, so
  that it ends no wider than the pin's own shape. This taper lies over the
  pin, and it reaches past the pin only as far as the landing has moved.

A pin-access piece may therefore reach 0.96 um past its pin. The router's
patches for minimum area are left out because their size follows from the
layer's minimum area, not from the way into the pin. The allowance of 2.5 um
used before this change came from the longest pieces that one layout had,
and it is withdrawn.

Spacing
~~~~~~~

The spacing is measured from every segment of rule width on Metal4 and
Metal5 to every other shape on the same layer: the wires, patches and vias
of all other nets, the supply wires and vias, the pins and obstructions of
cells and macros, the ports and the block's obstructions. The distance is
the Euclidean gap between the two boxes. The trunk wire is filed in bins of
20 um, and each shape of the layout is compared only with the trunk wire in
its own bins, so a routed 6_final of 160,000 cells takes about 3 s for
this part. Nothing is searched beyond 1.0 um, and a net with nothing nearer
is shown as ``>1.00``. The tapered pieces over the pins are pin-access
pieces and are not held to the rule's spacing.

On the final layout of the first full pass (commit 8d25efc, run record Clock
trunk check) the check fails 52 of the 1,050 trunk nets, all on pin access,
with pieces on Metal1 to Metal3 that reach up to 2.40 um past their pins.
The ECO stage now moves the cell behind each such pin to a spot whose Metal4
landing is clear, and on the closure layout (commit 33deac7, run record
Closure) every one of the 1,068 trunk nets passes: longest pin-access piece
0.91 um, least spacing 0.420 um, worst trunk slew 0.305 ns.

Before routing, only the rule and the slew are checked. With no SPEF beside
the database, the check extracts the routed wires, writes them to
``STAGE.trunk.spef`` in the reports folder and reads them back. The layers of
the leaf nets and the clock slew at the typical corner, which sign-off
judges, are not checked.

Bad copies
~~~~~~~~~~

``make trunk-faults`` makes two bad copies of ``CHECK_DB`` with
``scripts/trunk_faults.tcl`` in ``$(BUILD_DIR)/trunk_faults`` and runs the
check on each. The target fails if the check passes a copy, or fails it
without the fault that the copy holds.

=========  ==================================================  =============
Copy       Fault                                               Must fail on
=========  ==================================================  =============
unruled    The rule is taken off ``clknet_3_1__f_hclk``, and   rule
           the net is routed again by an incremental global
           route and a detailed route
crowded    A Metal4 wire of a net of its own, 0.20 um wide     spacing
           and 2 um long, 0.30 um beside that net's first
           Metal4 segment longer than 10 um
=========  ==================================================  =============

``FAULT_NET`` and ``FAULT_GAP`` choose another net and gap. The crowded copy
is timed with the SPEF of ``CHECK_DB``, because the added wire may touch
another net and extraction then stops.

SRAM read paths
---------------

``scripts/sram_paths.tcl`` times every read path of the macros. For each
macro port whose read data pins have loads, it asks the timer for the worst
path from the macro's clock pin through each read data pin to every endpoint,
and reports its setup slack. It also gives the late clock arrival at the
macro and at the capturing register, their difference, and the read delay
from the clock pin to the register's data pin. At ``3_place`` the clocks are
ideal and both arrivals are 0.

==================================================================  ==================
Item                                                                Limit
==================================================================  ==================
Setup slack of every read path                                      0.0 ns or more
Registers behind a read pin, through buffers and inverters          every one timed
Read paths found                                                    at least one
==================================================================  ==================

``SRAM_SLACK_MIN`` changes the slack limit. Read data pins without loads are
counted per port in the summary, because synthesis removes the registers of
unused event-buffer bits. Hold into the macros, the write, address and enable paths,
and the fast corner are not checked.

The clock tree stage writes a shorter report of its own,
``4_cts.sram_clock.rpt``, with ``report_sram_clock`` from
``flow/lib/sram_clock.tcl``. It compares each macro port's clock arrival with
the earliest arrival among its read registers, follows the read data through
buffers and inverters that repair may add, and lists a port whose clock or
registers have no arrival. It only reports and never stops the flow.

Layout picture
--------------

``scripts/picture.tcl`` reads the stage's DEF with the technology, cell and
SRAM LEFs of ``flow/balvi_vtx/config.tcl`` in OpenROAD and draws it in the
viewer without a window, because display settings, highlights and labels
are only taken there. The cells are coloured by unit (the four lanes, the
event buffer, the preselection, the scheduler with broadcast and merge, and
the AHB-Lite slave with its registers), and clock, repair and other cells
stay grey. The macros are labelled (``lane 0 trig``, ``evbuf 2``), and a
legend with the cell count of each unit is written into the empty notch. The
power grid, every wire, the fill cells and the blockages are hidden.

The picture is written to ``build/balvi_vtx/balvi_vtx.png``, or to
``PICTURE_PNG`` when the script runs on its own, at 1.4 um a pixel. A DEF
can only be read against the technology LEF it was written with, so a DEF
from before a change of that LEF in ``config.tcl`` fails to load.

Results
-------

The figures below come from the final layout of the closure run (commit
33deac7, run record Closure), with the flow's own SPEF.

=================  ================================================================
Check              Result
=================  ================================================================
Clock              Passes. ``clk`` reaches 25,598 registers at 1.978 to 2.312 ns
                   (mean 2.146, skew 0.334 ns) and 16 macro clock pins, whose
                   read clocks lead their earliest read registers by 0.273 to
                   0.459 ns. ``hclk`` reaches 237 registers at 0.640 to
                   0.676 ns (skew 0.036 ns). The 16 BIST clock pins are tied
                   off.
Trunk              Passes. 1,068 ``clk`` and ``hclk`` trunk nets are on the rule
                   and routed on Metal4 and Metal5 at 0.40 um, longest
                   pin-access piece 0.91 um, least spacing 0.420 um, worst
                   clock slew 0.305 ns
SRAM read paths    Passes, 398 paths, worst slack +0.37 ns
=================  ================================================================

The clock check times the flow's own extraction. On the views' slow SPEF,
which is extracted as sign-off extracts, the same check gives the ``clk``
registers 1.973 to 2.682 ns, a skew of 0.709 ns, and fails the 0.6 ns limit
(run record Closure). Sign-off's extractor reads the wide trunk wires at
about three times the flow's resistance.

Earlier layouts failed the trunk check twice. The clock tree stage once
stopped its walk at the 26 clock gates and left 318 trunk nets without the
rule, and before the trunk nets were held to their layers in detailed routing
they carried pieces of Metal1 to Metal3 of up to 60 um.
