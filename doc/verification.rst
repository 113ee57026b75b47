Verification
============

The top-level testbench ``balvi_vtx_tb`` drives ``balvi_vtx`` through its
ports alone and checks every candidate record against a reference model. The
model is written from the specification, independently of the RTL, and
follows its integer steps bit for bit. The bench keeps the top's parameter
defaults (``LANES`` = 4), holds ``scan_en`` and ``scan_in`` at 0, and holds
``test_mode`` at 0 except for one core reset in ``reset_core``. It reads no
file and writes none.

Reference model
---------------

The package ``vtx_model_pkg`` holds one function for each step of the
specification: the pT code and the two cuts of the preselection, the table
addresses, the pair arithmetic with its key, decay length and mass, the
candidate order, the beat count ``B(N)``, and the expected contents of the real
tables. ``event_records`` takes an event's stored track words and returns its
records in order, with its count of geometry rejects.

The key is limited to 8,388,607 in both shift directions. With a shift of -1
or -2 the quotient alone can exceed the s24 range, and the specification,
section Pair arithmetic, writes the limit on the left shift only. The RTL
agrees with the model on this point.

The model was checked on its own before the RTL existed. Its keys, decay
lengths and masses were compared with a floating-point evaluation of the same
formulas on 200,000 random pairs, its key order with the real significance on
100,000 pairs, and ``B(N)`` with a step-by-step replay of the lane pairing for
``N`` = 0 to 40 on four and five lanes, which also showed every pair formed
exactly once.

Bench structure
---------------

===================  ==========================================================
Part                 Job
===================  ==========================================================
``vtx_tb_pkg``       Failure reporting, a random generator that gives the same
                     numbers in every simulator, and the expected-event class
``vtx_ahb_master``   AHB-Lite master with overlapped address and data phases,
                     a second slave on the bus that holds ``ahb_hready`` low
                     in its own data phases, and a monitor of the slave's
                     responses. It keeps the time of the edge that ends each
                     data phase, at which the answer is taken
``balvi_vtx_tb``     Clocks, resets, track generator and driver, the two port
                     monitors, register and table access, and the runs
===================  ==========================================================

``clk`` runs at the ``+period_ns`` plusarg (6.652 ns by default) and ``hclk``
at 24.95 ns, started 3.7 ns late so that the two drift against each other.
Three steps slow ``clk`` while no event runs: to 40 ns in ``reset_fabric``,
100 ns in ``tables`` and 200 ns in ``reset_core``. The core side of every
crossing then answers more slowly than the fabric asks. This is the only way
to reach the guards of the handshakes that wait for an acknowledge to fall,
and at 200 ns the fabric's part of the bring-up after ``rst_n`` fits in one
``clk`` cycle, so the bench can count the core's own edges exactly.

The track monitor frames events exactly as the preselection does, from the
accepted records alone. At ``trk_eop`` it asks the model for the expected
records. Where the specification allows more than one outcome, the event gets
one expectation per outcome: a cut write under way when ``trk_sop`` is
accepted gives the old and the new cuts, and a table write that races the
start of an event gives the old and the new table. Around a cut change the
generator places some tracks between the two settings, and each of them is
set apart by the significance cut, the curvature cut or both. Every record must then
match at least one of the expectations that have matched so far, so an event
never mixes two settings.

Checks
------

=====================================  ========================================
Check                                  Rule
=====================================  ========================================
Records                                Every record equals the model's, in
                                       order, with ``cand_last`` on the last
                                       and the overflow and empty flags
Pairs                                  No pair ``(i, j)`` is reported twice in
                                       one event
Hold                                   ``cand_data`` and ``cand_last`` stay
                                       stable while ``cand_valid`` is high and
                                       ``cand_ready`` low
Spurious records                       No record while no event is expected
Completion                             Every expected record has arrived when
                                       the run ends
Open event                             ``trk_ready`` stays high while an event
                                       is open (not checked around resets)
Core reset                             ``trk_ready`` and ``cand_valid`` are low
                                       0.1 ns after ``rst_n`` falls, before any
                                       ``clk`` edge, and while it is asserted
AHB-Lite                               ERROR takes two cycles, IDLE and BUSY
                                       get OKAY with no wait, the slave is
                                       ready and OKAY during ``hresetn``, no
                                       transfer waits more than 2,000 cycles,
                                       and a transfer held by the other
                                       slave's wait states starts only when
                                       ``ahb_hready`` rises
Counters                               ``EVENTS``, ``GEOM_REJECTS`` and
                                       ``STATUS`` match the bench's own counts
                                       once the traffic has drained
