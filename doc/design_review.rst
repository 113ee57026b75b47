Design review
=============

Four reviews of the plan found the faults below, each with a failing case.
The plan was changed as stated, and every finding is covered by a testbench
run, an assertion or a flow run. Run names are the testbench's ``+test=``
names (see Verification, section Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A lane that keeps its parked track across a round change forms
       (1,4), (2,4), (3,4), (2,5), (3,5) and (3,6) again at each of the
       seven round changes of a 32-track event: 538 pairs in place of 496,
       and one strong pair can fill two records.
     - The first beat of each round carries a round-start flag that
       clears every lane's parked track.
     - Scoreboard fails on a pair reported twice in every run;
       ``round_boundary`` sends a strong pair across a round boundary.
   * - R2
     - serious
     - One merge snapshot taken at the event's start and held until its
       last record leaves is held about 195 cycles, so 32-track events run
       at about 0.77 MHz.
     - Each lane has a working list and a snapshot list. Only the event's
       end beat waits for the snapshot credit.
     - ``workload`` prints ``FIGURE event_cycles`` (limit 150).
   * - R3
     - serious
     - Ranking on significance computed as a divide after a square root,
       with decay length and pT also divided in the lane, puts the
       insertion near cycle 33 and the latency near 43.
     - The key is the signed squared significance with one divider on its
       path. pT is computed once in the preselection and stored. Decay
       length and mass run in parallel with the key.
     - ``latency``; the lane depth of 30 is fixed in the specification.
   * - R4
     - serious
     - The latency counts from the lane inputs, which the testbench can't
       see.
     - The specification fixes ``C(N)``, the cycles from ``trk_eop`` at an
       idle core to the last beat at the lanes. An RTL assertion holds the
       scheduler to it.
     - ``latency`` prints ``FIGURE latency_cycles`` for events of 2 to 32
       tracks.
   * - R5
     - serious
     - Software clears ``run`` and writes a table while lanes still read
       it, so a read or the write is lost. With ``rst_n`` held, a table
       access waits forever and ``ahb_hreadyout`` stays low.
     - Table accesses are decided in the ``clk`` domain and granted only
       while the core is idle, otherwise ERROR. They are not posted, and a
       waiting access ends with ERROR when ``rst_n`` asserts.
     - ``tables`` and ``reset_core``.
   * - R6
     - serious
     - A small event behind a 32-track event waits behind eight records,
       and a run of 5-track events adds two cycles of delay an event.
     - Covered by the R2 rule: the end beat waits for the previous
       snapshot, so the merge never queues.
     - ``mixed`` checks the latency of every event.
   * - R7
     - serious
     - ``hresetn`` synchronised inside the block holds the slave two extra
       edges, so a transfer in the first cycle after reset is lost while
       ``ahb_hreadyout`` reads 1.
     - The fabric uses ``hresetn`` as it comes, with an input delay on
       ``hclk`` so that recovery and removal are timed.
     - ``reset_fabric`` writes and reads in the first ``hclk`` cycle after
       release.
   * - R8
     - serious
     - In shift, a 0 shifted through the reset synchroniser resets the
       core in the middle of the shift.
     - ``vtx_reset_sync`` passes the raw pin while ``test_mode`` is 1, and
       the tester holds both resets high.
     - Scan shift simulation through every chain of the routed netlist;
       ``reset_core`` checks that ``test_mode`` takes ``rst_n`` past the
       release chain.
   * - R9
     - serious
     - Choosing ``LANES`` as the count nearest 105,000 cells can give three
       lanes, which need 187 cycles an event.
     - ``LANES`` is 4, or 5 with a fifth strip if that comes nearer
       105,000 cells, and never below 4.
     - Cell count of the first synthesis; ``workload``.
   * - R10
     - serious
     - At 62% a lane needs about 0.80 mm2 and an arm offers 0.71 mm2 a
       lane, so the arms start near 69% and the southwest quarter near 48%.
     - The inner lane of each arm extends about 0.12 mm into the southwest
       quarter, and no region starts above 66%.
     - Placement run with the floorplan check's density per region.
   * - R11
     - serious
     - The cell ceiling of 210,000 lets synthesis hold twice the planned
       size.
     - No change: the ceiling is twice the estimate because synthesis
       settings alone move the count by half. The planned 105,000 stays in
       the specification and the README.
     - Cell count at every synthesis, against 105,000.
   * - R12
     - minor
     - Equal keys from different lanes have no defined order, and a key
       saturated low equals an empty entry.
     - Order by key, then lower ``(i, j)``, in lanes and merge, with a
       valid bit on every entry.
     - ``saturate``, against the model.
   * - R13
     - minor
     - The invalid-geometry flag could never reach a record, because such
       pairs are not inserted.
     - Such pairs are counted in ``GEOM_REJECTS``.
     - ``geometry`` reads the counter over AHB-Lite.
   * - R14
     - minor
     - The SRAM read margin was taken from the fastest Liberty entry. At
       0.2 ns clock slew and 5 fF with a scan flop's setup it is about
       0.15 ns.
     - Read data is registered at the macro pins with no logic in front.
       The macro clock arrival is checked against its read registers right
       after the clock tree, and useful skew is allowed.
     - Report of every macro read path after the clock tree.
   * - R15
     - minor
     - The limits hold no goal for insertion delay and skew, and the
       plan's unit sizes added up to 106,000.
     - Sizes corrected. Insertion delay and skew are measured by the
       project's clock script at the derated slow corner, counting the
       macros' clock pins.
     - Clock script on the routed database.

Second review
-------------

These cases were found by reading the plan against the requirements. Each
was checked against the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A five-track event behind a 32-track event ends with a one-track
       round that forms no pair. Holding that end beat for the snapshot
       credit puts the first candidate about 78 cycles after the last
       pair. Events of 9 and 13 tracks fail alike, while isolated events
       pass.
     - A final one-track round is never sent, and the end flag is on the
       last beat that forms a pair.
     - ``latency`` runs 5, 9 and 13 tracks right behind a 32-track event.
   * - S2
     - serious
     - Software sets ``run`` and writes a table one or two ``hclk`` cycles
       later. The fabric still sees a stale idle status and admits the
       write, which then collides with the lanes' lookups.
     - Admission is decided in the ``clk`` domain when the request
       arrives. A granted access holds off the scheduler until it is
       done, otherwise the access ends with ERROR.
     - ``tables`` writes a table right after setting ``run``.
   * - S3
     - serious
     - A cut written in the middle of an event applies from some track
       onwards, so the stored list matches neither setting.
     - The preselection samples both cuts when it accepts ``trk_sop``. A
       cut write completes only once the core holds the value and applies
       from the next event.
     - ``tables`` changes a cut during an event.

Spare cells and metal-only changes
----------------------------------

The plan for spare cells and a metal-only change was reviewed once, before
the design work of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A plain spare flip-flop used by a change is in no scan chain and on
       no balanced leaf (leaves carry up to 8 sinks and a change may add no
       buffer), so the fixed logic loses full scan and its clock is
       unbalanced.
     - Each cluster's flip-flop is a scan flip-flop with a reset, on its
       region's tree and stitched into a chain from the start, data input
       on a tie. A change reconnects data, output and reset only.
     - Scan shift simulation and clock check on the release 1.2 layout and
       on the trial change (run record Release 1.2, sections Spare cells
       and Trial change).
   * - S2
     - serious
     - The project's equivalence step pairs registers by name and refuses
       unread registers, so unused spares fail it, and the used spare
       matches no register of the patched synthesis.
     - The step takes unused spare registers as spares and, in a change,
       gives the used spare the name of the new register.
     - Equivalence on the release 1.2 layout and on the trial change (run
       record Release 1.2).
   * - S3
     - serious
     - A rerouted long net into a small spare input breaks the antenna
       ratio, and the flow's mend, a diode, is a new base-layer cell.
     - Each cluster holds a free antenna diode. The metal-only stage mends
       a fault with that diode and stops on any fault left.
     - Antenna check of the trial change (run record Release 1.2, section
       Trial change).
   * - S4
     - serious
     - The new register one spare gate behind another register misses hold
       at the fast corner, and the change can add no delay cell.
     - Each cluster holds two delay cells for hold.
     - Hold at every corner in the trial's sign-off (run record Release
       1.2, section Trial change).
   * - S5
     - serious
     - The change's routing moves neighbouring wires and the clock trunks.
       A trunk pin reached by a longer jog breaks the pin-access limit,
       which the ECO stage mends only by moving cells.
     - The metal-only stage holds every other net's wiring, reports any
       that moved, and the trunk check passes after it.
     - Trunk check and moved-net report of the trial change (run record
       Release 1.2, section Trial change).

