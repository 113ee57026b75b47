Layout checks
=============

Balvi-VTX has two clock trees. ``clk`` (6.652 ns) reaches 25,598 registers and
the 16 clock pins of the 12 SRAM macros, and ``hclk`` (24.95 ns) reaches the
237 registers of the AHB-Lite fabric. The clock tree stage puts every clock
net above the leaf buffers on the routing rule ``clock_trunk``, and the read
data of every macro goes straight into a register at its pins. Three check
scripts measure these trees and paths on any stage database, and the
floorplan check judges the final layout's floorplan, spare cells and scan
chains. Two more scripts compare the flow's timing and extraction with
sign-off's, three analyses time the block on other parasitics and another
Liberty, and a last one draws the layout.

The base layers also carry spare cells, so that a logic fix can later be
made in the metal layers alone. The stage that makes such a change checks
its own result, and the hand-off views are checked against the block and in
a small chip top.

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
   make slack-compare SIGNOFF_OUT=build/signoff/balvi_vtx
   make rc-correlation RC_NETS="clknet_0_clk clknet_0_hclk"
   make clock-report-lef
   make picture

=====================  ===============================  =============================================
Variable               Default                          Meaning
=====================  ===============================  =============================================
``CHECK_DB``           latest of 3_place to 6_final     database to check
``CHECK_REPORTS``      ``$(BUILD_DIR)/reports``         folder for the report and the log
``CHECK_THREADS``      4                                threads of the layout tool and the extractor
``CHECK_CORNERS``      ``slow typ fast``                corners of the clock check
``SIGNOFF_OUT``        ``build/signoff/balvi_vtx``      sign-off's output, for the slack comparison
``RC_NETS``            none                             nets for the extraction correlation
``RC_SPEFS``           none                             further SPEF files, each as ``LABEL=FILE``
``CHECK_PICTURE_DEF``  the DEF beside ``CHECK_DB``      layout to draw
``CHECK_PICTURE``      ``$(BUILD_DIR)/balvi_vtx.png``   picture to write
=====================  ===============================  =============================================

The stage is read from the leading number of the file name, so a copy of a
database must keep its name (``4_cts.odb``) in a folder of its own. The
constraints always come from ``$(BUILD_DIR)/1_synth.sdc``.

The clock check times each corner of ``CHECK_CORNERS`` in a session of its
own, with that corner's Liberty and the SDC's derates for it. The trunk and
SRAM checks time the slow corner alone. From ``4_cts`` on, the clocks are
propagated, and the port budgets follow the tree as in the flow. The
parasitics are chosen by stage:

==========================  ============================================================
Stage                       Parasitics
==========================  ============================================================
5_route, 5_eco, 6_final     sign-off's extraction, ``STAGE_slow.spef``,
                            ``STAGE_typ.spef`` and ``STAGE_fast.spef`` beside the database
3_place, 4_cts              ``estimate_parasitics -placement`` on the flow's wire estimates
==========================  ============================================================

``scripts/extract_rc.tcl`` extracts a routed DEF in OpenROAD's extractor
exactly as sign-off does, with the kit's rules at their one width for every
wire and the LEF's 20 ohm a cut. It writes the slow, typical and fast SPEF
from one nominal extraction, with the capacitance unit of the ``*C_UNIT``
line scaled by 1.12, 1.00 and 0.88, so the three files differ only in that
line, as sign-off's do. On the release 1.0 layout its output equals
sign-off's byte for byte except for the date line. The ECO stage extracts
its layout in this way and reads the files back for its repairs and checks,
and the finish stage, the views and these checks use the same files.
The layout tool's own extractor, which scales the rules' resistance by width
and counts 2 ohm a via, is no longer used.

The check targets make the three files from the DEF beside the database
(``STAGE.def``) when they are missing or older than it, and keep the
extractor's log in the reports folder (``STAGE.extract_rc.log``). A routed
stage with neither the files nor a DEF stops there. A check fails on a routed
stage without its SPEF, and on a SPEF that leaves a driver with loads
unannotated, because that net would be timed without wire. Note that
extraction stops on a layout with a fault, such as two nets that touch.

Before routing, the flow's wire estimates (``flow/balvi_vtx/wire_rc.tcl``)
stand in for the extraction. ``scripts/fit_wire_rc.py`` generated them from
the release 1.0 layout and sign-off's nominal extraction of it: 0.44 ohm/um
on Metal2 to Metal5 at any width (0.6875 ohm/um on Metal1), 20 ohm a cut, and
a capacitance per layer fitted to the extraction, scaled by 1.12 and 0.88 at
the slow and fast corners.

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

``make clock-report`` runs the script once for each corner, in a session of
its own, because a session holds one corner's Liberty. Each run writes
``STAGE.clock_CORNER.rpt`` and checks the limits below. A last run sums the
corner reports up in ``STAGE.clock.rpt``, and fails a corner whose report is
missing or cut short (no parasitics line, no ``clk`` or ``hclk`` row, or no
result line), or which fails without a reason.

=========================================================  ==============
Item                                                       Limit
=========================================================  ==============
``clk`` insertion delay, every sink, at every corner       3.0 ns at most
Skew among the registers of each clock, at every corner    0.6 ns at most
Lead of each macro read clock over its read registers      0 ns at least
Sinks without an arrival of their clock                    none
Register or macro clock pins reached from no clock port    none
=========================================================  ==============

``CLOCK_INSERTION_MAX`` and ``CLOCK_SKEW_MAX`` change the first two limits.
``hclk`` has no insertion limit and is only reported. The macros' BIST clock
pins are held by tie cells, so they are listed and not counted.

Each corner's report gives the minimum, maximum and mean arrival and the
skew over the registers of each clock, the insertion delay (its latest sink,
macros included), the five earliest and latest sinks, the arrival at every
macro clock pin, and each macro read clock beside its earliest read
register. Falling edges, early arrivals (hold skew) and clock reconvergence
pessimism are not checked. A constant set by case analysis on a sink pin
itself leaves the arrival at that pin, so the pin still counts as clocked.

The check fails on a layout whose event-buffer read clocks arrive after their
read registers (a trial of the closure run, before the macro clocks were
moved: ``u_evbuf.g_macro[0]`` 0.097 ns and ``u_evbuf.g_macro[1]`` 0.033 ns
late). On sign-off's parasitics it fails the release 1.0 layout (commit
33deac7) at slow, with 0.715 ns of skew among the ``clk`` registers, and at
typ with 0.624 ns, and passes it at fast with 0.557 ns (run record Release
1.1). The check of release 1.0 timed the flow's own extraction and had
passed that layout at 0.334 ns.