Counter reads during traffic           A read of ``EVENTS`` returns a count
                                       that the core held at some time in the
                                       16 ``hclk`` cycles before the edge that
                                       ends the read, and a read of
                                       ``GEOM_REJECTS`` lies within the bounds
                                       of the same window (below)
Watchdog                               A run fails after 200,000 ``clk``
                                       cycles
=====================================  ========================================

A run ends with ``BENCH PASS`` only when every check has passed. A failed check
prints ``BENCH FAIL`` with the time and the event, and after 20 failures the
run stops.

Counter reads during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface guide (sections GEOM_REJECTS and EVENTS, and Outcomes where
requests meet) says that a read returns the core's count of at most 16
``hclk`` cycles earlier, and the specification (section Status) says the
same. Neither names the point at which the fabric takes its copy, so a read
during traffic has no single right value, and the bench checks the window.
It keeps the core's counts over time: ``EVENTS`` rises at the ``clk`` edge
at which an event's ``cand_last`` record is accepted and falls to 0 when
``rst_n`` asserts. ``GEOM_REJECTS`` lies at least at the rejects of the
finished events, with the fewest that their allowed outcomes give, and at
most at the rejects of every event whose ``trk_eop`` was accepted, with the
most. A read of ``EVENTS`` passes when its value is one that the count held
at some time from 16 ``hclk`` cycles before the edge that ends the read's
data phase up to that edge. A read of ``GEOM_REJECTS`` passes when its value
lies between the lowest bound and the highest bound of that window.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

``FIGURE event_cycles`` is the mean spacing of the ``cand_last`` handshakes of
32-track events in steady state, taken over the last 16 of 24 back-to-back
events.

For each event the bench estimates the cycle ``L`` in which its last beat
reaches the lane input registers:

``L = max(E + 18 + B(N), L' + B(N), R' + 4)``

where ``E`` is the cycle in which ``trk_eop`` was accepted, ``L'`` the estimate
for the previous event and ``R'`` the cycle after the previous ``cand_last``
handshake. The first term is ``C(N)`` of the specification, the second holds
because the scheduler issues one beat a cycle, and the third is the snapshot
credit. The specification gives no figure for the path from a returned credit
to an end beat at the lanes, so the bench uses 4 cycles as a lower bound, and
its estimate can only come out late. The latency of an event is the cycle of
its first ``cand_valid`` less ``L``, and it must not exceed 40.

``FIGURE latency_cycles`` is the worst latency of the isolated events of 2 to
32 tracks, where ``L = E + C(N)``. Because the lane and merge depths are fixed,
these latencies must also be equal for every ``N``, which catches a wrong
``B(N)`` such as a final one-track round.

Runs
----

Every run starts with both resets, checks the register reset values, and
loads the tables. A windowed load writes 96 trigonometric and 32 cosh
entries, and the run's tracks then come from a phi window of 4,096 (or its
opposite direction) and an eta window of 2,048, so that they reach no other
entry. The bench fails an event whose pairs would read an entry that it has
never written, because such an entry holds an unknown value in a four-state
simulation and at a gate-level start. Every run ends by draining
the traffic and checking the counters.

==================  ===========================================================
Run                 What it does
==================  ===========================================================
``workload``        24 back-to-back events of 32 passing tracks with the real
                    tables, and ``FIGURE event_cycles``
``latency``         Isolated events of 2 to 32 tracks at an idle core, with
                    ``FIGURE latency_cycles``. Then 32, 5, 9, 13, 32, 13, 9, 5
                    and 2 tracks back to back, with the latency limit on each
``random_tables``   Random table words, three random cut settings and 42
                    random events with gaps in ``trk_valid``. The second
                    setting draws ``sigma_d0`` up to 9,000 and the third eta
                    over 48,000, so that the lanes limit ``sigma_d0`` to 4095
                    and the cosh address to 255
``stalls``          Random back-pressure on ``cand_ready``, then a stall of
                    3,000 cycles that fills the event buffer (``trk_ready``
                    must fall), then four events whose pairs are all in lane
                    0 with their first record held for six cycles, then
                    ``run`` cleared in mid-traffic (at most two events may
                    finish)
``sizes``           Events of 0, 1, 2, 32, 33, 40 and 64 passing tracks, all
                    tracks failing, an overflow event whose pairs are all
                    geometry rejects, tracks with ``d0`` of -32768, records
                    outside an event, and ``trk_sop`` inside an open event
``mixed``           60 events of 0 to 36 tracks back to back, with the latency
                    limit on each. While they run, ``EVENTS`` and
                    ``GEOM_REJECTS`` are read in turn over AHB-Lite, eight
                    back-to-back reads at a time, each checked as a counter
                    read during traffic, and the reads of ``EVENTS`` must see
                    at least 30 different counts. The reads take no random
                    numbers, so the events are those of the run without them
