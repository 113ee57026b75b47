Integration notes
=================

Balvi-VTX is delivered to the trigger chip as a hard macro, ``balvi_vtx``,
on IHP SG13G2. It is a 3345.60 x 2230.40 um box whose northeast quarter
(1672.80 x 1115.20 um) is left to the link receiver, so the block itself is
L-shaped. It has one supply, ``VDD`` at 1.2 V with ``VSS``, two clocks,
``clk`` at 6.652 ns and ``hclk`` at 24.95 ns, and routes its signals on
Metal1 to Metal5. TopMetal2 is free over the whole block.

You place it, feed its grid, balance your clocks to it and time it at the
chip level from the views below. Layout, pin, clock and model figures come
from the release 1.1 run and the views built from its layout (run record
Release 1.1). A row that names another run is the exception.

Views
-----

``make views`` builds the views from the final layout into the ``views``
folder of the build directory (``build/balvi_vtx/views`` by default). They
are never committed. Each timing model is written in a session of its own,
with only its corner's Liberty and SPEF loaded.

==============================  =========================================  ======  ==================================
File                            Contents                                   Corner  Parasitics
==============================  =========================================  ======  ==================================
``balvi_vtx.gds``               Layout, merged with the cells and SRAMs,   all     none
                                and filled (section Fill)
``balvi_vtx.v``                 Final netlist, flat, with scan             all     none
``balvi_vtx_slow.spef``         Sign-off's extraction                      slow    C x 1.12 (``*C_UNIT``), nominal R
``balvi_vtx_typ.spef``          Sign-off's extraction                      typ     nominal
``balvi_vtx_fast.spef``         Sign-off's extraction                      fast    C x 0.88 (``*C_UNIT``), nominal R
``balvi_vtx_func_slow.lib``     Timing model, func mode                    slow    ``balvi_vtx_slow.spef``
``balvi_vtx_func_typ.lib``      Timing model, func mode                    typ     ``balvi_vtx_typ.spef``
``balvi_vtx_func_fast.lib``     Timing model, func mode                    fast    ``balvi_vtx_fast.spef``
``balvi_vtx_shift_*.lib``       Timing models, shift mode, each corner     each    that corner's SPEF
``balvi_vtx.lef``               Abstract                                   all     none
``balvi_vtx_func.sdc``          Clocks and port budgets, func mode         slow    none
``balvi_vtx_shift.sdc``         Clocks and port budgets, shift mode        slow    none
``balvi_vtx.trunk.rpt``         Clock trunk report of the final layout     slow    sign-off's slow extraction
==============================  =========================================  ======  ==================================

The GDS is the final layout's as the fill stage wrote it, and the netlist the
finish stage's. The views run writes all the others. The three SPEF files are
extracted from the final DEF by ``scripts/extract_rc.tcl``, which runs the
open extractor (OpenRCX) with sign-off's settings: the kit's rules
(``IHP_rcx_patterns.rules``) at their one width for every wire, and the
LEF's 20 ohm a cut. One nominal extraction is written three times, and the
files differ only in their ``*C_UNIT`` line, which scales every capacitance,
coupling included, by 1.12 at slow and 0.88 at fast. The resistance is
nominal at every corner, as sign-off has it. On the release 1.0 layout the
script's output equals sign-off's byte for byte except for the date line.
The finish stage and the project's checks time the same extraction.

Note that the extractor reads a 0.40 um trunk wire at the resistance of a
0.20 um one, 0.44 ohm/um, where the LEF's sheet resistance gives 0.258 ohm/um
at 0.40 um. The clock trunk in the views' SPEF therefore has about 1.7 times
the wire resistance of a hand figure from the LEF (run record Extraction
correlation). Sign-off, the block's clock figures and the timing models all
use this resistance. A figure worked from the LEF, or an extractor that
scales resistance with width, gives the trunk less delay than sign-off
gives it.

In sign-off's whole-layout extraction, 249 default-width nets of release 1.2
read between 7.5 and 99 ohm less wire resistance than their length gives
(run record Release 1.2, section Nets that read too little resistance, which
lists every net with its length, its resistance expected and read, and its
slack). The extractor leaves out the resistance of a stretch of Metal2 or
Metal4 wire that has same-layer neighbours about four tracks away on both
sides. The hand-off SPEF carries the same values. Put back, the missing
resistance changes no slack by more than 10.6 ps (``net20017``), and the
worst slack through these nets stays at +0.558 ns for setup at slow and
+0.095 ns for hold at fast.

