Trial late fix
==============

This folder holds a trial of a late logic fix, carried out on the released
layout as a metal-only change with spare cells. It was first made on release
1.2 and is carried again on each release since. Release 1.3's clock gates
changed the preselection's RTL around the fix, and release 1.5's new layout
placed the framing registers away from the west edge, so the change now takes
a cluster beside them. The patch is not applied to the released RTL.

The fix changes how the preselection (``vtx_presel``) frames a record with
``trk_sop`` that arrives inside an open event. Release 1.1 takes such a record
as one more track of the open event. With the fix, the record restarts the
event. The tracks and the overflow flag gathered so far are dropped, the
record becomes the event's first track, and the event keeps its slot and the
cuts sampled when it opened. A fitter can then send an event again from its
first record without closing the partial copy, which release 1.1 stored
together with the full copy.

The change has the size of a late fix. It adds one register bit and changes
one condition, both in the preselection on ``clk``, away from the SRAMs, the
clock gates, the reset synchronizer and the crossings. The RTL change is two
lines.

.. code-block:: systemverilog

   r0_restart <= accept & trk_sop & open_q;   // new, reset to 0 by the core reset
   s1_first   <= r0_first | r0_restart;       // was r0_first

Every input of the new logic is already a net of the routed netlist, so the fix
takes one spare flip-flop, four spare gates and the spare buffer of one
cluster. The change is
seen at the candidate port, in the pair indices and in the overflow flag.

Files
-----

=======================  ====================================================
File                     Contents
=======================  ====================================================
``trial.patch``          RTL, model, bench and specification
``trial_changes.tcl``    Change list for the metal-only stage, by hand
=======================  ====================================================

Applying the patch
------------------

Apply the patch in a copy of the project, never in the released tree:

.. code-block:: sh

   git archive HEAD | tar -x -C COPY
   cd COPY
   git apply eco/trial.patch

The patch changes the following files.

==========================  =================================================
File                        Change
==========================  =================================================
``rtl/vtx_presel.sv``       ``r0_restart`` and the new ``s1_first`` condition
``model/vtx_model_pkg.sv``  ``add_record``, which adds an accepted record to
                            the open event and restarts it on ``trk_sop``
``tb/balvi_vtx_tb.sv``      The track monitor calls ``add_record``, and the
                            run ``sizes`` ends with events sent again from
                            ``trk_sop`` (``send_restarts``)
``doc/spec.rst``            The framing rules, the cut sampling and the
                            32-track limit
==========================  =================================================

The bench keeps its twelve runs, the most that the specification's limits
allow, so the new case joins the run ``sizes``, which already sends
``trk_sop`` inside an open event.

``make metal-trial`` makes its copy inside the build folder, where sign-off's
``lock`` check has no locked files to compare and reads N/A.

Running the bench case
----------------------

Run the case with the patched RTL:

.. code-block:: sh

   make bench RUN=sizes VERIFY_DIR=WORK/verify

To see it fail against the released RTL, apply the patch without its RTL part
and run the same command:

.. code-block:: sh

   git apply --exclude=rtl/vtx_presel.sv eco/trial.patch

After its own events, ``sizes`` now sends 12 events that are restarted after
part of their records, then restarts on the second record, on the last record
and twice in a row, then 30 passing tracks followed by a restart with 12,
which must not overflow, and an overflow after a restart.

==============  ===================  ======================================
RTL             Runs                 Result
==============  ===================  ======================================
Released        ``sizes``            FAIL, 19 checks failed
Patched         all 12               12 pass (144 cycles an event, latency
                                     32 cycles)
==============  ===================  ======================================

The failing run reports wrong pair indices and records for the restarted
events::

   BENCH FAIL at 53332.4 ns: event 13 record 0: expected key=633 i=0 j=1 length=535 mass=43 overflow=0 last=1, got key=3280315 i=3 j=6 length=15079 mass=7 overflow=0 last=0
   BENCH FAIL at 54569.7 ns: event 16 record 0: expected key=940922 i=17 j=18 length=13454 mass=9 overflow=0 last=0, got key=940922 i=23 j=24 length=13454 mass=9 overflow=0 last=0
   bench: 0 of 1 runs passed

With the patched RTL every run passes::

   test=sizes: pass in 3 s
   bench: 12 of 12 runs passed

The reset simulation (``make reset-sim``) also passes with the patched RTL.
The sign-off of the trial runs the bench in Verilator too (run records
Release 1.2 and Release 1.3, section Trial change). The figures above were
seen again on the release 1.3 RTL.

Change list
-----------

The change is carried out on the release 1.5 layout by ``trial_changes.tcl``,
written by hand. It uses cluster 039 of the spare map (specification,
section Spare cells; Spare clusters), which lies at (670, 432) um beside the
framing registers and the preselection's track inputs, so that every net of
the change stays short.

=======================================  ====================================
Net of the release 1.5 netlist           Signal
=======================================  ====================================
``net37465``                             ``trk_valid`` behind its input buffer
``net37464``                             ``trk_sop`` behind its input buffer
``net24659``                             ``trk_ready`` in the preselection,
                                         ahead of the two inverters and the
                                         output buffer that take it to the
                                         port
``u_presel.open_q``                      Q of ``u_presel.open_q``
``u_presel.r0_first``                    Q of ``u_presel.r0_first``, which
                                         drives D of ``u_presel.s1_first``
``net31523``                             A branch of the core reset 24 um from
                                         the cluster's flip-flop, with four
                                         loads
=======================================  ====================================

The list frees the used spare inputs from their ties, then connects:

==================  =========  ==============================================
Spare cell          Pin        Net
==================  =========  ==============================================
``nand_1``          A, B       ``net37465``, ``net37464``
``nand_1``          Y          new ``trial_valid_sop_n``
``oai``             A1, A2     ``net24659``
``oai``             B1         ``u_presel.open_q``
``oai``             Y          new ``trial_ready_open_n``
``nor_0``           A, B       ``trial_valid_sop_n``, ``trial_ready_open_n``
``nor_0``           Y          new ``trial_restart_d``
``flop``            D          ``trial_restart_d``
``flop``            RESET_B    ``net31523``
``mux``             A0         ``u_presel.r0_first``
``mux``             A1, S      the flop's Q (``spare_039_flop_scan_q``)
``mux``             X          new ``trial_first_or``
``buffer``          A, X       ``trial_first_or``, new ``trial_s1_first_d``
==================  =========  ==============================================

The O21AI with both A inputs on one net serves as a second NAND2. The
cluster's two NAND2 abut, and with both in use the router could not take the
first one's output clear of the second one's input (a Metal1 short and two
spacing faults at their common edge).

D of ``u_presel.s1_first`` moves from ``u_presel.r0_first`` to
``trial_s1_first_d``. The flop keeps CLK, SCE and SCD, and its Q still feeds
the next scan input of its chain. A multiplexer with A1 and S on the same net
gives ``r0_first | r0_restart`` in one cell, and the buffer drives the
220 um net to ``s1_first``.

The patched synthesis names the new register ``u_presel.r0_restart``, so the
equivalence step pairs ``spare_039_flop`` with it (the ``# pairs:`` line of
the list). The ``# spares:`` line names the spare cells in use for the
floorplan check.

Running the trial
-----------------

Run the whole trial from committed files with::

   make metal-trial

It copies the committed project into ``build/balvi_vtx/metal_trial``, applies
the patch there, synthesizes the patched RTL, carries the list out on the
release layout with the metal-only stage, signs the result off with
``signoff/balvi_vtx_metal.toml`` and runs the project's checks on it. The
results are in run records Release 1.2 and Release 1.3, section Trial
change.