Clock trunk
-----------

``scripts/trunk_report.tcl`` walks the clocks in the same way and calls a net a
trunk net when it drives a buffer or a clock gate. The trunk therefore runs
from the clock port through the clock gates and their root buffers down to
the nets that feed the leaf buffers, and a net that drives only registers and
macro clock pins is a leaf net. Where the clock tree stage advances a macro
clock, it can leave macro clock pins on a net that also drives buffers, and
such a net is a trunk net too. On a routed stage the check lists every trunk
net with its level, driver, rule, the length and width of its wire on each
layer, its longest pin-access piece, its least spacing and the worst slew at
its pins, and the net fails if it breaks any of the limits below.

=====================================================  =======================================
Item                                                   Limit
=====================================================  =======================================
Rule ``clock_trunk`` in the database                   Metal4 and Metal5 at 0.40 um width and
                                                       0.42 um spacing
Rule of every trunk net                                ``clock_trunk``
Routed trunk wire (5_route, 5_eco, 6_final)            Metal4 and Metal5 at the rule's width,
                                                       no wire above Metal5
Pin-access piece, reach past its pin                   0.96 um at most
Spacing of the rule's wire to any other shape on its   0.42 um at least
layer
Slew at every pin of every clock net, leaves too       0.5 ns at most
Register and macro clock pins on the output net of a   none
clock gate
=====================================================  =======================================

A pin-access piece is any wire of a trunk net on Metal1 to Metal3, or any wire
on Metal4 or Metal5 narrower than the rule. Its reach is the Manhattan
distance from the box of the nearest pin of the net to the far end of the
piece's centre line. Vias, the router's patches and segments no longer than
they are wide (the landings of vias) are not counted. ``TRUNK_WIDTH``,
``TRUNK_SPACING``, ``TRUNK_ACCESS_MAX`` and ``CLOCK_SLEW_MAX`` change the
limits. The rule itself is made by the kit grade
(``build/kit/clock_trunk_ndr.tcl``).

Every clock gate must drive the root buffer of its bank, which fans the gated
clock out to the bank's leaf buffers (specification, section Gate timing). A
gate whose output net also carries register or macro clock pins fails the
check with a line such as ``clk: gate output NET drives 1 registers or macro
pins directly`` among the failures at the end of the report. This fault has
no count of its own in the summary line.

The release 1.2 layout was routed while any register or macro clock pin made
a net a leaf net. Its 11 ``clk`` nets that drive both buffers and macro clock
pins (16 pins in all) are therefore not on the rule. The check now counts
1,058 trunk nets on that layout and fails it on these 11, with pin-access
pieces of up to 307.04 um (``make trunk-report`` on the release 1.2 layout,
commit f971c61). The clock tree stage now puts such nets on the rule.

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

The fill lies in the GDS alone, so the check also reads the fill stage's list
of metal fill shapes (``7_fill_shapes.txt``, or ``TRUNK_FILL``) when it checks
the final layout, and measures the trunk wire's spacing to each fill shape
on Metal4 and Metal5 in the same way. A missing or unreadable list fails the
check, and so does a list with no fill on those layers. CI builds no fill and
runs the check with ``TRUNK_FILL`` empty, which the report states as ``fill:
none given``. On the release 1.4 layout 487,785 fill shapes were compared in
under a second, and the least spacing of any trunk net stayed 0.420 um, to a
macro pin (run record Release 1.4).

Before routing, only the rule and the slew are checked, the slew on the
flow's wire estimates. On a routed stage the slew is timed on
``STAGE_slow.spef``. The layers of the leaf nets and the clock slew at the
typical corner, which sign-off judges, are not checked.

Trunk access in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final layout of the first full pass (commit 8d25efc, run record Clock
trunk check) the check fails 52 of the 1,050 trunk nets, all on pin access,
with pieces on Metal1 to Metal3 that reach up to 2.40 um past their pins.
The ECO stage now moves the cell behind each such pin to a spot whose Metal4
landing is clear, and on the closure layout (commit 33deac7, run record
Closure) every one of the 1,068 trunk nets passed on the flow's own
extraction: longest pin-access piece 0.91 um, least spacing 0.420 um, worst
trunk slew 0.305 ns.

The stage also fences narrow jogs in the middle of a trunk run, where the
router stepped round the Metal5 pad of a supply via at less than the rule's
width. A pin-access piece that reaches more than 3.0 um past the nearest pin
of its net is taken for such a jog. It gets an obstruction of 3.0 x 6.0 um
on its layer, centred on the piece, while its net is routed again, and the
obstruction is removed after. The obstruction covers the tracks on both
sides of the jog, which lie 2.52 um apart on Metal5, so that the run cannot
step round its edge between the same two tracks.

A net that is routed again keeps the fences of its earlier rounds, because
without them the router brought its old jogs back. Jogs of one net on one
layer that lie within 12 um of each other (``trunk_fence_join``) share one
fence over all of them. That fence is stretched by 8 um
(``trunk_fence_step``) at each end, in the direction in which the jog slid,
for every further round in which the jog came back. Before the fences were
kept and joined, one trunk net of lane 1 kept a narrow Metal5 jog that slid
one track along in every round. The stage runs up to 12 rounds of moves,
fences and routing (``trunk_access_rounds`` in ``flow/balvi_vtx/config.tcl``).

The router keeps the rule's spacing from signal wire, but not always from
supply metal: in release 1.3 it put trunk wire of a gated tree 0.417 um from
the Metal5 pad of a supply via. Each round therefore also measures every
rule-width trunk piece on Metal4 and Metal5 against the supply wires and vias
on its layer, and a piece nearer than 0.42 um, to the trunk check's own
tolerance of 0.1 nm, is fenced like a jog while its net is routed again.

In the release 1.1 run the first round of trunk access fenced 7 jogs and
moved 53 cells, and the second found every trunk pin within 0.94 um (run
record Release 1.1). On the release 1.2 layout the first round found 39
trunk nets with access past 0.96 um, and the fifth found none, with the
longest piece at 0.89 um (run record Release 1.2). The gated trees of release
1.3 take the trunk from 1,047 to 2,108 nets, and up to seven rounds are
needed (run record Release 1.3). On the release 1.5 netlist, fences of
2.4 um height left one region root with a jog after eight rounds, and those
of 6.0 um cleared it in six (run record Release 1.5, section Layout).