Two margin analyses time the release 1.2 layout in the flow's timer, beside
sign-off and not as sign-off (run record Release 1.2, section Margin
analyses). On the extraction from the LEF's sheet resistance every net reads
a little more wire resistance, and the worst setup falls from +0.346 to
+0.338 ns at slow, while hold stays at +0.086 ns or more. With the PDK's
standard-cell Liberty (revision 0.1.4, graded as the kit grade grades the
platform's) the worst setup falls to +0.167 ns at slow, and the worst hold
to +0.060 ns at fast. Every slack of both analyses is positive, in both modes
at every corner.

The corners use the flow platform's standard-cell Liberty (revision 0.1.3,
the one that sign-off reads) and the PDK's SRAM Liberty, at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C (the SRAMs at fast_1p32V_m55C), and the
derates of the constraints at that corner, so the slow model carries the
long-life grade (late cell derate 1.113).

Outline and abstract
--------------------

The abstract is one rectangle of 3345.60 x 2230.40 um with its origin at the
block's southwest corner. It holds:

* every signal pin on its edge and layer, as placed in the layout, with the
  antenna data of its net;
* ``VDD`` and ``VSS`` as supply pins, each the set of its TopMetal1 straps;
* obstructions over the L on Metal1 to Metal5 and TopMetal1, as two
  rectangles (the south half, and the northwest quarter);
* no obstruction on TopMetal2, and none on any layer over the notch.

A LEF macro is a rectangle, and the chip's tools treat the notch in two ways.
The router sees only the obstructions, so it can use every layer over the
notch and TopMetal2 over the whole block. The placer and the overlap checks
see the macro's whole box, so they keep standard cells out of the notch and
report a macro placed there as an overlap. Place the link receiver in the
notch by hand with a fixed status, and check it against the obstructions
rather than the box. The chip-top trial (``make chip-top-trial``, run records
Chip-top trial and Release 1.2) places a stand-in of the notch's size less
20 um on each side, gives every signal pin of the block a top port, routes
the top in detail and times it through the timing models and the hand-off
SDC of each mode. On the release 1.2 views it routed 51,303 um with no router
or antenna violation, read the hand-off SDC files without a warning, left no
gap at the block's pins, and met setup and hold in both modes at every corner
(worst hold +0.099 ns, shift at fast).

TopMetal2 is a horizontal layer, so your wires can cross the block on it from
west to east only. A north-to-south wire must pass through the notch or go
round the block.

Pins
----

Signal pins lie on the west edge (track input) and on the south edge (all
others). The north and east edges and the notch edges carry no pins. South
pins are 0.20 x 0.72 um on Metal2 or Metal4 and west pins 0.72 x 0.20 um on
Metal3, each with one side on the edge. The ``clk`` pin is placed by hand. It
is 0.30 x 0.60 um on Metal2 and runs from the south edge to 0.60 um above it,
so it lies wholly inside the box. Within a vector the bits do not follow their
index along the edge, and the two layers share the same positions, so the
table gives the range of each vector and its least pitch on one layer. The
abstract gives every bit's place. The pins of the inputs that the block does
not read (see Timing models) stay where pin placement put them, some about
130 um west of the rest of the AHB-Lite group, so ``ahb_hburst`` lies near
524 um and ``ahb_hprot`` spans 524.64 to 732.96 um.

Positions are the pin centres in um from the block's origin, along the edge
(x on the south edge, y on the west edge).

.. Pin table, generated by scripts/pin_table.py from the final DEF; do not edit by hand

