Timing constraints
==================

Balvi-VTX runs its core on ``clk`` at 6.652 ns and its AHB-Lite fabric on
``hclk`` at 24.95 ns, and the two clocks are asynchronous. One constraint
file, ``constraints/balvi_vtx.sdc``, serves synthesis, the layout flow and
sign-off in both timed modes. The build-time grade of the kit is written by
``scripts/grade.py``. Both apply the long-life grade: a 6% aging derate on
cell delays at the slow corner, a maximum transition of 0.8 ns, and a wide
routing rule for the clock trunks.

Modes and clocks
----------------

=====  ===================  =====================  ============  =============
Mode   ``scan_en``,         ``rst_n``,             ``clk`` (ns)  ``hclk`` (ns)
       ``test_mode``        ``hresetn``
=====  ===================  =====================  ============  =============
func   0, 0                 timed                  6.652         24.95
shift  1, 1                 held at 1              40.0          40.0
=====  ===================  =====================  ============  =============

The values in the second and third columns are set by case analysis. The
tester holds both resets high while it shifts, so they are constants in
shift. Every clock has an uncertainty of 0.2 ns for setup and 0.05 ns for
hold.

The file reads its settings from Tcl variables, or else from the environment:

=========================  ===================  ===================================================
Variable                   Set by               Effect
=========================  ===================  ===================================================
``SIGNOFF_MODE``           sign-off             ``func`` (the default) or ``shift``
``SDC_LEAVE_TEST_FREE``    synthesis, the flow  1 leaves ``scan_en`` and ``test_mode`` free in func
``SDC_LEAVE_DRIVER_OUT``   the timing models    1 leaves out the driving cell of the inputs
``SIGNOFF_ROLE``,          sign-off, the flow   choose the derate (see Derates)
``SIGNOFF_CORNER``
``clock_tree_built``       the flow, sign-off   1 propagates the clocks and moves the port
                                                budgets to the mean register arrival
=========================  ===================  ===================================================

The file works inside a procedure of its own, because the flow reads it at
global level. After the clock tree is built, the flow must set
``::clock_tree_built`` to 1 and read the file again before timing repair.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of their clock.
Before the tree that is the clock edge itself. After it, each delay names as
reference pin the register whose arrival lies nearest the mean. Every input,
clocks included, is driven by ``sg13g2_buf_4``.

==============  ==========================================  ==============  ==========  ===========  ==========  ========
Interface       Ports                                       Clock           Input max   Output max   Min         Load
==============  ==========================================  ==============  ==========  ===========  ==========  ========
Track input     ``trk_valid``, ``trk_sop``, ``trk_eop``,    ``clk``         2.7         2.7          0.0         10 fF
                ``trk_data``, ``trk_ready``
Candidates      ``cand_ready``, ``cand_valid``,             ``clk``         3.3         3.3          0.0         20 fF
                ``cand_last``, ``cand_data``
AHB-Lite        ``ahb_*``                                   ``hclk``        11.0        11.0         0.0         10 fF
Fabric reset    ``hresetn``                                 ``hclk``        11.0                     0.0
Core reset      ``rst_n``                                   ``clk``         0.0                      0.0
Test enables    ``scan_en``, ``test_mode``                  ``clk``         10.0                     0.0
Scan chains     ``scan_in``, ``scan_out``                   its chain's     10.0        10.0         0.0         10 fF
==============  ==========================================  ==============  ==========  ===========  ==========  ========

Times are in ns. Inside the core, the register behind a track input keeps
6.652 - 0.2 - 2.7 = 3.75 ns for the wire from the west edge and its setup,
and ``cand_ready`` keeps 3.15 ns. The fabric keeps 24.95 - 0.2 - 11.0 =
13.75 ns on each AHB-Lite path. ``hresetn`` has the budget of the other AHB
signals, because the master releases it on an ``hclk`` edge, so its recovery
and removal are timed.

A scan port is timed on the clock of the registers that its chain reaches.
The file finds them in the netlist, so you need not list the chains. Before
the chains are stitched every scan port stays on ``clk`` and no exception
names it.

SRAM read path
--------------

The read of every macro is the tightest path of the core. The clock-to-output
delays below come from the slow_1p08V_125C Liberty of each macro, at the table
point of 0.192 ns clock transition and 0.0051 pF load (rising output, which is
the slower edge).

===================================  ==========  ==============  ====================  ===========
Macro                                Read pins   Liberty (ns)    Derated x1.113 (ns)   Margin (ns)
===================================  ==========  ==============  ====================  ===========
``RM_IHPSG13_2P_256x32_c2_bm_bist``  ``B_DOUT``  5.331           5.933                 0.22
``RM_IHPSG13_1P_256x64_c2_bm_bist``  ``A_DOUT``  5.226           5.817                 0.34
``RM_IHPSG13_1P_256x16_c2_bm_bist``  ``A_DOUT``  5.069           5.642                 0.51
===================================  ==========  ==============  ====================  ===========