Clock gating for power
----------------------

The plan for clock gating in release 1.3 was reviewed once, before the design
work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The overflow flag travels with the event's end beat, which the
       scheduler sends with valid low after 0- and 1-track events. A bank
       gated on the pair's valid alone never loads it, so the empty record
       after an overflowing event carries a stale overflow bit.
     - Every bank opens on every cause that writes it, end beats included
       (lane stage 0 and the broadcast payload on ``valid | end``), and no
       gated register is read under a flag that did not open its gate.
     - Lockstep comparison with the released RTL over 33-, 0-, 40- and
       1-track events (``make lockstep``), which fails with the end beat
       left out of stage 0's enable (``make lockstep-fault``), and sign-off's
       gate simulation of the bench from all ones (run record Release 1.3).
   * - P2
     - serious
     - One gate at the level above a 300-flop bank's leaf buffers drives
       about 38 of them, against the fanout limit of 8 and the 0.5 ns clock
       transition.
     - Each gate drives one root buffer and its bank's subtree, and the
       enable's budget allows for the gate's earlier clock.
     - Sign-off's electrical, clocks and slack checks (gating slack in both
       modes), the clock check at three corners and the trunk check, which
       fails a gate that drives registers directly (run record Release 1.3).
   * - P3
     - serious
     - A power goal on the whole workload run passes once the table load
       stops drawing, even with every enable in the stream stuck open, and
       the stream's IR drop of 1.04% on release 1.2 is hidden by the
       whole-run figure.
     - Sign-off's power window is the stream, with the goal of 330 mW on
       it, the idle window has a configuration of its own, and the
       stream's IR drop is held to the block's 1.0%.
     - Sign-off's power and IR checks on the stream, idle and whole-run
       windows of the release 1.2 and 1.3 layouts (run record Release 1.3,
       section Power).