======================  ===  =====  ==============  ==================  ================
Port                    Dir  Edge   Layer           Position (um)       Least pitch (um)
======================  ===  =====  ==============  ==================  ================
*Track input*
``trk_valid``           in   West   Metal3          603.54
``trk_sop``             in   West   Metal3          604.38
``trk_eop``             in   West   Metal3          612.78
``trk_data[127:0]``     in   West   Metal3          31.50 to 792.54     0.84
``trk_ready``           out  West   Metal3          607.74
*Candidates*
``cand_ready``          in   South  Metal2          1107.36
``cand_valid``          out  South  Metal2          1167.84
``cand_last``           out  South  Metal4          1107.36
``cand_data[63:0]``     out  South  Metal2, Metal4  1191.84 to 1590.24  0.96
*AHB-Lite*
``hclk``                in   South  Metal4          690.72
``hresetn``             in   South  Metal2          686.88
``ahb_hsel``            in   South  Metal4          692.64
``ahb_haddr[15:0]``     in   South  Metal2, Metal4  657.12 to 698.40    0.96
``ahb_htrans[1:0]``     in   South  Metal2, Metal4  692.64 to 732.96
``ahb_hwrite``          in   South  Metal4          693.60
``ahb_hsize[2:0]``      in   South  Metal2, Metal4  658.08 to 660.00    1.92
``ahb_hburst[2:0]``     in   South  Metal2, Metal4  523.68 to 524.64    0.96
``ahb_hprot[3:0]``      in   South  Metal2, Metal4  524.64 to 732.96    0.96
``ahb_hwdata[31:0]``    in   South  Metal2, Metal4  684.00 to 729.12    0.96
``ahb_hready``          in   South  Metal2          705.12
``ahb_hreadyout``       out  South  Metal2          703.20
``ahb_hresp``           out  South  Metal2          710.88
``ahb_hrdata[31:0]``    out  South  Metal2, Metal4  662.88 to 715.68    0.96
*Core clock and reset*
``clk``                 in   South  Metal2          1087.20
``rst_n``               in   South  Metal2          1192.80
*Test*
``test_mode``           in   South  Metal2          1194.72
``scan_en``             in   South  Metal2          1450.08
``scan_in[31:0]``       in   South  Metal2, Metal4  1108.32 to 1652.64  0.96
``scan_out[31:0]``      out  South  Metal2, Metal4  1538.40 to 1641.12  0.96
======================  ===  =====  ==============  ==================  ================

.. End of the generated pin table

The table is written from the final DEF by the command below. This one was
written from the release 1.1 layout (run record Release 1.1). Many signal
pins moved from their release 1.0 places, so take the positions from the
abstract of the release that you receive::

   python3 scripts/pin_table.py build/balvi_vtx/6_final.def doc/integration.rst

Supply
------

The grid has Metal1 rails on every row, Metal5 straps over the SRAMs, and
TopMetal1 straps 4 um wide at a pitch of 75.6 um, alternating ``VDD`` and
``VSS``. The TopMetal1 straps are the block's supply pins. Each runs from the
south core edge to the north core edge, or to the notch in the southeast arm.

You must feed every TopMetal1 strap at both of its ends, from your TopMetal2
straps along the block's south and north edges and along the notch, and each
full-height strap also where your TopMetal2 straps along the notch's south
edge, carried on west across the block, cross it (1098.44 um above its south
end, at the height of the notch edge). That makes 110 feed points on each
net: the two ends of each of the 44 straps and the crossings of the 22
full-height straps. They are listed in ``signoff/power_sources.toml``, which
``make power-sources`` generates from the floorplan's grid, and the IR drop
figures assume exactly these points. Feeding the straps at more crossings
only lowers the drop. The abstract's pins are the whole TopMetal1 straps, as
before, so only the feed points change for you. Each crossing needs a TopVia2
array between your strap and ours, 22 more a net than release 1.2 asked for.

The crossing feeds were added in release 1.3, because fed at their ends
alone, the 2.2 mm straps of the northwest arm dropped 12.9 mV at mid-height
on the stream of the workload (1.07% on ``VDD`` on the release 1.2 layout at
366.7 mW), over the block's share below (run record Release 1.3, section
Power).

The static IR drop limit of 3% of the supply (36 mV) covers the block and the
chip's grid together, because the two drops add. The block takes 1.0%
(12 mV) of it, from the feed points to its cells, and leaves 2.0% (24 mV) to
your grid, from the pads to the feed points. The drop is judged at the power
of the sustained workload, the stream of 24 back-to-back 32-track events
(specification, section Power).

