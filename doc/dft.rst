Scan and equivalence
====================

Every one of the 25,835 flip-flops of ``balvi_vtx`` is a mux-scan flop
(``sg13g2_sdfrbpq_1`` or ``_2``) in the layout, and so is each of the 230
spare flops (``sg13g2_sdfrbp_1``, specification, section Spare cells). The RTL only carries the scan
ports. The layout swaps each flop for its scan twin after the floorplan, with
``SCE`` on ``scan_en``, and stitches the chains by location after the first
global placement. Each chain holds the flops of one clock domain, so no chain
needs a lockup latch.

In the shift mode the tester holds ``test_mode`` and ``scan_en`` at 1 and both
resets high. ``scan_en`` also opens every clock gate (``SCE`` of
``sg13g2_slgcp_1``), and ``test_mode`` passes ``rst_n`` past the reset
synchronizer. The clock gates of release 1.3 change nothing here. A flop
behind a gate belongs to the domain of the clock port that feeds the gate,
and is stitched by location with the free flops of that clock. In capture
(``scan_en`` at 0) each gate sees its functional enable, so a bank whose
enable is low keeps its value.

Chains
------

The final layout has these chains. A chain's length is the number of flops
between its ``scan_in`` and ``scan_out`` bits, so ``scan_out`` shows the bit
that went in that many shift clocks earlier.

=========  ==========  ============  ======
Chains     Clock       Flops         Count
=========  ==========  ============  ======
0 to 30    ``clk``     827 to 842    31
31         ``hclk``    242           1
=========  ==========  ============  ======

The stitch shares the flops of each clock out evenly (825 or 826 on a ``clk``
chain, 237 on the ``hclk`` chain). The place stage then puts each spare flop
behind the nearest flop of its clock that is not the last of its chain, which
lengthens the chains unevenly. Chain 0 is the longest, with 842 flops, and the
26,059 flops of release 1.2 all lie on a chain (run record Release 1.2). No
chain inverts, and no chain ends on the first stage of a
synchronizer (a flop whose data comes from a flop of the other clock or from a
tie cell). ``build/scansim/scan_chains.txt`` lists every chain with its last
flop after each ``make scan-sim``.

Scan shift simulation
---------------------

Run the simulation on the latest placed or routed DEF, or name one::

   make scan-sim
   make scan-sim DEF=build/balvi_vtx/6_final.def

The target first reads the layout and writes ``build/scansim/netlist.v``. It
then traces each chain from its ``scan_in`` bit through buffers, inverters and
scan flops (``SCD`` to ``Q``) to a ``scan_out`` bit, and writes the chain map
``scan_chains.svh`` for the testbench and ``scan_chains.txt`` for you. A chain
that forks, loops or never reaches a ``scan_out`` is reported as broken, as
are chains with flops of both clocks and scan flops on no chain.

The testbench ``scan_shift_tb`` then runs the netlist from X with the kit's
cell and SRAM models and without timing. It shifts every ``clk`` chain with
``hclk`` stopped, then chain 31 with ``clk`` stopped, so a flop on the wrong
clock breaks its chain. Each chain gets an alternating fill as long as the
chain, a single 1 in 16 zeros, a single 0 in 16 ones and then alternating bits
again, for twice the longest chain of its clock plus 40 cycles. From the cycle
equal to its length on, every ``scan_out`` bit must equal the ``scan_in`` bit
of exactly that many cycles earlier (inverted if the chain inverts), and X
counts as wrong. The bench prints one line for each chain and ends with
``$fatal`` if any chain fails.

To simulate a netlist other than the one written from the DEF, against the
DEF's chain map, set ``SIM_NETLIST``. The bench uses only plain SystemVerilog
and reads the map as an include file. It was also run in Verilator, on a
behavioural stand-in of the chains rather than the netlist, where it passed,
and failed when one chain was a flop short.

Equivalence check
-----------------

Prove a netlist of the flow against the RTL with::

   make equiv
   make equiv NETLIST=build/balvi_vtx/6_final.v

Without ``NETLIST`` the target takes ``6_final.v`` if it exists, else a
netlist that it writes from ``3_place.odb`` into ``build/eq/net``, else
``1_synth.v``. The proof has two steps, and both must pass:

#. The synthesis netlist ``1_synth.v`` against the RTL. Synthesis runs again
   in ``build/eq/synth`` with the flow's own script and writes its inner
   stages, which guide the proof. The run checks that its netlist equals
   ``1_synth.v`` byte for byte. Registers are matched freely, because
   synthesis merged and dropped some.
#. The layout netlist against ``1_synth.v``, register by register, since the
   layout renames no flop. A flop of the layout that ``1_synth.v`` lacks
   must be a spare (``spare_NNN_flop``), or the step stops. Each unused spare
   flop is replaced in the checker's copy by a 0 on its output: its D sits on
   a tie, and its output reaches only scan inputs, which ``scan_en`` at 0
   leaves unread. After a metal-only change, ``EQUIV_PAIRS`` gives the used
   spare flop the name of the register that the change adds, so that the two
   pair (``spare_050_flop=u_presel.r0_restart`` in the trial of release 1.2).