The margin is 6.652 - 0.2 ns of uncertainty, less the setup of the capturing
scan flop ``sg13g2_sdfrbpq_1``, less the derated read. That setup is 0.297 ns
in the slow_1p08V_125C cell Liberty at 0.192 ns clock and 0.054 ns data
transition, as the timer interpolates it. The margin holds only with no wire,
no logic and no clock skew between macro and register, so the read data goes
straight into a register in the wrapper, which is placed at the macro's pins.
The macro's clock must not arrive later than that register's. You can check
this right after the clock tree, where useful skew may advance the macro
clock.

Crossings and the core reset
----------------------------

Every path between ``clk`` and ``hclk`` is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (6.652 ns), in both directions,
with hold cut. The crossings are two-flop synchronisers and handshakes that
hold their data. A synchroniser's first stage then sees every change settle
within one period of the faster clock, and held data is stable before its
synchronised qualifier reaches the logic two receiving edges later. The bounds name
the clocks, not instances, so they follow the crossings wherever the flow
places them. There are no clock groups and no full false paths between the
clocks.

``rst_n`` is asserted at any time and released through ``vtx_reset_sync``. Its
wire to the synchroniser is bounded by one core period in the same way, and
its hold is cut.

Derates
-------

=================  ==========  ===========  =========  ==========
Corner             Cell late   Cell early   Net late   Net early
=================  ==========  ===========  =========  ==========
slow               1.113       0.95         1.05       0.95
typical, fast      1.05        0.95         1.05       0.95
=================  ==========  ===========  =========  ==========

The slow corner's late cell derate is the 5% of on-chip variation times 1.06
for end-of-life aging. It applies to every instance, the SRAM macros
included. The slow derate is taken unless ``SIGNOFF_ROLE`` or
``SIGNOFF_CORNER`` names a typical or fast corner, because a flow session
that holds the slow and fast corners together must close at the derated slow
corner. That adds pessimism to late paths at the fast corner only.

The maximum transition is 0.8 ns on data and 0.5 ns on clock paths, and the
maximum fanout is 8, which is also the kit's own limit.

Exceptions by mode
------------------

In func, ``scan_en`` at 0 keeps every flop on its functional input, so the
stitched ``scan_in`` and ``scan_out`` ports are false paths. In shift, every
flop takes its scan input and the tester holds the functional inputs and
ignores the functional outputs, so the track, candidate and AHB-Lite ports are
false paths there. Each mode therefore leaves a few endpoints unconstrained
in its own ``check_setup`` (the first register of each chain in func, the
functional input registers in shift), which the other mode times. Sign-off
judges the modes together.

Synthesis and the flow set ``SDC_LEAVE_TEST_FREE`` and read the func mode
with ``scan_en`` and ``test_mode`` free, so that the shift paths are timed at
the functional clock and get hold repair. Their setup is cut on the test
inputs and chain ports, because the shift mode times it at 40 ns. Note that
``rst_n`` then reaches every core register through the reset bypass, so the
flow also bounds that reset tree by one core period.

Kit grade
---------

You run the grade as ``scripts/grade.py OUTPUT``, and make runs it with the
``build/kit`` folder. It reads the installed kit and writes into the folder:

* copies of the Liberty files that synthesis and the flow read, for the
  standard cells at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and
  for the three SRAM macros at slow_1p08V_125C, typ_1p20V_25C and
  fast_1p32V_m55C, with ``default_max_transition`` and every pin's
  ``max_transition`` above 0.8 ns lowered to 0.8 ns (a lower limit is kept);
* ``clock_trunk_ndr.tcl``, which defines the routing rule ``clock_trunk``
  with ``create_ndr``: Metal4 and Metal5 at 0.40 um width and 0.42 um spacing,
  twice the minima of 0.20 and 0.21 um in the technology LEF, and every other
  routing layer at its minimum.

The script prints the count of lowered limits for each file and stops with an
error when a kit file is missing. Sign-off times with the kit's own Liberty,
and takes the grade from the derates and limits of the constraint file.

Checks and open items
---------------------

The sign-off limits give ``hresetn`` the AHB-Lite input budget in func
(0.0 to 11.0 ns, driven by ``sg13g2_buf_4``), the budget that the constraints
above use, so its recovery and removal are timed on ``hclk`` like the bus.

The handling of stitched chains (their clocks and exceptions) was checked only
on a small netlist with the top's ports, and the reference pins after the
clock tree only without a layout. Both need a whole sign-off run on the
routed design.