=====================  ===============  ===================================================
Drop                   Budget           Measured on the stream
=====================  ===============  ===================================================
Block, ``VDD``         1.0% (12 mV)     0.35% (4.2 mV) at 324.3 mW, release 1.3
Block, ``VSS``         1.0% (12 mV)     0.33% (4.0 mV) at 324.3 mW, release 1.3
Chip grid to the       2.0% (24 mV)     yours
feed points
=====================  ===============  ===================================================

The block's power is that of its sustained workload: 24 back-to-back events
of 32 passing tracks, each taking 144 cycles, one event a microsecond, with
the tables loaded and ``cand_ready`` high. On release 1.3, at the typical
corner on sign-off's extraction, the stream draws 324.3 mW, and the core
idle while the tables load draws 26.9 mW. Budget your supply for the stream.
Release 1.2 drew 366.7 mW on the same stream and 178.2 mW idle, because its
pipelines took every clock edge. The figure that it handed off, 195.1 mW, was
the mean of the whole workload run, most of which is the table load (63.4 mW
on release 1.3). The breakdown by kind of cell and unit is in the run
records Release 1.2 power and Release 1.3 power.

Clocks and resets
-----------------

The clock trees of ``clk`` and ``hclk`` start at the block's pins. For your
clock balancing, the table gives the late arrival at the block's registers,
derated, on sign-off's extraction of the release 1.3 layout (run record
Release 1.3). The arrivals count from an ideal edge at the pin, through the
input driver that the constraints assume (``sg13g2_buf_4``), which the timing
models leave out. The range, mean and skew are taken over the registers,
gated and free alike.

======  =========  ==================  ===========  ===========  =================
Clock   Corner     Insertion (ns)      Mean (ns)    Skew (ns)    Registers
======  =========  ==================  ===========  ===========  =================
clk     slow       2.346 to 2.755      2.549        0.409        25,816
clk     typ        1.385 to 1.658      1.523        0.273        25,816
clk     fast       0.912 to 1.122      1.014        0.210        25,816
hclk    slow       0.776 to 0.804      0.790        0.028        249
hclk    typ        0.455 to 0.476      0.467        0.021        249
hclk    fast       0.287 to 0.306      0.299        0.019        249
======  =========  ==================  ===========  ===========  =================

The ``clk`` tree passes through 208 clock gates (specification, section Clock
gating), each with its bank's subtree, and the table counts the gated
registers with the free ones. ``clk`` also reaches the 16 clock pins of the
SRAM macros. The clock tree stage clocks each macro ahead of its read
registers, through a buffer of its own, so the macro pins are the earliest
``clk`` sinks (from 1.995 ns at slow), and each macro read clock leads its
earliest read register by 0.213 to 0.601 ns at slow. The latest sink at every
corner is a register, so the top of each range is the block's insertion
delay. The block's limits are 0.6 ns of skew among the registers of each
clock and 3.0 ns of ``clk`` insertion, at every corner (Layout checks,
section Clock insertion and skew).

On sign-off's extraction the release 1.0 tree spread the ``clk`` registers
over 0.715 ns at slow (run record Release 1.1), because its tree builder had
clustered sinks from both sides of a table row (run record Release 1.1).
Each placement region now has a clock root of its own (see the
specification, section Floorplan).

The timing models carry the trees as clock tree paths, so your timer adds
their delay only with propagated clocks. Those paths leave the derates out
(on the release 1.1 views, for ``clk`` at slow and the smallest input slew,
1.56 ns to the earliest sink and 2.04 ns to the latest from an ideal edge), and the port checks and output
arcs are built against them, so the models time the ports correctly. Balance
your clocks to the derated insertion in the table.

Port budgets
~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the block's
registers, that is the edge at the block's clock pin plus the mean insertion
above. If you balance your launching and capturing registers to that mean,
the budget is what your side of the path may take, your register's clock to
output and the wire included.

==============  ==========================================  =======  =========  ==========  ====
Interface       Ports                                       Clock    Input max  Output max  Min
==============  ==========================================  =======  =========  ==========  ====
Track input     ``trk_valid``, ``trk_sop``, ``trk_eop``,    clk      2.7        2.7         0.0
                ``trk_data``, ``trk_ready``