``reset_core``      ``rst_n`` alone in mid-traffic under back-pressure, a table
                    write and a cut write during the reset, a table write in
                    the first ``hclk`` cycle after release, then traffic. Then
                    ``rst_n`` asserted while a table write waits for the core,
                    which must end with ERROR and change nothing. Then ``rst_n``
                    with ``test_mode`` at 1 while ``cand_ready`` holds a
                    record, released between two ``clk`` edges, and traffic.
                    Then, with ``clk`` at 200 ns, the ``clk`` edges from the
                    release of ``rst_n`` to ``trk_ready`` with ``test_mode`` at
                    0 and at 1, which must differ by the two edges of the
                    release chain. Then, eight times: three events, a read of
                    ``EVENTS`` that must return their count, ``rst_n`` held
                    for 20 ``hclk`` cycles and released one eighth of an
                    ``hclk`` cycle later each time, and 64 back-to-back reads
                    of ``EVENTS`` and ``GEOM_REJECTS`` that start about three
                    ``hclk`` cycles before the release, each checked as a
                    counter read. The core counted nothing in their windows,
                    so every read must return 0, also while the core comes up
                    and the fabric takes its first copy. Last, 25 short
                    pulses of ``rst_n`` in traffic (below)
``reset_fabric``    ``hresetn`` alone in mid-traffic: at most two events finish
                    while ``run`` is 0, and the register reset values and the
                    reset cuts take effect. A write and reads start in the
                    first ``hclk`` cycle after release. Then ``hresetn`` while
                    a table write waits: every lane must hold one value, old or
                    new, and the traffic must follow it. Then, with ``clk`` at
                    40 ns, ``hresetn`` while a table read is served, at five
                    delays: the next read of every lane must return the table
``tables``          Full tables read back from every lane, transfers that must
                    answer ERROR (sizes, alignment, unmapped addresses, table
                    reads with ``LANE_SEL`` of 4 to 7), transfers between the
                    other slave's wait states, which write to the same
                    addresses while ``ahb_hsel`` is low, read-only registers
                    and reserved bits, table access while an event is
                    processed, a ``COSH`` write one and two ``hclk`` cycles
                    after ``run`` = 1 with an event waiting, eight
                    back-to-back table reads with ``clk`` at 100 ns, and cut
                    writes that complete inside an open event
``saturate``        ``sigma_d0`` of 0 to 2, so that keys saturate and tie.
                    Then ``COSH`` entries of 0xFFFF and pT of 64 GeV or more, so
                    that every pair mass saturates at 4095
``geometry``        Parallel and antiparallel tracks, and the exact
                    ``GEOM_REJECTS`` count
``round_boundary``  Events with one strong pair across a round boundary, such
                    as tracks 3 and 4, 7 and 9, or 0 and 31
==================  ===========================================================

Short core resets in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane depth assertion at the end of ``vtx_lane`` checks that every end
beat fills the lane's snapshot 30 cycles after it enters the lane. A core
reset flushes the lanes, so the assertion must not look back across one. The
last phase of ``reset_core`` gives it pulses of ``rst_n`` that end well inside
its 30 cycles. Events of 0 to 33 passing tracks stream in with ``cand_ready``
low one cycle in five. ``rst_n`` falls at a random point of a ``clk`` cycle, 8
to 14 cycles after a ``cand_last`` handshake. An event that waits for the
snapshot credit sends its end beat about 8 cycles after that handshake, so
many of the falls come just behind an end beat. ``rst_n`` then stays low for 0
to 24 ``clk`` edges, each length once in a random order, and a pulse of no
edges rises before the next edge. After each pulse two more events must give
the model's records, and the counters must match.

The phase takes ``reset_core`` to 33,162 ``clk`` cycles, and the twelve runs
to 10.8 s together in sign-off's Verilator build, against the 40 s that
sign-off allows. Run record Release 1.5 (section Bench) shows the phase
failing on the RTL before the mend of the lane depth assertion.

Running the bench
-----------------

Run every entry from the project root:

.. code-block:: sh

   make bench
   make bench RUN=latency
   make reset-sim
   make reset-pins

``make bench`` reads the runs from the bench's plusargs in ``design.json``
and runs each in the four-state simulator that tools/ names, with the kit's
models of the SRAM macros and of the clock gate cell. It prints one line a
run with its figures and writes its log to ``build/verify/bench``. The target
fails unless every run exits cleanly and ends with ``BENCH PASS``. A run is
selected by ``+test=NAME`` and takes ``+seed=N`` (default 1) for its random
choices. Sign-off builds the same runs with Verilator.