Bad copies
~~~~~~~~~~

``make trunk-faults`` makes four bad copies of ``CHECK_DB``, and a fifth where
the layout has fill, with
``scripts/trunk_faults.tcl`` in ``$(BUILD_DIR)/trunk_faults`` (or
``TRUNK_FAULTS``) and runs the check on each. Each copy names its faulty net
in the file ``fault_net`` beside it. The target fails if the check passes a
copy, or fails it without the copy's fault on that net.

==============  ===================================================  =========================
Copy            Fault                                                Must fail on
==============  ===================================================  =========================
unruled         The rule is taken off ``clknet_3_1__f_hclk``, and    rule, in the net's row
                the net is routed again by an incremental global
                route and a detailed route
gate_output     The rule is taken off the output net of the first    rule, in the net's row
                clock gate by name whose output is a trunk net, and
                the net is routed again in the same way
gate_registers  The clock pin of the first register by name below    the gate rule, in the
                the root buffer of that same gate is moved onto the  line ``gate output NET
                gate's output net. Nothing is routed                 drives``
crowded         A Metal4 wire of a net of its own, 0.20 um wide      spacing, in the net's row
                and 2 um long, 0.30 um beside the first Metal4
                segment of ``clknet_3_1__f_hclk`` longer than 10 um
fill_close      A copy of the fill list with a Metal4 fill square    spacing to fill, in the
                of 1 um added 0.30 um beside the same segment. The   net's row
                database is not changed
==============  ===================================================  =========================

``FAULT_NET`` and ``FAULT_GAP`` choose another net and gap for the unruled
and crowded copies. Every copy is timed on the sign-off SPEFs of
``CHECK_DB``, linked into its folder, because a copy has no DEF to extract and
extraction would stop where the crowded copy's wire touches another net. The
nets that the unruled and gate_output copies route again keep their old
parasitics, which the rule count does not read. In the gate_registers copy
the SPEF still puts the moved pin on its leaf net, so that copy also fails on
one partially unannotated driver, the gate's GCLK pin.

On the release 1.2 layout (6_final of commit f971c61, 26 clock gates),
``make trunk-faults`` with ``CHECK_THREADS=4`` passed in 2 minutes, and the
check failed the copies as listed below. Both gate copies took
``g_lane[0].u_lane.u_park_gate.u_cell``, and the gate_registers copy moved
``g_lane[0].u_lane.parked_index[0]$_DFF_P_``, the first of the 83 registers
below its root buffer. Every copy also failed on the 11 macro clock nets
described above. The target still passes, because it judges each copy on its
own net alone.

==============  ================================  ==========================================
Copy            Faulty net                        Failure on that net
==============  ================================  ==========================================
unruled         ``clknet_3_1__f_hclk``            rule none, pin access reaches 30.04 um past
                                                  its pin
gate_output     ``g_lane[0].u_lane._00081_``      rule none, pin access reaches 18.14 um past
                                                  its pin
gate_registers  ``g_lane[0].u_lane._00081_``      gate output drives 1 register directly
crowded         ``clknet_3_1__f_hclk``            0.300 um from the added Metal4 wire
==============  ================================  ==========================================

On the release 1.4 layout the fill_close copy failed on
``clknet_3_1__f_hclk`` at 0.300 um from the added Metal4 fill, and the other
four failed as before (run record Release 1.4).

SRAM read paths
---------------