Candidates      ``cand_*``                                  clk      3.3        3.3         0.0
AHB-Lite        ``ahb_*``                                   hclk     11.0       11.0        0.0
Fabric reset    ``hresetn``                                 hclk     11.0                   0.0
Test enables    ``scan_en``, ``test_mode``                  clk      10.0                   0.0
Scan chains     ``scan_in``, ``scan_out``                   chain's  10.0       10.0        0.0
==============  ==========================================  =======  =========  ==========  ====

Times are in ns. The block assumes that an ``sg13g2_buf_4`` drives each input
and that each output sees 10 fF (20 fF on ``cand_*``). ``rst_n`` has no
budget, because it is asynchronous (see below). The files
``balvi_vtx_func.sdc`` and ``balvi_vtx_shift.sdc`` hold these budgets for
each mode, written before the clock tree, so each delay names its clock and
no pin inside the block.

Resets
~~~~~~

Each domain has a reset of its own, and either can be asserted alone at any
time. Start ``clk`` and ``hclk`` first. You can then release the two resets
in either order, as the interface description says (section Software
sequence).

=============  ======  ====================================================
Reset          Domain  What the chip must do
=============  ======  ====================================================
``rst_n``      clk     Assert it at any time. It is released inside the
                       block through a two-flop synchronizer on ``clk``, so
                       its release needs no timing at the chip.
``hresetn``    hclk    Release it on a rising edge of ``hclk``, within the
                       11 ns input budget. The fabric uses it without a
                       synchronizer, and its recovery and removal are timed.
=============  ======  ====================================================

Scan
~~~~

Every flip-flop is a mux-scan flop on one of 32 chains: chains 0 to 30 on
``clk`` with 825 or 826 flops, and chain 31 on ``hclk`` with 237 flops (see
the design-for-test guide, section Chains). The tester shifts at 25 MHz
(40 ns on both clocks) with ``scan_en`` and ``test_mode`` at 1 and both resets
held high. Capture runs with ``scan_en`` at 0 and ``test_mode`` at 1. In the
func mode ``scan_en`` and ``test_mode`` must be 0. ``scan_en`` reaches every
scan flop and the test enable of every clock gate, so drive it from a buffer
tree of your own if it comes from far.

Timing models
-------------

Read the model of each corner in the session of that corner, with propagated
clocks. The models already hold the block's own derates, so do not derate the
``balvi_vtx`` instance again at the top. They hold no input driver, so your
driver counts once, in your timing.

The func models time the functional ports with ``scan_en`` and ``test_mode``
at 0, so they have no arcs on the scan ports. The shift models time the scan
ports at 40 ns. These inputs have no arcs, because the block does not read
them: ``trk_data[127:112]``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``.

``make views`` compares each model of both modes with the block's own timing
at its corner, on the same SPEF, port by port (``make views-compare``). A
model figure may differ from the block's by 25 ps, and may be optimistic by
5 ps at most. On the release 1.2 views every func model passed, on 172 timed
inputs and 101 outputs, and so did the shift models at typ and fast (run
record Release 1.2). The slow shift model failed on one output by 0.9 ps on
the pessimistic side: ``scan_out[9]`` reads 25.9 ps late.

======  =====  =============  =============  ================  =================
Corner  Mode   Setup (ps)     Hold (ps)      Late output (ps)  Early output (ps)
======  =====  =============  =============  ================  =================
slow    func   0.0 to +0.8    -0.1 to +0.1   +4.7 to +17.7     -0.2 to +0.1
typ     func   -0.1 to +1.6   0.0 to 0.0     +0.1 to +2.9      -0.4 to +0.1
fast    func   -0.1 to +1.6   -0.1 to +0.1   +0.3 to +1.9      -0.1 to +0.1
slow    shift  -0.1 to +0.1   -0.1 to 0.0    +4.7 to +25.9     -1.4 to +0.1
typ     shift  0.0 to +0.1    0.0 to 0.0     +0.1 to +2.9      -0.9 to +0.1
fast    shift  0.0 to 0.0     0.0 to 0.0     +0.3 to +1.9      -0.2 to +0.1
======  =====  =============  =============  ================  =================