Results
-------

On the current RTL every run passes, in Verilator in sign-off's ``bench``
check and in the four-state simulator with ``make bench``. The CPU times
are Verilator's, from the release 1.5 record run (run record Release 1.5).

==================  ========  ==============  ==============================
Run                 Result    CPU time (s)    Figure
==================  ========  ==============  ==============================
``workload``        pass      0.92            ``event_cycles`` 144
``latency``         pass      0.53            ``latency_cycles`` 32
``random_tables``   pass      0.86
``stalls``          pass      0.58
``sizes``           pass      0.29
``mixed``           pass      0.45
``reset_core``      pass      1.20
``reset_fabric``    pass      0.42
``tables``          pass      1.06
``saturate``        pass      0.33
``geometry``        pass      0.25
``round_boundary``  pass      0.27
==================  ========  ==============  ==============================

The runs take 7.2 s of simulation together, against the 40 s that
sign-off allows.

Events that wait for the credit show a latency of 36 cycles against the
estimate, which puts the design's credit path at 8 cycles, 4 more than the
bench assumes.

The ``workload`` run has 27,052 ``clk`` and 7,211 ``hclk`` cycles, which
set the stream window of the power check. The counter reads of ``mixed`` and
``reset_core`` give these figures:

==================  ============================================================
Run                 Counter reads
==================  ============================================================
``mixed``           1,040 reads while the events run. ``EVENTS`` takes all 60
                    counts, 159 reads return a count behind the core's, and
                    the oldest value read is 8.4 ``hclk`` cycles old, against
                    the limit of 16
``reset_core``      512 reads around the eight releases, every one 0. With
                    the short pulses after them the run ends at ``clk`` cycle
                    33,162 in Verilator
==================  ============================================================

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs
and asks for 90% of each. In the release 1.5 record run the bench covers 889
of 889 lines and 354 of 355 branches, all but the saturation of
``GEOM_REJECTS`` (``vtx_merge.sv``). The figures below come from the sign-off run
``--only coverage -j 4`` on commit 5763580, first with the bench as committed
and then with the bench changes described above, which are not yet committed.

==========  ==========================  ==========================
Measure     Committed bench             Changed bench
==========  ==========================  ==========================
Lines       896 of 897 (99.9%)          897 of 897 (100%)
Branches    339 of 347 (97.7%)          346 of 347 (99.7%)
==========  ==========================  ==========================

The committed bench missed these points, and the changed runs reach them:

=====================================  ========================================
Point                                  Reached by
=====================================  ========================================
``vtx_ahb``: a data phase that ends    ``tables``, transfers between the other
while ``ahb_hready`` is low            slave's wait states
``vtx_lane``: cosh address limited     ``random_tables``, third cut setting
to 255
``vtx_lane``: ``sigma_d0`` limited     ``random_tables``, second cut setting
to 4095, parked and beat track
``vtx_lane``: ``d0`` of -32768         ``sizes``
negated
``vtx_reset_sync``: ``test_mode``      ``reset_core``, last reset
passes ``rst_n``
``vtx_cdc``: ``resync`` seen while     ``reset_fabric``, ``hresetn`` during a
the core still serves a request        table read with ``clk`` at 40 ns
=====================================  ========================================

With the counter reads of release 1.4 on the release 1.3 RTL, the sign-off
run ``--only bench,coverage -j 1`` measured 886 of 886 lines (100%) and 349
of 350 branches (99.7%), the one branch below missing (run record Release
1.4).

One branch stays uncovered: the saturation of ``GEOM_REJECTS`` at
0xFFFFFFFF (``vtx_merge``). It needs 2^32 geometry rejects, about 10^9
``clk`` cycles at four rejects a cycle, which no quick run can afford. Because
an input can reach it, it is not excluded, and it remains unchecked.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in the control logic,
and the bench must catch 26 and 14 of them. A mutant that a proof shows to
change no output is replaced. Every figure below comes from the sign-off run
``--only mutants -j 4`` on commit 5763580, with the seed given.

==================================  ======  =================  =================
Bench                               Seed    All modules        Control logic
==================================  ======  =================  =================
As committed                        1       26 of 30 (86.7%)   18 of 20 (90%)
First changes                       1       27 of 30 (90%)     19 of 20 (95%)
First changes and ``saturate``      1       28 of 30 (93.3%)   19 of 20 (95%)
First changes and ``saturate``      2       26 of 30 (86.7%)   18 of 20 (90%)
Final, not committed                1       28 of 30 (93.3%)   19 of 20 (95%)
Final, not committed                2       29 of 30 (96.7%)   19 of 20 (95%)
==================================  ======  =================  =================