``scripts/sram_paths.tcl`` times every read path of the macros. For each
macro port whose read data pins have loads, it asks the timer for the worst
path from the macro's clock pin through each read data pin to every endpoint,
and reports its setup slack. On a routed stage the paths are timed on
``STAGE_slow.spef``. It also gives the late clock arrival at the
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

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` in OpenROAD on
the DEF of the final layout, ``FINAL_DEF`` (``build/balvi_vtx/6_final.def``
by default), read with the technology, cell and SRAM LEFs of
``flow/balvi_vtx/config.tcl``. It prints one ``PASS`` or ``FAIL`` line for
each item below and fails when any item fails. The lines go to the terminal
only, so keep that output if you need the figures.

Because the check reads the final layout, ``signal_wires`` judges the routed
wires themselves. Before release 1.2 it read the placed layout, where that
item had no wire to judge. A layout without a single routed wire now fails
it.

=============================  =================================================
Item                           Limit
=============================  =================================================
``outline``                    The die of ``config.tcl``, 1.5:1 within 0.005
``core_utilization``           80% of the L-shaped core's rows at most, fill and
                               decap cells not counted
``region NAME``                86% of the region's rows at most
``notch_placement_blockage``   A placement blockage covers the notch
``notch_routing_blockage``     An obstruction covers the notch on every layer
``notch_free_of_cells``        No cell reaches into the notch
``notch_free_of_grid``         No supply shape reaches into the notch
``grid_below_topmetal2``       No supply shape on TopMetal2
``pin_sides``                  Track inputs on the west edge below the middle,
                               the other signal pins on the south edge west of
                               the middle, supply pins on the grid's top layer
                               and outside the notch
``macros``                     12 macros on the manufacturing grid, inside the
                               die and apart, their pins facing their own lane
                               or the southwest quarter, and 300 um or more from
                               the notch
``routing_layer_setting``      Signals routed up to Metal5
``signal_wires``               At least one routed segment, and none above
                               Metal5 or in the notch
``scan_chain_count``           One chain for each scan input
``scan_flops_stitched``        Every scan flop in a chain, and no plain flop
``scan_chains``                Each chain runs from ``scan_in[i]`` to
                               ``scan_out[i]`` without a branch, on one clock,
                               with 1,000 flops at most, and does not end on
                               the first stage of a synchronizer
=============================  =================================================

Spare cells
~~~~~~~~~~~

The spare items find the clusters by their cell names (``spare_NNN_ROLE``)
and judge them against the plan in ``flow/lib/spares.tcl`` (specification,
section Spare cells).

=====================  ============================================================
Item                   Limit
=====================  ============================================================
``spare_clusters``     At least one cluster. Each cluster holds all 17 roles with
                       the planned cells, all fixed, and its flop is on a clock
                       and drives a single scan input.
``spare_ties``         No spare cell in use but those that ``SPARES_IN_USE`` names
``spare_area``         1% to 2% of the standard-cell area
``spare_distance``     150 um at most from each register to the centre of the
                       nearest cluster whose flop has the register's clock
                       (Manhattan)
=====================  ============================================================

A spare cell is in use when one of its held inputs has left its cluster's
tie, or when an output of a gate or the pin of the diode is connected. A
flop's outputs always drive its chain, so only its D and RESET_B pins count.
``SPARES_IN_USE`` is empty by default, so a released layout must leave every
spare free. After a metal-only change, set it to the cells that the change
uses. The change list names them in its ``# spares:`` line.

The standard-cell area of ``spare_area`` counts every cell but the macros,
the fill and the decap cells, spares included. The centre of a cluster is
the mean of its cells' centres. For each unit the check also prints how many
clusters are nearest to its registers and how far its farthest register
lies.

On the release 1.2 layout every item passes (run record Release 1.2):

=====================  ===================================================
Item                   Release 1.2
=====================  ===================================================
``core_utilization``   75.8%
``spare_clusters``     224 clusters
``spare_area``         50,803 um2 of 3,279,209 um2 (1.55%)
``spare_distance``     135.9 um (``u_ahb.u_cdc.table_rdata[19]``)
``scan_chains``        longest 842 flops
=====================  ===================================================

Bad layouts
~~~~~~~~~~~

``make floorplan-faults``, which ``make project-checks`` runs, gives the check
two layouts that must fail. The target fails if the check passes either of
them, or fails it without the item that holds the fault. The logs go to
``build/balvi_vtx/reports`` (``floorplan_fault_spares.log`` and
``floorplan_fault_wires.log``).

==================  ========================================  ====================
Layout              Fault                                     Must fail on
==================  ========================================  ====================
``FINAL_DEF``       The spare cells of region lane_3 are      ``spare_distance``
                    removed after the DEF is read
                    (``CHECK_FAULT=remove_spares:lane_3``)
``PLACED_DEF``      No routed wire                            ``signal_wires``
==================  ========================================  ====================

``PLACED_DEF`` is ``build/balvi_vtx/3_place.def`` by default.
``CHECK_FAULT`` takes ``remove_spares:REGION`` for any region of
``config.tcl`` and changes nothing on disk. On the release 1.2 layout the
copy without lane 3's spares failed ``spare_distance`` at 776.5 um.

Spare map
~~~~~~~~~

``make spare-map`` runs the same check with ``CHECK_SPARE_MAP`` set to
``SPARE_MAP`` (``doc/spare_clusters.rst`` by default), which becomes the
Spare clusters document. It holds one row for each cluster with its number,
the centre of its cells, its flop's clock, the units whose registers have it
as their nearest cluster of their clock with their count, and the number of
cells that no change uses yet, ties not counted. The map is written even
when an item fails, and the target fails where the check fails.

Make the map again from the final layout of each release and after each
metal-only change, with ``SPARES_IN_USE`` set as for the check, and commit
it. The file is generated, so do not edit it by hand.

Correlation with sign-off
-------------------------

Two targets compare the flow with sign-off. Both tabulate the differences
and set no limit on them. Each fails on an input that is missing or that it
cannot read, and on a net, pin or endpoint that it cannot find. Both were
seen to fail on a bad input: a net or pin that is not there, a file cut
short and a number that does not parse (run records Release 1.1 and
Extraction correlation).

Slack comparison
~~~~~~~~~~~~~~~~

``make slack-compare`` reads sign-off's timing tables of mode func in
``SIGNOFF_OUT`` (``timing/func/CORNER/sta.tsv``), takes the worst 100 setup
endpoints at slow_1p08V_125C and the worst 100 hold endpoints at
fast_1p32V_m40C, and times each of them again in the flow
(``scripts/endpoint_slacks.tcl``), at that corner in a session of its own, on
the stage's sign-off SPEF of the corner. The session holds ``scan_en`` and
``test_mode`` at 0 and leaves ``scan_in`` and ``scan_out`` untimed, as
sign-off's functional mode does. ``scripts/slack_compare.py`` then writes
``STAGE.slack_compare.rst`` with each endpoint's two slacks and their
difference (the flow's less sign-off's), and for each check the largest
absolute, the mean absolute and the mean signed difference. ``make
signoff`` runs the target after the sign-off.

=========================================  =============================================
Input                                      Fails the target when
=========================================  =============================================
Sign-off's timing table                    missing, without its end record, or with a
                                           line or slack that cannot be read
Each of the 200 endpoints                  not found in the stage, or without a flow
                                           slack
Stage                                      not routed, or its SPEF missing or leaving a
                                           driver with loads unannotated
=========================================  =============================================

On the release 1.0 layout with the PDK's standard-cell Liberty (revision
0.1.4), the flow read setup 0.161 ns worse than sign-off on average and
0.279 ns worse at most, and hold 0.022 ns worse on average and 0.030 ns at
most. With the flow platform's Liberty (revision 0.1.3), which sign-off reads
and which the kit grade now takes, every difference fell under 5 ps (run
record Release 1.1).

Extraction correlation
~~~~~~~~~~~~~~~~~~~~~~

``make rc-correlation`` takes the nets that ``RC_NETS`` names through
``scripts/rc_correlation.py``. For each net it gives the wire length and
width on each layer and the vias by cut layer and cuts, read from the
stage's DEF, with the resistance and ground capacitance worked by hand from
the technology LEF (sheet resistance times length over width, the cut
resistance over the cuts, and the area and edge capacitance of an isolated
wire). Beside them it gives, from each of the stage's three sign-off SPEFs
and each file in ``RC_SPEFS``, the total, wire and via resistance, the
resistance from the driver to the farthest load, and the ground and
coupling capacitance. The tables go to ``STAGE.rc_correlation.rst`` and the
figures to ``STAGE.rc_correlation.csv``.

The target fails when ``RC_NETS`` is empty or a file is missing, when a
chosen net is missing from any input, and on a line of a chosen net that it
cannot read. Its via resistance counts only the resistors that equal a whole
number of the net's vias, so it understates the vias where the extractor
folds them into the wire (run record Extraction correlation).

Clock check on the LEF's resistance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extractor gives every wire the resistance of the rules' one
width, so it reads the 0.40 um trunk at 1.7 times the LEF's figure (run
record Extraction correlation). ``make clock-report-lef`` times the clock
tree once more on the resistance worked by hand. ``scripts/extract_lef_rc.tcl``
extracts the stage's DEF in the layout tool with ``-lef_res`` and no wire
estimates set, which takes each wire's resistance from its layer's sheet
resistance, length and width and each via's from the LEF's 20 ohm a cut,
and writes the three corner files as ``scripts/extract_rc.tcl`` does. The
clock check then runs on them in ``CHECK_REPORTS/lef_rc``, beside a link to
the stage's database, with the limits above. Its capacitance is the layout
tool's, which books coupling on the trunk where sign-off books none, so the
target checks the resistance term and is no second sign-off. No other check
and no sign-off step reads these files.

On the release 1.1 layout the totals of this extraction equal the hand
figures of ``make rc-correlation`` within 2.3 ohm (0.2%) on eight nets. The target
fails where the clock check fails, and on a stage without its DEF. It failed
the release 1.0 layout at slow (0.661 ns of skew) and passes release 1.1
(0.282 ns; run record Release 1.1). It is run by hand.

Margin analyses
---------------

Three targets of ``analyses.mk`` time the routed block on figures that
sign-off does not use, for the chip team. They are analyses, not sign-off,
and they set no limit. A target fails only when a step cannot run or an
output cannot be read, never on a slack. Each reads the stage that
``CHECK_DB`` names, which must be routed, and writes into ``ANALYSIS_DIR``
(``CHECK_REPORTS/analyses`` by default).

.. code-block:: sh

   make margins-lef
   make margins-pdk-liberty CHECK_DB=build/balvi_vtx/6_final.odb
   make low-r-nets

``scripts/margins.tcl`` times one corner in one mode in the layout tool, in a
session of its own, because a session with several corners mixes the
latencies of generated clocks. The clocks are propagated, and the test pins
are held as sign-off holds them. In mode func ``scan_en`` and ``test_mode``
are 0 and the scan ports are false paths, and in mode shift both pins are 1.
A session fails when its SPEF leaves a driver with loads unannotated. Its
report gives the worst setup and hold slack with the total negative slack,
and the worst paths of each check. The reference sessions time the same
stage on sign-off's extraction (``STAGE_CORNER.spef`` beside the database)
with the kit that sign-off reads. ``scripts/margin_table.py`` then sets each
session beside its reference, with the difference (the analysis less the
reference, so a negative difference is margin lost), and lists the worst
paths.

=========================  =============================================  ======================================
Target                     Timed                                          Table in ``ANALYSIS_DIR``
=========================  =============================================  ======================================
``margins-lef``            The extraction of ``make clock-report-lef``,    ``margins/margins_lef.rst``
                           which takes each net's resistance from the
                           LEF, at slow, typ and fast in both modes
``margins-pdk-liberty``    Sign-off's extraction with the PDK's           ``margins/margins_pdk_liberty.rst``
                           standard-cell Liberty (revision 0.1.4), at
                           slow, typ and fast in both modes
``low-r-nets``             The paths through the nets with too little     ``low_r_nets/low_r_nets.rst``
                           wire resistance, at slow and fast in both
                           modes
=========================  =============================================  ======================================

====================  ===============================  ======================================
Variable              Default                          Meaning
====================  ===============================  ======================================
``ANALYSIS_DIR``      ``CHECK_REPORTS/analyses``       folder of the sessions and tables
``ANALYSIS_THREADS``  3                                threads of each session
``MARGIN_CORNERS``    ``slow typ fast``                corners of the two margin targets
``MARGIN_MODES``      ``func shift``                   modes of the two margin targets
``MARGIN_PATHS``      5                                worst paths listed for each check
====================  ===============================  ======================================

The sessions run one at a time, since each holds the whole block.

LEF resistance
~~~~~~~~~~~~~~

``make margins-lef`` reads the corner files that ``scripts/extract_lef_rc.tcl``
writes for the clock check on the LEF's resistance, in the same folder
(``CHECK_REPORTS/lef_rc``). They are made again only when the DEF is newer.
Their capacitance is the layout tool's (section Clock check on the LEF's
resistance), so the analysis shows the effect of the resistance worked by
hand on every path and is no second sign-off.

PDK Liberty
~~~~~~~~~~~

``make margins-pdk-liberty`` grades the PDK's standard-cell Liberty with
``scripts/grade_pdk.py`` as the kit grade grades the platform's, with the
same macro files, into ``ANALYSIS_DIR/kit_pdk``. The script stops on a
Liberty of another revision than 0.1.4, because the analysis is named after
it. The sessions then time sign-off's extraction with these files.

Nets with too little resistance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make low-r-nets`` lists every default-width net whose wire resistance in
sign-off's nominal extraction falls more than 7.5 ohm below what its wire
and vias give at 0.44 ohm/um of wire (0.6875 ohm/um on Metal1) and 20 ohm a
via. Other default-width nets lie within 2.5 ohm of that figure.
``scripts/net_resistance.py`` writes the list (``nets.txt``) with each
net's length, layers and shortfall (``nets.csv``), then has the stage's DEF
extracted again as sign-off extracts it, this time with the coordinates of
every node. The target stops unless the nominal file of that extraction
equals sign-off's but for the date line.

Each resistor of a listed net that reads more than 0.5 ohm less than the
wire between its two nodes is given that wire's resistance back, in copies
of the slow and fast SPEF (``low_r_nets/patched``). ``resistors.csv`` lists
them. A node that lies on no wire of its net stops the target. The paths
through each net are then timed both ways, on sign-off's files and on the
copies, at slow and fast in both modes, and the table gives each net's
worst setup and hold slack through its driver and the most negative change.
A net that only the scan chains use is timed in mode shift.

The cause is a defect of the extractor in its pass over the neighbouring
wires. It was reproduced on a DEF of three nets (run record Release 1.2).
``scripts/net_resistance.py cut`` writes such a small DEF around the nets
that you choose.

Timing model check
------------------

``make views-compare``, which ``make views`` runs after writing the views,
compares each timing model in ``build/balvi_vtx/views`` with the block's own
timing at its corner, on the same SPEF, in both modes and at slow, typ and
fast. The views run writes the block's func figures. The target first
writes the block's shift figures, in a session for each corner
(``views_shift_CORNER.ports.txt`` in the reports folder), and then compares
the six models, each in a session of its own.

The block's figures cover every port but the clocks. A timed input has its
setup and hold requirement at the pin, and an output its late and early
clock-to-output arrival with its load. An output that the mode sets false
is still compared on its unconstrained arrival, because the model carries
an arc for it. The model is then read as the one instance of a top with zero
port delays and propagated clocks, and each of its figures is compared with
the block's.

=================================================  ====================
Item                                               Limit
=================================================  ====================
Model less block, every figure                     25 ps either way
Optimism of a figure (setup, hold or late output   5 ps at most
below the block's, early output above it)
Arc of the model on each timed port                present
Arc of the model on an input the block leaves      none
untimed
=================================================  ====================

``COMPARE_TOLERANCE`` and ``COMPARE_OPTIMISM`` change the first two limits,
in ns. Every comparison runs even if another fails.
``views_compare.rpt`` holds one row for each corner and mode, with the ports
counted, the range of each difference in ps, the largest difference and the
result, and the target fails if any row fails or has no result.

On the release 1.2 views the func models and the typ and fast shift models
passed, and the slow shift model read ``scan_out[9]`` 25.9 ps late, 0.9 ps
over the limit on the pessimistic side, so the check failed (run record
Release 1.2). The views script had applied the late cell derate to each
clock-to-output arc's wire part too. It now derates the cell and wire parts
apart, as the block does, and on the release 1.3 views every model passes,
the largest difference being 8.3 ps (slow, both modes; run record Release
1.3). A shift model with one arc raised by 50 ps, lowered by 10 ps,
or added on an untimed input failed the check when it was written (run
record Release 1.2).

Chip-top trial
--------------

``make chip-top-trial`` places the abstract of the views in a small chip
top, routes the top in detail and times it through the hand-off models and
SDC files, as the chip team will. The die leaves 100.80 um round the block,
a whole number of tracks both ways, so that the block's pins lie on the
top's tracks. A stand-in for the link receiver fills the notch less 20 um
on each side and is obstructed on Metal1 to Metal5. Each signal pin of the
abstract gets a top port straight out from it at the die's edge, and seven
nets of the trial's own leave the stand-in through the notch or cross the
block.

The layout part (``scripts/chip_top_trial.tcl``) runs first and stops the
target when it fails. It requires the following:

* The placement check reports only the stand-in's box over the block's box,
  and the stand-in overlaps no obstruction of the block.
* No global route runs over the block below TopMetal2, the nets that cross
  from west to east do so on TopMetal2, and the stand-in's nets leave
  through the notch.
* Global routing gives a net to each pin of the block and routes the
  trial's seven nets.
* Detailed routing leaves no violation, no unrouted net and no antenna
  violation.

The top's wires are then extracted in the layout tool, and
``chip_top.odb``, ``chip_top.def`` and ``chip_top.spef`` are written into
``TRIAL_DIR`` (``build/balvi_vtx/chip_top``).

``scripts/chip_top_timing.tcl`` times each mode at each corner in a session
of its own, with the cell Liberty, the model of that mode and corner, the
routed top and its SPEF. It reads the hand-off SDC of the mode as it stands,
except for its ``create_clock``, ``set_clock_uncertainty``,
``set_timing_derate`` and ``current_design`` lines. The top creates its own
clocks at its ports (``chip_clk`` and ``chip_hclk``) with the hand-off's
uncertainty, and the models already hold the block's derates. The port
budgets name ``clk`` and ``hclk``, so these become virtual clocks of the
chip's registers. Their latency is the top's arrival at the block's clock
pin plus the block's mean clock arrival at its registers, which the session
takes from the shift figures of the model check. Run ``make views-compare``
(or ``make views``) first.

A session fails on any warning or error while the SDC is read, on a gap
that ``check_setup`` reports at the block's pins and ports, and on negative
setup or hold slack. The trial's own nets carry nothing of the block and are
left untimed. Every session runs even if another fails, and
``chip_top_timing.rpt`` gives one row for each mode and corner with the
worst setup and hold slack, the SDC messages and the gaps.

On the release 1.2 views the top routed clean with 51,303 um of wire and met
setup and hold in both modes at every corner. The worst hold slack was
+0.099 ns, in mode shift at fast (run record Release 1.2).

Metal-only changes
------------------

A logic fix that the spare cells can carry is made on the released layout in
the metal layers alone. The integration notes, section Later changes, give
the rules for such a change and the order of the work. ``metal.mk`` holds
the stage that carries the change out and checks its result.

.. code-block:: sh

   make metal-eco METAL_START=build/release METAL_CHANGES=LIST METAL_DIR=build/NAME

==================  ==================  ==================================================
Variable            Default             Meaning
==================  ==================  ==================================================
``METAL_START``     ``$(BUILD_DIR)``    released layout, with ``6_final.def`` and
                                        ``1_synth.sdc``
``METAL_CHANGES``   none                change list
``METAL_DIR``       none                folder of the changed layout, neither the start
                                        nor a flow build
``METAL_THREADS``   4                   threads of the layout tool and the extractor
==================  ==================  ==================================================

The change list is a Tcl file that the stage sources on the start's DEF. It
may use three commands:

=================================  ================================================
Command                            Effect
=================================  ================================================
``metal_net NAME``                 Makes a new signal net
``metal_disconnect INST PIN``      Takes a pin off its net
``metal_connect INST PIN NET``     Connects a free pin to a signal net
=================================  ================================================

A command stops the stage on a missing instance, pin or net, on a supply pin
or net, on a net name that exists already, and on a pin that is already
connected (``metal_connect``) or not connected (``metal_disconnect``).

Steps and stops
~~~~~~~~~~~~~~~

The stage notes the master, place, orientation and status of every
instance and the pins of every net, and applies the list. It stops if an
instance was added, removed, resized or moved, if a net was removed, or if
no pin was rewired. The wiring of every other net is then held as special
wiring, shape for shape, because the router otherwise moves the wires of
neighbouring nets and clock trunks to make way, even fixed ones.
Only the nets whose pins changed are routed, and any router violation or
unrouted net stops the stage.

Each changed net is checked for antenna faults. A net with a fault is
connected to the nearest free spare diode and routed again, for up to two
rounds. The stage stops when no free diode is left or a fault remains.
``scripts/metal_splice.py`` then puts the routed changed nets into the
start's DEF and changes nothing else.

The spliced layout is read back and checked once more. The instances must
equal the start's, the antenna check of the whole layout must find nothing,
and the router's rule check round each changed net (2 um margin) must find
no violation and no unrouted net. Every other net and special net and every
DEF section but the nets are then compared with the start, and any
difference stops the stage. Last, the three corners are extracted as
sign-off extracts them, and the netlist, SDC, timing summary and GDS are
written into ``METAL_DIR``. The time of each step goes to
``logs/times.txt``.

The stage then runs the fill stage on the changed layout and compares its
fill with the start's ``7_fill.gds`` with ``scripts/fill_compare.py``. The
grids are fixed, so only the fill near the changed wires differs. The
comparison fails if the released layout has no fill on a layer or if the
fill of Activ or GatPoly differs at all, since a metal-only change must
leave the base layers' masks as they are. The bad change list and the
antenna mend run without fill (``METAL_FILL=0``), because both judge the
routing alone.

================================  ==================================================
Report                            Contents
================================  ==================================================
``metal_eco.rewired.rpt``         Each rewired pin with its old and new net
``metal_eco.nets.rpt``            Each changed net with its pins, its wire on each
                                  layer and its vias
``metal_eco.moved.rpt``           DEF sections and other nets that differ from the
                                  start, none when the stage passes
``metal_eco.drc.rpt``             The router's violations on the changed nets
``metal_eco.antenna_nets.rpt``    Antenna faults of each changed net
``metal_eco.fill.rpt``            Fill shapes of each layer kept, removed and added
                                  against the start, with the box of the changes
================================  ==================================================

On the release 1.1 layout a test change of six nets routed clean in about 6
minutes, with no other net moved. On the release 1.2 layout the trial
change list rewired 15 nets, 5 of them new, and routed them with 0
violations and no antenna fault. No other net and no DEF section differed
from the start (run record Release 1.2, section Trial change).

Bad change list
~~~~~~~~~~~~~~~

``make metal-eco-fault`` runs the stage on
``flow/balvi_vtx/metal_bad_changes.tcl``, which resizes an ``sg13g2_inv_1``
to ``sg13g2_inv_2``, in ``build/balvi_vtx/metal_fault``. The target fails if
the stage takes the list, or stops for another reason than the resized
cell. ``METAL_FAULT_CHANGES`` and ``METAL_FAULT_REASON`` choose another list
and reason (``added``, ``removed`` or ``moved``). On the release 1.1 layout
the stage refused the resize and a list that added a cell. The resize
stopped it with this line::

   resized _1619_ sg13g2_inv_1 -> sg13g2_inv_2

Antenna mend
~~~~~~~~~~~~

``make metal-eco-antenna`` runs the stage on
``flow/balvi_vtx/metal_antenna_changes.tcl``, in
``build/balvi_vtx/metal_antenna``. The list takes the unread input
``trk_data[127]``, whose net has no diffusion, to the input of the nearest
spare delay cell at least 1 mm from its pin (0.1092 um2 of gate). Routed, the
net carries about ten times the metal that the ratio of 200 allows. Every
cluster keeps a free diode, so the stage must mend the fault: the target
passes only if the first round reports the fault on that net, the stage ends
with a clean antenna check, and the net holds the free spare diode nearest
its gate (``scripts/metal_splice.py diode``). A stop, a fault on another net,
no fault at all or another diode fails it. The target is a project check.

The mend had never run before release 1.3. Global routing cured the fault on
its own with a new diode and fill cells, and the stage then stopped because
the base layers had changed. The free nets are now ``dont_touch`` while they
are routed, and the detailed router skips its own antenna repair, so the
fault is left to the spare diode. On the release 1.2 layout the net ran
1,113 um to ``spare_051_delay_0``, read a Metal5 ratio of 701 against 200,
and took ``spare_051_diode`` 8.2 um from its gate (run record Release 1.3).

Trial change
~~~~~~~~~~~~

``make metal-trial`` carries the trial fix of ``eco/`` through from committed
files. It exports the committed project into ``build/balvi_vtx/metal_trial``
(``TRIAL_COPY``), applies ``eco/trial.patch`` there and synthesizes it, and
copies the release layout's final DEF, netlist and synthesis SDC into the
copy's ``build/release``. It then carries ``eco/trial_changes.tcl`` out with
the stage into the copy's ``build/trial`` and signs the result off with
``signoff/balvi_vtx_metal.toml``. Last, it runs the floorplan, clock, trunk
and SRAM checks and the scan and reset simulations with ``SPARES_IN_USE``
set to the cells of the list's ``# spares:`` line, and the equivalence check
with ``EQUIV_PAIRS`` set to the pair of its ``# pairs:`` line. Note that the
copy is made from the last commit, so an edit that is not committed does not
reach it.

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

Fill stage
----------

``make fill`` draws the fill of the final layout into ``7_fill.gds``
(specification, section Fill) and checks the result against the kit's
density bounds, which ``flow/balvi_vtx/fill.json`` repeats. Each layer's
global density and every 800 um window, stepped by 400 um with a last row
and column on the far edges as in the kit's deck, is measured over its part
of the L, drawn shapes and fill together. The stage fails, and its outputs
are deleted, if any figure lies outside its bounds. Its report
(``reports/7_fill.density.rpt``) gives each layer's shapes, density before
and after fill, and the least and greatest window.

The stage also measures each metal layer's finished fill against the kit's
filler width, in a straight line and across corners as the kit's rules do
(``M1Fil.a1`` to ``M5Fil.a1`` and ``TM1Fil.a``), and against the kit's filler
spacing (``rule_width`` and ``rule_space`` in ``fill.json``), and fails on
any place that breaks either. A second table
of the report gives, for each metal layer, the pieces that were narrow after
the opening (``narrow``), the boxes that replaced them (``boxed``; a narrow
piece with no box of the width inside it is dropped), and the width and space
faults left, which must be 0. Lines that start with ``narrow`` give up to
four of each layer's narrow pieces, spread along x, where the kit's decks are
run on a cut (section Kit decks on the fill).

This check stands in for two kinds of the kit deck's items, which sign-off's
``drc`` check cannot judge on this block and ``signoff/pending`` lists with
a reason that starts with ``tool:``. The deck measures each window that
straddles the notch against its whole area, counting the chip's notch as
empty, so six to eight windows fail the local minimum on Activ and on
each of Metal1 to Metal5, although the deck's own report gives those windows
30% to 48% over the block's part. It also asks 25% of TopMetal2, which the
block leaves to the chip.

``make fill-fault`` runs the stage on Metal2 alone with a settings copy that
keeps no piece under 5 um, and requires it to fail on Metal2's global
density. On the release 1.4 layout it failed at 14.15% against the minimum
of 35% (run record Release 1.4). ``make fill-rule-fault`` runs the stage on
TopMetal1 alone with a settings copy whose rules ask 6.0 um of width and
3.5 um of spacing, where the stage draws 5.0 and 3.0 um, and requires it to
fail on both (run record Release 1.6).

Kit decks on the fill
---------------------

Sign-off's ``drc`` check runs the kit's main deck on the whole filled GDS,
which holds the fill's spacing to drawn metal and its greatest width, but
not its maximal deck (``[decks] extra_rules = false``, which is also what
sign-off does at a release of a block this size), which holds the fill's
least width and its spacing to other fill. ``make fill-drc`` runs the kit's
own decks, unchanged, in two ways:

* **On cuts.** It cuts a window of 20 x 20 um, with 15 um more round it,
  out of ``7_fill.gds`` at each place of ``flow/balvi_vtx/drc_places.json``
  and at each place that the fill stage's report names with ``narrow``, and
  runs the kit's runner (``run_drc.py``, flat, without the density deck) with
  its main and maximal decks on the cuts, every layer and cell included. A
  marker inside a window fails the check. The cut ends shapes where no shape
  ends, so markers within 1 um of a cut's edge are counted apart; a marker in
  the 15 um round a window that lies farther from the edge fails the check. Each place of the file
  is named by the filler width rule that it is chosen for.
* **On the fill alone.** It copies every fill shape of the block (datatype
  22), and nothing else, into a GDS of its own, and runs the kit's maximal
  deck on it. This judges the fill's own width and spacing rules on every
  fill shape of the block; the deck's other rules see only the fill.

Each run fails on any marker, on a deck whose log does not end with its
closing line, and on a marker that the script can't read. The reports are
``fill_drc/cuts/report.txt`` and ``fill_drc/fill/report.txt`` under the build
folder, with the kit's report databases beside them. ``make fill-drc-fault``
runs both with a Metal2 fill box 0.5 um wide and two Metal3 fill boxes that
overlap at a corner by 0.2 um planted in the middle of the notch, and
requires both to find them on ``M2Fil.a1`` and ``M3Fil.a1``.

In sign-off and CI
------------------

``make project-checks`` runs the fill stage's two bad settings copies, the
kit's decks on the fill and their planted faults, the floorplan check and its two bad layouts,
the metal-only stage's bad change list and antenna mend, the clock and trunk
checks with the trunk check's bad copies, the SRAM check, the scan and reset
simulations, the lockstep comparison with release 1.2 and its planted fault
(Verification, section Lockstep comparison with release 1.2) and the
equivalence check on the latest layout. ``make signoff`` runs the whole
sign-off, then the project checks and the slack comparison on its output.
Note that sign-off's ``rtl`` check is not a full proof of the final netlist
against the RTL: on release 1.4, 2,091 of its 80,310 compare points (in the
lanes' ``s12_shift``, ``s5_n`` and ``s7_pp`` among others) rest on 20,000
random cycles. The project's equivalence check proves the synthesized
netlist equal to the RTL and the final netlist equal to the synthesized one
(Scan and equivalence). ``make views`` runs the timing model check. The
extraction correlation, the
clock check on the LEF's resistance, the margin analyses, the chip-top trial,
the spare map and the metal-only targets are run by hand.

CI (``make ci``) runs the flow to the final layout, then the project checks
without the fill (no fill stage, its bad copy or the trunk check's fill copy),
the early sign-off on the placed design and sign-off's slack, antenna, grid
and macro checks on the routed design. Sign-off's routing check is left to
``make signoff``. It runs the router's checker nine times in turn, on three
strips at each of three tile sizes, and in the closure run's CI it took
2,010 s, where the whole CI run took 2,493 s (run record Closure). An
unrouted net or a router violation still fails CI, because the ECO stage
stops unless its latest routing is clean and every net with a load has
wires.

Results
-------

The figures below come from the final layout of the release 1.3 run (run
record Release 1.3), on sign-off's parasitics. The clock check gives:

======  ======  ==================  =========  =========  ===========================
Clock   Corner  Registers (ns)      Mean (ns)  Skew (ns)  Macro read clock lead (ns)
======  ======  ==================  =========  =========  ===========================
clk     slow    2.346 to 2.755      2.549      0.409      0.213 to 0.601
clk     typ     1.385 to 1.658      1.523      0.273      0.099 to 0.342
clk     fast    0.912 to 1.122      1.014      0.210      0.043 to 0.214
hclk    slow    0.776 to 0.804      0.790      0.028
hclk    typ     0.455 to 0.476      0.467      0.021
hclk    fast    0.287 to 0.306      0.299      0.019
======  ======  ==================  =========  =========  ===========================

=================  ================================================================
Check              Result
=================  ================================================================
Clock              Passes at slow, typ and fast. ``clk`` reaches 25,816 registers,
                   218 spare flops among them, through 208 clock gates, and 16
                   macro clock pins, and its latest sink is a register at every
                   corner, so its insertion delay is 2.755 ns at slow. ``hclk``
                   reaches 249 registers, 12 spare flops among them. The 16 BIST
                   clock pins are tied off.
Trunk              Passes. 1,556 trunk nets are on the rule and routed on Metal4
                   and Metal5 at 0.40 um, none failing, longest pin-access piece
                   0.91 um, least spacing 0.420 um, worst trunk slew 0.325 ns
Trunk bad copies   Each of the four copies fails on its own net and fault
SRAM read paths    Passes, 398 paths, worst slack +0.28 ns
Antenna mend       The stage mends the planted fault with the nearest spare diode
Lockstep           3 of 3 runs pass, and the planted fault is caught
=================  ================================================================

The flow timed the same layout on sign-off's parasitics at +0.280 ns of
setup and +0.040 ns of hold. On release 1.2 the ``clk`` skew was 0.233,
0.166 and 0.130 ns, with 26 clock gates (run record Release 1.2).

In release 1.0 the checks timed the flow's own extraction, which gave the
wide trunk wires about a third of sign-off's resistance. They passed the
closure layout with a ``clk`` skew of 0.334 ns, which sign-off's parasitics
put at 0.715 ns (run record Release 1.1; 0.709 ns with the PDK's Liberty,
run record Views).

Earlier layouts failed the trunk check twice. The clock tree stage once
stopped its walk at the 26 clock gates and left 318 trunk nets without the
rule, and before the trunk nets were held to their layers in detailed routing
they carried pieces of Metal1 to Metal3 of up to 60 um.