The differences are the model's figure less the block's, so a positive
setup, hold or late output and a negative early output are pessimistic. The
layout tool writes the clock-to-output arcs without the derates, which it
keeps in the port checks. The views script therefore scales each output's
early arc by 0.95 and its late arc by the late cell derate (1.113 at slow,
1.05 otherwise). Nets are derated by 1.05 only, so the slow late arcs are
pessimistic by the wire's share of each arc, most on the scan outputs, whose
last flops drive long wires: ``scan_out[9]`` comes out 25.9 ps late in the
slow shift model, over the check's 25 ps. That model is safe for you to use,
but the check fails on it, and release 1.2 lists it as a miss. A fix would
scale the cell and wire parts of each arc apart. On the release 1.0 views the
early outputs read up to 15.2 ps pessimistic at slow (run record Views); on
releases 1.1 and 1.2 they agree within 1.4 ps.

The shift models time the scan ports against the 40 ns shift clock and carry
the functional outputs as well, which the shift SDC sets false. The check
compares those arcs with the block's unconstrained arrival.

Fill
----

The GDS that you receive is filled to the kit's density rules on every layer
that the block owns: Activ, GatPoly, Metal1 to Metal5 and TopMetal1. The
specification (section Fill) gives the shapes, grids and keep-outs. The fill
covers the L only, ending 2 um inside the block's outline and the notch
edges, and it keeps clear of the SRAMs on the layers that they draw, of
every cell on Activ and GatPoly, and by 1 um of every clock wire. It is
floating metal on datatype 22 of each layer. The GDS also holds the L as a
placement boundary (layer 189, datatype 0), so that the kit's density deck
measures the block over its own area.

Keep out of the L on every layer up to TopMetal1, just as the abstract's
obstructions say, and do not fill over it. TopMetal2 is yours over the whole
block, and so is every layer over the notch, so your own fill must cover the
notch and meet TopMetal2's density, which the block does not draw. The fill
stage measured these densities over the L on the release 1.6 layout (run
record Release 1.6), where the kit's bounds are 35% to 55% for Activ, 15% or
more for GatPoly, 35% to 60% for Metal1 to Metal5 and 25% to 70% for
TopMetal1, and 25% (Activ, metals) up to 65% (Activ) or 75% (metals) in every
800 um window:

==========  ==============  ============  ============  ======================
Layer       Before fill     After fill    Fill shapes   Windows, after fill
==========  ==============  ============  ============  ======================
Activ       36.10%          36.53%        5,945         34.03% to 38.89%
GatPoly     18.12%          18.34%        6,255         15.80% to 20.79%
Metal1      32.95%          39.96%        80,278        39.21% to 40.89%
Metal2      14.10%          36.86%        163,719       32.38% to 44.47%
Metal3      17.86%          35.85%        121,953       30.02% to 43.65%
Metal4      13.43%          42.40%        198,009       34.71% to 48.10%
Metal5       9.75%          37.80%        238,723       28.87% to 45.47%
TopMetal1   10.41%          38.80%        27,400        28.26% to 41.55%
==========  ==============  ============  ============  ======================

Every metal fill piece is at least the kit's filler width wide (1.0 um,
5.0 um on TopMetal1), measured in a straight line and across corners, and
at least the filler spacing from the next. The fill stage checks both on
every piece, and the kit's maximal deck, run on the block's fill alone,
gives no marker (run record Release 1.6, section Kit decks).

The fill is not in the database, the DEF or the SPEF that you receive, so
timing through the hand-off views does not see it. On a copy of the final
layout with every metal fill shape tied to ``VSS`` the block met every limit
at every corner (run record Release 1.4, section Timing with fill). Floating
fill adds less capacitance than that copy, so the block's timing with fill
lies between the hand-off views and that copy.

What the block leaves to you
----------------------------

Sign-off judged the block with these checks left out or limited. You must
cover them at the chip level.

=============================  ============================================================
Item                           State in the block
=============================  ============================================================
Density of the notch and of    The block fills only the L (section Fill). The notch and
TopMetal2                      TopMetal2 are yours, and the kit's windows that straddle
                               the notch and its global TopMetal2 minimum can be met only
                               with your fill.
