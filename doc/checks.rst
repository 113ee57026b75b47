Layout checks
=============

Balvi-VTX has two clock trees. ``clk`` (6.652 ns) reaches 25,598 registers and
the 16 clock pins of the 12 SRAM macros, and ``hclk`` (24.95 ns) reaches the
237 registers of the AHB-Lite fabric. The clock tree stage puts every clock
net above the leaf buffers on the routing rule ``clock_trunk``, and the read
data of every macro goes straight into a register at its pins. Three check
scripts measure these trees and paths on any stage database, two more
compare the flow's timing and extraction with sign-off's, and a last one
draws the layout.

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
Routed trunk wire (5_route, 5_eco, 6_final)            Metal4 and Metal5 at the rule's width,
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
of its net is taken for such a jog. It gets an obstruction of 3.0 x 2.4 um
on its layer, centred on the piece, while its net is routed again, and the
obstruction is removed after. In the release 1.1 run the first round of
trunk access fenced 7 jogs and moved 53 cells, and the second found every
trunk pin within 0.94 um (run record Release 1.1).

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

``FAULT_NET`` and ``FAULT_GAP`` choose another net and gap. Both copies are
timed on the sign-off SPEFs of ``CHECK_DB``, linked into their folders,
because a copy has no DEF to extract and extraction would stop where the
crowded copy's wire touches another net. The net that the unruled copy
routes again keeps its old parasitics, which the rule count does not read.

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

In sign-off and CI
------------------

``make project-checks`` runs the floorplan check, the clock, trunk and SRAM
checks, the scan and reset simulations and the equivalence check on the
latest layout. ``make signoff`` runs the whole sign-off, then the project
checks and the slack comparison on its output. The extraction correlation and
the clock check on the LEF's resistance are run by hand.

CI (``make ci``) runs the flow to the final layout, then the project checks,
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

The figures below come from the final layout of the release 1.1 run (run
record Release 1.1), on sign-off's parasitics. The clock check gives:

======  ======  ==================  =========  =========  ===========================
Clock   Corner  Registers (ns)      Mean (ns)  Skew (ns)  Macro read clock lead (ns)
======  ======  ==================  =========  =========  ===========================
clk     slow    2.030 to 2.313      2.153      0.283      0.177 to 0.352
clk     typ     1.217 to 1.414      1.309      0.197      0.105 to 0.205
clk     fast    0.807 to 0.971      0.882      0.164      0.062 to 0.132
hclk    slow    0.636 to 0.654      0.646      0.018
hclk    typ     0.377 to 0.395      0.387      0.018
hclk    fast    0.246 to 0.263      0.255      0.017
======  ======  ==================  =========  =========  ===========================

=================  ================================================================
Check              Result
=================  ================================================================
Clock              Passes at slow, typ and fast. ``clk`` reaches 25,598 registers
                   and 16 macro clock pins, and its latest sink is a register at
                   every corner, so its insertion delay is 2.313 ns at slow.
                   ``hclk`` reaches 237 registers. The 16 BIST clock pins are
                   tied off.
Trunk              Passes. 1,195 ``clk`` and ``hclk`` trunk nets are on the rule
                   and routed on Metal4 and Metal5 at 0.40 um, none failing,
                   longest pin-access piece 0.94 um, least spacing 0.420 um,
                   worst trunk slew 0.255 ns
SRAM read paths    Passes, 398 paths, worst slack +0.30 ns
=================  ================================================================

The flow timed the same layout on sign-off's parasitics at +0.300 ns of
setup and +0.050 ns of hold.

In release 1.0 the checks timed the flow's own extraction, which gave the
wide trunk wires about a third of sign-off's resistance. They passed the
closure layout with a ``clk`` skew of 0.334 ns, which sign-off's parasitics
put at 0.715 ns (run record Release 1.1; 0.709 ns with the PDK's Liberty,
run record Views).

Earlier layouts failed the trunk check twice. The clock tree stage once
stopped its walk at the 26 clock gates and left 318 trunk nets without the
rule, and before the trunk nets were held to their layers in detailed routing
they carried pieces of Metal1 to Metal3 of up to 60 um.