Both steps hold ``scan_en`` and ``test_mode`` at 0, take ``scan_out`` off both
sides (the RTL ties it low), list ``clk`` and ``hclk`` as clocks and compare
the twelve SRAM macros at their pins. Only exit 0
passes. Exit 1 means a difference was found, and exit 2 means no answer in
the time budget (``EQUIV_WALL``, 3,600 s). Each step leaves its job, log and
report in ``build/eq/rtl`` or ``build/eq/netlist``.

Fill cells, which have no pins, are dropped from the final netlist, and the
cells that only load a net, such as antenna diodes (``sg13g2_antennanp``) and
the unused spare gates on their ties, are let off.

A direct proof of a placed netlist against the RTL was tried first. It passed
on an early placement in 53 s, but on a later one it gave no answer in the
budget (exit 2 after 3,593 s and 4.9 GB, with 181 compare points open), while
the two steps take about a minute together.

Results
-------

The RTL was unchanged at commit 02d36b4, and ``1_synth.v`` (md5
``be0954f9``) was the flow's synthesis of it. The layouts are those of the flow
run at that commit on 20 December 2026, placed at 20:13 and finished at 20:18
(``6_final.def`` md5 ``0172cf98``, ``6_final.v`` md5 ``1be67c46``). Each run
used four threads.

=====================================  ====  ===================  ========  ======
Run                                    Exit  Result               Time (s)  Memory
=====================================  ====  ===================  ========  ======
``scan-sim``, ``6_final.def``          0     32 of 32 chains      11        0.6 GB
``equiv`` step 1, ``1_synth.v``        0     EQUIVALENT           49        1.9 GB
``equiv`` step 2, ``6_final.v``        0     EQUIVALENT           5         0.4 GB
``equiv`` step 2, ``3_place.odb``      0     EQUIVALENT           6         0.4 GB
=====================================  ====  ===================  ========  ======

On the release 1.3 layout (run record Release 1.3) the project's checks
passed the same way: ``scan-sim`` on all 32 chains, step 1 in 59.8 s and step
2 in 6.0 s. Sign-off's own ``rtl`` check, which compares the final netlist
with the RTL directly, is not a full proof. It proves every output, clock and
reset and 23,766 of 25,851 registers' next states, and 2,085 of its 80,310
compare points (in the lanes' ``s12_shift``, ``s5_n`` and ``s7_pp`` among
others) rest on 64 random runs of 20,000 cycles. The two steps above do prove
the final netlist equal to the RTL.

Earlier layouts of the same day (placed at 18:39, clock tree at 18:41) also
passed ``scan-sim`` on ``3_place.def`` and ``4_cts.def``, and step 2 on
``3_place.odb``. The bad inputs below were made from that placement, and each
check failed on them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - ``3_place.def`` with ``scan_in[5]`` cut from its buffer
     - The trace reports chain 5 broken and 826 flops on no chain. The bench
       fails chain 5, exit 1.
   * - Placed netlist with the chain places of
       ``g_lane[0].u_lane.busy_cycles[0]`` (chain 24, ``clk``) and
       ``u_ahb.index_q[1]`` (chain 31, ``hclk``) exchanged, against the map
       of the unchanged DEF
     - Chains 24 and 31 fail with every checked bit wrong (866 and 277),
       exit 1.
   * - Placed netlist with one ``sg13g2_nand2_1``
       (``g_lane[0].u_lane._39654_``) changed to ``sg13g2_nor2_1``
     - Step 2 is NOT-EQUIVALENT, exit 1 in 7 s, and names the data input of
       ``g_lane[0].u_lane.u_qp_qb_product.low_product[5]``.
   * - Synthesis netlist with one ``sg13g2_nand2_1``
       (``g_lane[3].u_lane._35099_``) changed to ``sg13g2_nor2_1``, proved
       against the RTL with the job of step 1
     - INCONCLUSIVE, exit 2 after 906 s. This counts as a failure, but the
       checker gave no counterexample.

What is not checked
-------------------

* The order of the flops in a chain. The simulation proves that each chain
  shifts with its traced length, not that it follows the placement.
* Shift and capture timing. The simulation has no delays, and the hold of the
  scan paths is left to the sign-off timing.
* Capture and the ``test_mode`` paths. The equivalence check holds
  ``scan_en`` and ``test_mode`` at 0, so the scan multiplexers and the reset
  bypass are compared only in the functional mode, and the shift simulation
  covers only the scan multiplexers.
* Glitches on clocks and resets and the clock-domain crossings
  (``control_rule`` is off), and the contents of the SRAM macros, which are
  compared at their pins alone.
* Fault coverage. No test patterns are generated.