Extra rules of the kit         Not run by sign-off (``[decks] extra_rules = false``),
                               which includes the antenna deck's extra rules. The
                               project runs the kit's maximal deck on the block's fill
                               alone and, with the main deck, on 29 cuts of the filled
                               GDS, all without a marker (run record Release 1.6), but
                               not on the whole block with every layer.
SRAM macros                    Black boxes in DRC and LVS. Their insides are the kit's.
Antennas across the edge       The abstract gives each pin's antenna data. Nets that run
                               from your cells into the block are yours to check.
Current density                Not judged. Only the static drop is.
Capture and test patterns      Capture is not timed as a mode of its own, and no test
                               patterns exist. Shift was simulated on every chain.
=============================  ============================================================

Later changes
-------------

A later change takes one of two forms. A timing change keeps the logic and may
move, resize and add cells, so it needs new base layers. A logic fix that the
spare cells can carry keeps every cell where it is and changes the metal
layers alone.

Timing changes
~~~~~~~~~~~~~~

A timing change to the routed block is made in the ECO stage (``make eco``).
The stage (``flow/balvi_vtx/eco.tcl``) reads the routed database
``5_route.odb``, applies the commands listed in
``flow/balvi_vtx/eco_changes.tcl``, or in the file that ``ECO_CHANGES``
names, and routes them together with the nets of any violation that the
routing stage left. It then moves the clock trunk cells that the router
reaches by long jogs, and routes again each trunk net that steps round a
supply via in the middle of its run. Next it extracts the layout as sign-off
does and repairs what misses timing on those parasitics, in at most two
rounds, each routed and extracted again, until setup meets a margin of
0.05 ns and hold one of 0.02 ns (hold is repaired to 0.05 ns). The stage
stops unless its latest routing is clean and every net with a load has
wires. It writes ``5_eco.odb``, from which ``make finish`` writes the final
layout, and its report lists every resized, added and removed cell and every
rerouted net.

The list of commands is empty in releases 1.1 and 1.2. Do not put a pin list
from a sign-off report into it, because the stage repairs hold on sign-off's
own parasitics. The release 1.2 layout entered the repair at +0.346 ns of
setup and +0.064 ns of hold, so no round was run (run record Release 1.2).

Such a change is signed off with ``signoff/balvi_vtx_eco.toml``
(``balvi_vtx-eco``). It includes the block's own configuration, so the limits
are the same, and adds a ``[frozen]`` table. Its start is the released layout,
``build/release/6_final.def``, and it keeps the ports, the pin shapes, the pin
order, the outline and the logic. The abstract and the pin table therefore
stay as they are. With the logic kept, cells may be resized, buffered, cloned
and moved and nets rerouted, but the function and the register names must
stay, so a functional change cannot pass this configuration. ``make views``
then builds the views again, and you receive a new GDS, netlist, SPEF and
timing models with an unchanged abstract.

Metal-only changes
~~~~~~~~~~~~~~~~~~

The base layers of release 1.3 hold 230 spare clusters (224 in release 1.2,
specification, section Spare cells). Each holds two NAND2, two NOR2, two inverters, a MUX2, an AOI21, an
OAI21, a BUF8, two delay cells, an antenna diode, a scan flop with an
asynchronous active-low reset and three tie cells. Every gate input sits on
a tie of its cluster and every output is free. The flop is on the clock tree
of its region and in a scan chain of its clock. Spare clusters lists every
cluster with its place, its flop's clock and the units whose registers it
is nearest to. It is generated from the final layout by ``make spare-map``
and committed with the release. Every register of the block lies within
150 um of a cluster whose flop shares its clock (134.7 um at most in release
1.3). Twelve clusters near the fabric registers carry ``hclk`` flops, the
rest ``clk`` flops.

A change that the spares can carry stays within these limits:

* It adds no cell of any kind, and moves, resizes or removes none. It only
  reconnects pins of placed cells: spares, their ties and existing logic.
* Each new register takes one spare flop, which keeps its clock, its scan
  input and its place in its chain. Only D, RESET_B, Q and Q_N may be
  reconnected. A new register must reset to 0, or keep RESET_B on its tie.