Every survivor was read, and where an input can show it, a step was added
that catches it. These survivors are now caught:

============================================  =========================================
Mutant (seed)                                 Caught by
============================================  =========================================
``cand_valid`` never reset, ``vtx_merge``     ``reset_core``: ``rst_n`` falls while
(1)                                           ``cand_ready`` holds a record, and
                                              ``cand_valid`` must be low 0.1 ns later
Bit 28 of event-buffer macro 2 stuck at       ``random_tables``: ``sigma_d0`` above
0, which is bit 12 of ``sigma_d0`` (1)        4095 changes the key
``table_ack_seen`` stuck at 0 in the          ``tables`` and ``reset_fabric``: with
launch of a table request, ``vtx_cdc``        ``clk`` slowed, the next read starts
(1)                                           while the acknowledge is high and gets
                                              the previous answer
Mass limit of lane 2 stuck at 0,              ``saturate``: every pair mass of the
``vtx_lane`` (1, after the first              last events saturates
changes moved the draws of
``random_tables``)
``chose`` stuck at 1 in the choice of         ``stalls``: events whose pairs are all
``cand_last``, ``vtx_merge`` (2)              in lane 0, with the first record held
``slot_take`` inverted in the load of         ``tables``: tracks that straddle the
the curvature cut, ``vtx_presel`` (2)         curvature cut alone
``test_mode`` stuck at 0 in the reset         ``reset_core``: the core leaves reset
pass-through, ``vtx_reset_sync`` (2)          two ``clk`` edges later than it must
Answer data loaded in every cycle but         ``tables``: with ``clk`` at 100 ns the
the answer, ``vtx_cdc`` (2)                   fabric takes the answer one ``clk``
                                              cycle after the acknowledge
============================================  =========================================

The survivors left change no output that any input can reach:

=========================================  ========================================
Mutant (seed)                              Why no input shows it
=========================================  ========================================
``tbl_req`` never reset, ``vtx_cdc`` (1)   A core reset in the cycle in which
                                           ``tbl_req`` is high holds it high
                                           until the reset ends, and the lanes
                                           repeat the granted access at every
                                           edge. A write writes the same word
                                           into its own entry again, and the
                                           lanes' reset drops a read's answer.
Shift and flags delay line of lane 1       The values reach the list only with an
never reset, ``vtx_delay`` (1)             insert, whose own delay line is reset,
                                           and they are replaced 14 cycles after
                                           the reset, long before the first pair.
``tbl_write`` loaded in every idle cycle   The value is used only after the grant
of the grant, ``vtx_cdc`` (1)              starts, and there it is the one loaded
                                           as the grant starts.
``last_round`` never reset,                It is loaded with every event start,
``vtx_sched`` (2)                          before its first use.
Read enable of the cosh macro of lane 3    A table write then also loads the
held during writes,                        macro's read register, which no pair
``vtx_sram_1p_256x16`` (2)                 uses (each pair reads afresh) and no
                                           table read returns (each read does its
                                           own access).
=========================================  ========================================