* Every net that a change loads must stay within the cells' fanout limit of
  8. Take a reset from a branch of the reset tree with a free load: in the
  trial the first branch chosen had eight loads, and sign-off's fanout item
  failed it.
* Spare flops are on the free ``clk`` or ``hclk`` tree, never behind a clock
  gate. A register that a change adds to a gated bank (specification,
  section Clock gating) must hold its value while the bank's gate is shut.
  Take the cluster's MUX2 as a load enable in front of the flop: S on the
  bank's enable net (the gate's ``GATE`` input, named in Clock gate banks),
  A0 on the flop's Q and A1 on the new data. Write the patched RTL the same
  way, with the register on ``clk`` and an ``if`` on the bank's enable, so
  that equivalence pairs it with the spare flop. A cluster has one MUX2, so
  a change that also needs the MUX2 as an OR takes a second cluster.
* The logic of one change should fit in one cluster, or in neighbouring
  clusters, because every pin further away costs wire. A new net of several
  hundred um should be driven by the cluster's BUF8.
* Hold can be mended only with the cluster's two delay cells, and an antenna
  fault only by a spare diode, which the stage connects to the faulty net
  from the nearest cluster. The stage tries no layer change.
* The change must be small enough that sign-off still passes every check.
  The test patterns must be generated again, because capture sees the new
  logic.

Make such a change in this order:

#. Change the RTL, the model, the testbench and the specification, and add a
   testbench case that fails without the change. Synthesize the changed RTL
   as you would the block. Its netlist becomes ``files.synth`` of the
   change's sign-off.
#. Write the change list by hand, since no tool computes a functional patch.
   It holds only ``metal_net NAME``, ``metal_disconnect INST PIN`` and
   ``metal_connect INST PIN NET``, with the spare cells it uses and the
   equivalence pair in two comment lines (see ``eco/trial_changes.tcl``).
#. Run ``make metal-eco METAL_START=build/release METAL_CHANGES=LIST
   METAL_DIR=build/NAME`` on the released layout. The stage routes only the
   nets whose pins changed and holds every other net's wiring exactly. It
   stops if the list adds, removes, resizes or moves a cell, if a router or
   antenna fault is left, or if any other net or DEF section differs from
   the start, and it reports the rerouted nets with their layers.
#. Sign off with ``signoff run signoff/balvi_vtx_metal.toml -D layout=NAME``,
   then run the project's checks on the new layout with ``SPARES_IN_USE``
   naming the used spares and ``EQUIV_PAIRS`` pairing the used spare flop
   with the new register (``SPARE=REGISTER``).

``make metal-trial`` does all of this for the trial change (``eco/``), in a
copy of the committed project, on the release layout. The trial adds one register
to the preselection and changes the condition that marks a record as the
first of its event. On the release 1.5 layout it uses one spare flop, a
NAND2, an O21AI wired as a NAND2, a NOR2, the MUX2 and the BUF8 of cluster
039, and its sign-off with the metal-only configuration ended as the
block's (run record Release 1.5, section Trial change).
The first sign-off of a configuration must run with ``--record``, which
writes its row to ``runs/signoff.csv``; without that row the ``record``
check fails.

The metal-only stage routes the change on the database, which holds no fill,
and ``make metal-eco`` then runs the fill stage again on the changed layout
and compares the new fill with the released one (``reports/metal_eco.fill.rpt``
in the change's folder). The grids are fixed, so only fill near the changed
wires is removed or added, and the stage stops if the fill of Activ or
GatPoly differs at all, because those are base layers. In the trial on the
release 1.4 layout the changed fill lay on the metal layers only (run record
Release 1.4, section Trial change). If you refill the chip after a change,
strip the block's fill on datatype 22 in the changed area and draw it again
with the same rules.

``signoff/balvi_vtx_metal.toml`` (``balvi_vtx-metal``) includes the block's
configuration and freezes the base layers (the same cells in the same
places, fill included), the ports, the pin shapes, the pin order and the
outline against the released layout in ``build/release``. Its equivalence
check compares the new layout with the changed synthesis, and its ``rtl``
check with the changed RTL. ``signoff/balvi_vtx_eco.toml`` keeps the logic
instead and allows new cells, so each configuration refuses what the other
allows.