The RTL of release 1.5 changed the draw again, and its record run caught 29
of 30 mutants over all modules and 20 of 20 in the control logic. The one
survivor is ``tbl_req`` never reset (above). The clock gates of release 1.3
had changed the RTL and the draw too. Its record run
caught 29 of 30 mutants over all modules and 18 of 20 in the control logic
(run record Release 1.3). Two survivors are release 1.2's in ``vtx_cdc``
(``tbl_req`` never reset, and the ``tbl_write`` case match stuck at 1, which
acts as the grant's idle load above). The third, ``count_ack_seen`` inverted
in the logic of ``event_snapshot`` in ``vtx_cdc``, is new with this draw. It
loads the counter snapshot in the handshake's return phase, while the fabric's
acknowledge is still high, rather than once it has fallen, so the snapshot is
older (by one ``clk`` cycle in steady state, as shown below). The bench then read the counters only once the
traffic had drained, when both snapshots hold the same counts, and it was
locked in release 1.3, so no test could be added.

Release 1.4 adds the counter reads of ``mixed`` and ``reset_core``. A copy of
the RTL with this mutation written into ``vtx_cdc`` (``event_snapshot``
loaded while ``count_request`` is 0 and ``count_ack_seen`` is 1) shows why
the reads during traffic alone do not catch it. In steady state the mutant
loads the snapshot in every cycle of the return phase, and the last of them
is one ``clk`` cycle before the cycle in which the design loads it, so its
snapshot is at most one ``clk`` cycle older. ``mixed`` passes on that copy in the
four-state simulator: its oldest value read is 8.6 ``hclk`` cycles old
against 8.4 on the design, both within the 16 ``hclk`` cycles that the
interface allows. The interface defines no snapshot point, so no read during
traffic may fail it. The mutant does break the interface after a core reset.
The snapshot registers have no reset, and the design loads them with the
cleared counts while ``rst_n`` holds the handshake in its first phase, but
the mutant keeps the count from before the reset. When the fabric sees the
core's first request in the same ``hclk`` cycle as ``core_ready``, it copies
that old count, and reads return it for a few ``hclk`` cycles although the
core has counted nothing for more than 16 ``hclk`` cycles. ``reset_core``
fails on the copy: 12 reads of ``EVENTS`` after four of its eight releases
return 3, the count from before the reset. The copy was then discarded.

The sign-off run ``--only mutants -j 3`` on commit 8213120 with the bench
changes not yet committed, seed 1, caught 29 of 30 mutants over all modules
(96.7%) and 19 of 20 in the control logic (95%) (run record Release 1.4),
and the release 1.4 record run, with the bench committed, gave the same
figures.
The mutant ``count_ack_seen`` inverted in the logic of ``event_snapshot``
is now caught, by ``reset_core``. The same check with the committed bench,
on the same machine, gave release 1.3's figures again: 29 of 30 and 18 of
20, with the same three survivors. Two survivors are left, both release
1.2's in ``vtx_cdc`` and both explained in the table above: ``tbl_req``
never reset, and the case match of the grant's idle state stuck at 1 in the
logic of ``tbl_write``.

Reset simulation
----------------

The bench starts every run with both resets, so it never shows what the
design does from an unknown state. ``tb/reset_check_tb.sv`` does, in the
four-state simulator, where every register and SRAM word starts at X and the
clock gate cells are the kit's models. Both clocks run for 20 ``clk`` cycles
before ``rst_n`` and ``hresetn`` are asserted. ``hresetn`` is released on an
``hclk`` edge and ``rst_n`` between two ``clk`` edges. Once the releases have
passed the two-edge chains, the testbench checks at every edge of its clock,
for 800 ``clk`` and at least 200 ``hclk`` cycles, that none of ``trk_ready``,
``cand_valid``, ``cand_last``, ``scan_out``, ``ahb_hreadyout`` and
``ahb_hresp`` is X or Z. It also counts the cycles with an unknown bit on
``ahb_hrdata``, which carries no meaning outside a read and so only gets
reported. When ``trk_ready`` has risen it writes 1 to ``CTRL`` and sends one
event of one track, whose single record must be empty and last. The run
prints ``RESET PASS`` only when every planned cycle was checked and no check
failed.

``make reset-sim`` runs it three times: once as described, and once each
without ``hresetn`` and without ``rst_n`` (``+skip=hresetn`` and
``+skip=rst_n``). The two runs that skip a reset must fail with an X report,
or the target fails, so the check shows on every call that it can fail. The
results below are from ``make reset-sim`` on commit 5763580, with the
testbench not yet committed.

==========================  ================================================
Run                         Result
==========================  ================================================
Both resets                 Pass. ``trk_ready`` rises 23 ``clk`` cycles after
                            the checks start, 800 ``clk`` and 215 ``hclk``
                            cycles are checked with no X, and ``ahb_hrdata``
                            is never unknown
Without ``hresetn``         Fail as intended: ``ahb_hreadyout`` and
                            ``ahb_hresp`` are X in all 215 ``hclk`` cycles,
                            and ``trk_ready`` stays 0
Without ``rst_n``           Fail as intended: ``trk_ready`` and
                            ``cand_last`` are X in all 800 ``clk`` cycles
==========================  ================================================

Note that before the resets ``cand_valid`` already reads 0. An ``if`` on an
unknown condition takes its ``else`` arm in RTL simulation, so RTL hides some
unknowns that a netlist would show. Sign-off's gate-level simulation starts
the netlists from random values and from all ones, where no ``if`` can hide a
start value, but it was not run for the figures here.

Table pins across core resets
-----------------------------

``rst_n`` can fall at any instant, also inside the cycle in which the lanes
hold a granted table access or stage 1 holds a pair. The table macros take
their enable, write enable, read enable and address at the rising edge of
``clk``, so these pins must change only at that edge, whatever the reset
does. In every lane they are driven by the table request ``tbl_req_q``, which
is high for one cycle while a granted table write or read is in the lanes,
and by stage 1's pair flag ``s1_live`` (``s1_pair``), which enables both
macros for a read while a pair is in stage 1. A pin that moves between edges
can make a macro write the request's data into an entry that software never
addressed. ``tb/reset_pins_tb.sv`` (module ``reset_pins_tb``) checks the pins
directly. Because it watches the macros inside ``dut``, which the top-level
testbench may not do, it is a testbench of its own. It uses the bench's
AHB-Lite master and support package and the kit's models.

The testbench records the time of every rising edge of ``clk``. From the first
edge in the power-up reset to the end of the run, a change of ``A_MEN``,
``A_WEN``, ``A_REN`` or ``A_ADDR`` of ``u_trig_table.u_macro`` or
``u_cosh_table.u_macro`` in any lane at any other time is a failure. It is
reported with the lane, the macro, the pin, the time and both values.

Note that the check runs in zero-delay RTL simulation, so it checks when the
pins change, not whether they meet the macro's setup and hold window. The
wrong write itself cannot be seen there, because in a zero-delay simulation
the pins move together and the macro only samples them at the edge. The data
and mask pins (``A_DIN``, ``A_BM``) are not watched, and neither are the
event buffer's macros.

Write trials
~~~~~~~~~~~~

With the core idle and the track port quiet, the testbench loads all 256
entries of both tables with random words and then runs 40 trials:

#. Write one word of a random entry (``TRIG_LO``, ``TRIG_HI`` and ``COSH`` in
   turn).
#. Wait until lane 0 takes the granted write (``tbl_req_q`` rises), then
   assert ``rst_n`` between that edge and the next. The falls of three trials
   in four are spread over the cycle, and every fourth falls in the last
   400 ps before the edge.
#. Hold ``rst_n`` for 1 to 6 ``clk`` edges and release it between two edges.
#. Read ``STATUS`` until ``core_ready`` is 1, and wait 8 more ``hclk`` cycles.
#. In every lane (``LANE_SEL``), read back all three words of the written
   entry, the entries one above and one below it, the eight entries that
   differ from it in one address bit, and a slice of 8 entries that moves by 8
   with each trial.

At the end it reads back all 256 entries of both tables in every lane.

Traffic trials
~~~~~~~~~~~~~~

The testbench then writes ``CUT_SIG`` 0x20 and ``CUT_CURV`` 0x3000, sets
``CTRL.run`` and sends events of 4 to 32 tracks back to back, all of which
pass the cuts, with ``cand_ready`` held at 1. It runs 40 trials in this
traffic:

#. Wait 0 to 200 ``clk`` cycles, then until an edge after which some lane's
   ``s1_pair`` is 1.
#. Assert ``rst_n`` within that cycle, at offsets spread as in the write
   trials.
#. Hold ``rst_n`` for 1 to 6 ``clk`` edges, release it between two edges, and
   wait until ``trk_ready`` is 1.

The track port keeps its record through the reset, so traffic goes on at
once, and the rest of the cut event is discarded until the next ``trk_sop``.
After the last trial the testbench finishes the event under way, clears
``CTRL.run``, reads ``STATUS`` until ``idle`` is 1, and reads back all 256
entries of both tables in every lane. The traffic writes no table.

Checks
~~~~~~

=====================  ========================================================
Check                  Rule
=====================  ========================================================
Pins                   The pins above change only in the time step of a rising
                       ``clk`` edge
Written word           The write ends with ERROR or OKAY. After OKAY the word
                       holds the new value, after ERROR the old or the new
                       one, and every lane holds the same value
Other words            Every other word holds the value last written to it,
                       also after the traffic
Read-back coverage     Every entry has been read back in every lane
Pairs at the falls     At least half of the traffic trials assert ``rst_n``
                       while some lane's ``s1_pair`` is 1
Core start             ``trk_ready`` rises within 2,000 ``clk`` cycles after
                       each release in traffic
AHB-Lite               Every other transfer answers OKAY, and the master's
                       monitor checks the responses as in the bench
=====================  ========================================================

The run prints a line for each trial and the failed checks of each group of
trials, with the first of them. It ends with ``RESET PINS PASS``, or with
``RESET PINS FAIL``, the number of failed checks and the first of them, and a
non-zero exit. It takes ``+seed=N`` (default 1), ``+trials=N`` and
``+traffic_trials=N`` (default 40 each). It does not check the candidate
records, which the bench's ``reset_core`` run does.

``make reset-pins`` runs it twice on the current RTL. The second run
(``+fault=pins``) writes ``TRIG_LO`` of a random entry right after the tables
are loaded. When lane 1 takes the granted write, the run forces ``addr`` of
that lane's ``u_trig_table`` to another entry 0.4 of a cycle after the edge,
while the macro is enabled for the write, and releases it in the time step of
the next edge. The macro then writes the word at the forced entry. The run
prints what lane 1 holds at both entries and writes both again in every lane.
That run must end with exactly one failure, on ``A_ADDR`` of that macro, or
the target fails, so the target shows on every call that the pin check can
fail. It is a project check.

Results
~~~~~~~

On the current RTL the run passes in about 14 s. All 40 writes end with
ERROR and hold the new value, all 40 traffic falls find a pair in stage 1,
and 14,628 words are read back. Run record Release 1.5 (section Bench) gives
the runs, and those that show the pin check failing on the RTL before the
mend and on a copy with only the pair flag's reset put back.

Lockstep comparison with release 1.2
------------------------------------

The clock gates of release 1.3 must change no output. The equivalence step
and sign-off's ``rtl`` check compare the release 1.3 netlist with the release
1.3 RTL only, so ``verify/lockstep/balvi_vtx_lockstep_tb.sv`` compares the
RTL itself with the released RTL of release 1.2. ``make lockstep`` takes
the released RTL from commit f971c61 with ``git archive``, gives each of its
modules the prefix ``rel_`` and runs both copies side by side on the same
inputs. At every ``clk`` and ``hclk`` edge it compares every output port and
stops at the first difference with ``LOCKSTEP MISMATCH``, the port and both
values. A clone without the history of f971c61 fails the target.

==================  ============================================================
Traffic             What it covers
==================  ============================================================
Tables              Both tables of every lane loaded over AHB-Lite and read
                    back, and a read of lane 4, which answers ERROR
Event sizes         Events of 33, 0, 40 and 1 passing tracks, twice, the
                    second time with ``cand_ready`` stalls; the overflow
                    flag rides on the end beat after the 0- and 1-track events
Resets              ``rst_n`` alone and ``hresetn`` alone in mid-traffic, with
                    traffic again in the first cycles after each
Random              60 events of random size with random stalls, AHB polling,
                    cut writes and records outside an event
==================  ============================================================

The run ends with ``LOCKSTEP PASS`` only if records, empty records and
records with the overflow flag were all seen. Every register of both copies
starts from random values in two runs (``--two-state=random``) and from all
ones in a third. The two copies start from different random values, and
registers without a reset then show them on ``cand_data`` while
``cand_valid`` is low and on ``ahb_hrdata`` outside a read, so those runs
compare the data ports only where they are defined. The run from all ones
compares every bit at every edge. ``test_mode`` is held at 1 until the first
``rst_n`` falls, because a random start can leave the core's reset
synchronizer low, so that the core reset never falls and the gated banks keep
their start values through it.

``make lockstep-fault`` plants the fault of review finding P1 in a copy of
the RTL: lane stage 0's enable loses the end beat
(``stage_enable[0] = bc_valid``). The comparison must fail, and it does at
the 0-track event after the 33-track one::

   LOCKSTEP MISMATCH at 169070.6 ns on clk: cand_data new c000000000000000, released 8000000000000000

Both targets are project checks and run in CI. On this machine the three
runs take about 65 s and the fault run 11 s, one thread each (run record
Release 1.3).

What is not checked
-------------------

* That ``trk_ready`` is independent of ``trk_valid``.
* The saturation of ``GEOM_REJECTS`` and the wrap of ``EVENTS``, which need
  2^32 rejects or events.
* The point at which the fabric copies the counters, which neither the
  interface guide nor the specification defines. Counter reads are held to
  the 16 ``hclk`` cycles that the interface allows, so a copy up to that old
  passes, such as one taken a ``clk`` cycle early.
* Scan. The bench holds ``scan_en`` and ``scan_in`` at 0, and uses
  ``test_mode`` only around core resets.
* The crossings at clock ratios other than the nominal one and those of the
  three slowed steps, and glitches on ``hresetn``, which the interface
  forbids.
* Events at a slowed ``clk``. Only register and table accesses and resets run
  there.
* The reset simulation runs the RTL with quiet inputs, apart from one write
  and one event. It does not check a netlist, and it does not assert a reset
  during traffic.
* The setup and hold window of the table macros around a core reset, which a
  zero-delay simulation cannot show (`Table pins across core resets`_).
* The table macros' data and mask pins and the event buffer's macros across a
  core reset. ``reset-pins`` watches only the tables' enables and address.
* A table write that ``rst_n`` catches in the lanes and that still ends with
  OKAY. At the nominal clocks every such write in ``reset-pins`` ends with
  ERROR, so the rule that OKAY leaves the new value is never exercised.
