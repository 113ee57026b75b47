Balvi-VTX specification
=======================

Balvi-VTX is the two-track vertexing block of the second-level b-hadron
trigger. After each first-level accept the track fitter streams the event's
fitted tracks into the block. The block keeps the tracks that pass two
programmable cuts, forms every pair of kept tracks exactly once, computes the
transverse vertex, decay length, decay-length significance and massless pair
mass of each pair, and sends the event's eight most significant pairs to the
trigger decision block.

The design is one flat level, ``balvi_vtx``, built for IHP SG13G2 at the
derated slow corner. The core clock ``clk`` runs at 150.3 MHz (6.652 ns, the
4.81 Gb/s link rate divided by 32). The AHB-Lite fabric clock ``hclk`` runs at
40.08 MHz and is asynchronous to ``clk``.

The ports and registers are listed in the interface description
(Balvi-VTX interface). This document gives the behaviour, the number formats and
the cycle counts that the reference model and the testbench use.

Parameters
----------

================  =======  ====================================================
Name              Value    Meaning
================  =======  ====================================================
``LANES``         4        Vertex lanes (4 or 5, never below 4)
``SLOTS``         8        Events held in the event buffer
``MAX_TRACKS``    32       Tracks kept per event
``LIST_DEPTH``    8        Candidates kept per lane and sent per event
``SCAN_CHAINS``   32       Scan chains, fixed at the first synthesis
================  =======  ====================================================

Data flow
---------

A track record accepted on the track port passes the preselection
(``vtx_presel``), which applies the cuts, computes the track's transverse
momentum code and writes the passing tracks into the event buffer
(``vtx_evbuf``). The event buffer holds eight events in four two-port
256x32 SRAMs. The pair scheduler (``vtx_sched``) reads a complete event
back in rounds and sends one beat a cycle through the broadcast
(``vtx_bcast``) to the vertex lanes (``vtx_lane``). Each lane parks one track
of a round and pairs it with every later beat of the round. At the end of
the event each lane hands its list of eight best candidates to the merge
(``vtx_merge``), which sends the event's best eight on the candidate port.

The AHB-Lite slave (``vtx_ahb``) and the register file (``vtx_regs``) run on
``hclk``. Every crossing between ``hclk`` and ``clk`` is in ``vtx_cdc``.

Number formats
--------------

``sN`` is an N-bit two's complement integer and ``uN`` an N-bit unsigned
integer. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. ``sat16(v)`` limits ``v`` to the range -32768 to 32767, and
``min`` and ``max`` act on integers. ``isqrt(v)`` is the largest integer whose
square does not exceed ``v``. Every step below is exact integer arithmetic at
the width needed; no intermediate result wraps.

Track record
~~~~~~~~~~~~

The fitter sends one 128-bit record a cycle on ``trk_data``.

===========  =============  ======  =============================================
Bits         Field          Format  Unit
===========  =============  ======  =============================================
15:0         curvature      s16     Signed curvature; pT (GeV) = 16384 / abs(c)
31:16        phi            u16     Azimuth, 2 pi / 65536 rad
47:32        d0             s16     Transverse impact parameter, 1 um
63:48        z0             s16     Longitudinal impact parameter, 10 um
79:64        eta            s16     Pseudorapidity, 1/4096
95:80        sigma_d0       u16     Error of d0, 1 um
111:96       chi2           u16     Fit chi-square, 1/256
127:112      reserved       \-      Ignored
===========  =============  ======  =============================================

Stored track word
~~~~~~~~~~~~~~~~~

The preselection stores the record with the reserved field replaced by the
transverse momentum code ``pt``. Bits 31:0 go to event-buffer macro 0, bits
63:32 to macro 1, and so on.

===========  =============  ======
Bits         Field          Format
===========  =============  ======
111:0        as the record
127:112      pt             u16
===========  =============  ======

``pt = min(65535, floor(4194304 / abs(curvature)))``, and 65535 for a
curvature of 0. The unit of ``pt`` is 1/256 GeV. Note that
``abs(-32768)`` is 32768.

Candidate record
~~~~~~~~~~~~~~~~

The merge sends 64-bit records on ``cand_data``.

===========  =============  ======  =============================================
Bits         Field          Format  Meaning
===========  =============  ======  =============================================
23:0         key            s24     Signed squared significance, 1/16
28:24        i              u5      Index of the first track of the pair
33:29        j              u5      Index of the second track, ``j > i``
49:34        length         s16     Transverse decay length, 1 um
61:50        mass           u12     Pair mass, 1/16 GeV
62           overflow       \-      The event had more than 32 passing tracks
63           empty          \-      The event has no candidate; bits 61:0 are 0
===========  =============  ======  =============================================

A track's index is its position among the event's passing tracks, from 0.

Tables
~~~~~~

Each lane holds two tables, written over AHB-Lite. Their contents are free;
the meaning below is what software is expected to load, and the bench's
"real" tables follow it.

==============  ======  ========  ===========  ==================================
Table           Entry   Bits      Format       Expected content for entry ``e``
==============  ======  ========  ===========  ==================================
Trigonometric   64 bit  15:0      s16, 2^-14   ``sin`` of ``(e + 0.5) * 2 pi / 256``
                        31:16     s16, 2^-14   ``cos`` of the same angle
                        55:32     s24, 2^-16   ``1 / sin``, 0 where invalid
                        62:56     \-           Ignored
                        63        \-           Valid: ``abs(sin) >= 1/64``
Cosh            16 bit  15:0      u16, 2^-10   ``cosh((e + 0.5) / 64)``
==============  ======  ========  ===========  ==================================

Expected contents are rounded to nearest and limited to the field's range.

Preselection
------------

A record is accepted when ``trk_valid`` and ``trk_ready`` are both high at a
rising edge of ``clk``. Framing:

* A record with ``trk_sop`` opens an event. ``trk_sop`` and ``trk_eop`` may
  be on the same record.
* A record with ``trk_eop`` closes the open event.
* A record that arrives while no event is open and has no ``trk_sop`` is
  accepted and discarded. ``trk_sop`` on a record inside an open event is
  ignored, and the record is a track of that event.

A track passes when both cuts hold:

* impact significance: ``abs(d0) * 16 > CUT_SIG * sigma_d0``, where
  ``CUT_SIG`` is u8 with 4 fractional bits;
* transverse momentum: ``abs(curvature) < CUT_CURV``, where ``CUT_CURV`` is
  u16.

Both cuts are sampled when the record with ``trk_sop`` is accepted and hold
for the whole event. A cut write that has completed on AHB-Lite (see
Clock-domain crossings) applies from the next event whose ``trk_sop`` is
accepted after the write completes.

The first 32 passing tracks are stored, with indices 0 to 31. Further passing
tracks are dropped and set the event's overflow flag. An event with no
passing track is still stored, with a count of 0, and gives one empty record.

``trk_ready`` is high when the core is out of reset, its configuration is
loaded, and either an event is open or a free slot exists. It never depends
on ``trk_valid`` or ``trk_data``. An open event never stalls the port.

Event buffer
------------

The buffer has eight slots of 32 tracks. A track is at address
``{slot, index}`` in each of the four macros. Slots are filled and emptied in
order, as a queue. A slot is taken when ``trk_sop`` opens an event, and is
complete, with its count and overflow flag, once the event's last track is
written. It is freed when the scheduler has read its last beat. Port A only
writes and port B only reads. A slot belongs either to the preselection or
to the scheduler, so the two ports never meet on one address.

Pair scheduler
--------------

The scheduler takes the oldest complete slot when ``run`` (``CTRL.run``) is
1, no table access is granted, and it is between events. It then reads the
event in rounds. For an event of ``N`` tracks and ``L = LANES``:

* For ``N`` of 0 or 1 it sends a single end beat with no track.
* Otherwise round ``r`` starts at ``i = r * L`` and exists while
  ``N - i >= 2``. It sends the tracks ``i`` to ``N - 1``, one beat each, in
  index order. The first beat of the round carries the round-start flag.
  The last beat of the last round carries the end flag.

A final round of one track would form no pair, so it is never sent, and the
end flag stays on the last beat that forms a pair.

The number of beats of an event is

``B(N) = 1`` for ``N < 2``, else the sum of ``N - i`` over the rounds.

For ``N = 32`` and four lanes the rounds have 32, 28, ..., 4 beats, and
``B(32) = 144``. The scheduler issues one beat a cycle, with no idle cycle
between rounds or between events. When ``run`` falls, the current event is
finished and no new one starts.

Snapshot credit
~~~~~~~~~~~~~~~

Each lane hands its list to a snapshot at the end beat, and the merge
empties the snapshots. One credit stands for the snapshots. The scheduler
takes it when it issues an end beat and holds every end beat until it has
the credit. The merge returns the credit when it has sent the event's last
record (``cand_last`` accepted). Only the end beat waits: all earlier beats
of the next event are issued while the merge is still busy.

Vertex lane
-----------

Lane ``k`` clears its parked track on every round-start beat and parks the
beat at position ``k`` of the round (position 0 is the round-start beat).
Every later beat of the round that carries a track forms a pair with the
parked track ``p`` and the beat's track ``b``, so the pair is
``(i, j) = (p.index, b.index)``. A lane pairs nothing while it has no parked
track. Every pair of the event is formed exactly once, in one lane.

Pair arithmetic
~~~~~~~~~~~~~~~

The steps below use the stored fields of ``p`` and ``b``.

Table addresses::

    dphi  = (phi_b - phi_p) mod 65536               u16
    tidx  = dphi >> 8                               u8
    deta  = eta_b - eta_p                           s17
    cidx  = min(255, abs(deta) >> 6)                u8
    sin, cos, rsin, valid = TRIG[tidx]
    ch    = COSH[cidx]

A pair with ``valid`` = 0 is a geometry reject. It is counted in
``GEOM_REJECTS`` and never inserted; nothing else of it is used.

Momenta and vertex::

    qp    = min(4095, pt_p >> 2)                    u12, 1/64 GeV
    qb    = min(4095, pt_b >> 2)
    n     = d0_b * 16384 - d0_p * cos               s32
    x     = sat16(((n >>> 14) * rsin) >>> 16)       s16, um
    y     = sat16(-d0_p)                            s16, um
    px    = (qp * 16384 + qb * cos) >>> 14          s15
    py    = (qb * sin) >>> 14                       s15
    dot   = x * px + y * py                         s32
    pp    = px * px + py * py                       u28
    sp    = min(4095, sigma_d0_p)
    sb    = min(4095, sigma_d0_b)
    s2    = sp * sp + sb * sb                       u25

``(x, y)`` is the vertex in the frame of the parked track, ``(px, py)`` the
pair momentum in that frame, and ``dot`` their scalar product.

Key. ``norm(v)`` returns a 16-bit mantissa ``m`` and an exponent ``e`` for
``v > 0``: ``e = floor(log2(v))``, and ``m = v >> (e - 15)`` when ``e >= 15``,
else ``m = v << (15 - e)``, so that ``m`` lies in 32768 to 65535::

    a          = abs(dot)                           u32
    if a = 0:                      mag = 0
    else if pp = 0 or s2 = 0:      mag = 8388607
    else:
        (ma, ea) = norm(a)
        (mp, ep) = norm(pp)
        (ms, es) = norm(s2)
        Q   = floor(ma * ma * 2^24 / (mp * ms))     u26
        sh  = 2 * ea - ep - es - 20
        mag = min(8388607, Q << sh)   when sh >= 0
        mag = min(8388607, Q >> (-sh))   when sh < 0 (0 when -sh >= 26)
    key = -mag if dot < 0, else mag                 s24

The key is 16 times ``dot^2 / (pp * s2)``, the squared decay-length
significance, with the sign of the decay length. Only one divider lies on
the key path.

Decay length::

    P      = max(1, isqrt(pp))                      u14
    lmag   = min(32767, floor(a / P))
    length = -lmag if dot < 0, else lmag            s16, um

Mass::

    c      = max(0, ch * 16 - cos)                  u21
    w      = qp * qb                                u24
    m2     = (w * c) >> 13                          (1/64 GeV)^2
    mass   = 4095 when m2 >> 4 >= 2^24, else isqrt(m2 >> 4)      u12

Top-eight list
~~~~~~~~~~~~~~

Candidates are ordered by key, largest first, and among equal keys by the
lower ``(i, j)``, comparing ``i`` first. Each lane keeps a working list of
eight entries, each with a valid bit, in that order. A pair is inserted below
every valid entry whose key is greater than or equal to its own, because a
lane forms its pairs in increasing ``(i, j)`` order. The entry pushed past the
eighth place is lost. An invalid entry never equals a valid one, whatever
the key.

At the end beat the working list, with the end beat's own pairs inserted,
moves to the snapshot and the working list is cleared. The overflow flag of
the event travels with the end beat.

Merge
~~~~~

The merge sends the event's best eight valid candidates from the lanes'
snapshots in the order above, and marks the last with ``cand_last``. It
chooses one record every two cycles: the choice among the lanes' heads is
registered before the winning lane drops its head, so that no path runs from
a lane to the merge and back within one cycle. An event with no valid
candidate sends one record with ``empty`` set. Every record of the event
carries its overflow flag. Because every lane uses the same order, the
records equal the first eight of all the event's valid pairs sorted in that
order, for any ``LANES``.

``cand_valid`` stays high with stable ``cand_data`` and ``cand_last`` until
the record is accepted, and never depends on ``cand_ready``.

Cycle counts
------------

The figures below hold with ``cand_ready`` high and ``run`` at 1, for an event
whose ``trk_sop`` reaches an idle core. Cycle 0 is the rising edge at which
the record with ``trk_eop`` is accepted, and each count ends at the edge that
raises ``cand_valid``.

=================================================  ============================
Step                                               Cycles
=================================================  ============================
``trk_eop`` accepted to the event's last beat in   ``C(N) = 18 + B(N)``
the lane input registers
Lane: a beat in the lane input register to its     30
pair in the snapshot (end beat)
Snapshot to first ``cand_valid``                   2
Last pair at the lanes to first candidate out      32 (limit 40)
=================================================  ============================

An assertion in the RTL checks ``C(N)``. The bench sees only the ports, so it
measures ``trk_eop`` to the first ``cand_valid`` and prints the worst
difference from ``C(N)`` as ``FIGURE latency_cycles``.

Throughput
~~~~~~~~~~

A 32-track event takes ``B(32) = 144`` beats, and the scheduler inserts no idle
cycle, so back-to-back 32-track events take 144 cycles each, under the limit
of 150 cycles (1 MHz at 150.3 MHz). Only an end beat can wait, for the
snapshot credit. The credit returns once the previous event's records have
left, about 55 cycles after the previous end beat with eight records, so it
never holds a 32-track event.

With ``run`` at 1, an event's first ``cand_valid`` comes at
max(E + C(N) + 32, F + B(N), A + 40), where E is the edge that accepts its
``trk_eop``, F the previous event's first ``cand_valid`` and A the edge that
accepts the previous event's ``cand_last``. Events of eight records that the
credit holds are therefore 55 cycles apart. The latency of every event still stays at 32 cycles from its last pair,
because the pairs of the end beat enter the lanes only once the credit is
back.

Configuration and tables
------------------------

Table access
~~~~~~~~~~~~

A table access over AHB-Lite is decided in the ``clk`` domain when the
request arrives there. It is granted when the core is out of reset and idle:
the scheduler is between events, and the lanes and the merge are empty. A
granted access holds off the scheduler until it is complete, so no event
starts while a table is read or written. A request that is not granted ends
with an AHB-Lite ERROR response and changes nothing. A request that the core
has not answered when ``rst_n`` asserts ends with ERROR.

Writes go to every lane. Reads come from the lane that ``LANE_SEL`` names.
Table accesses are not posted: the transfer ends once the core has done it.

Cut registers
~~~~~~~~~~~~~

A write to ``CUT_SIG`` or ``CUT_CURV`` completes on AHB-Lite only once the
core holds the new value, so every event whose ``trk_sop`` is accepted after
the write completes uses it. If the core is in reset the write completes
after two wait states, and the core takes the register values when its reset
ends, before ``trk_ready`` rises. After a fabric reset the core takes the
reset values as it takes a cut write, from the next event. It holds them
within 16 ``hclk`` cycles after ``hresetn`` rises, and an event whose
``trk_sop`` is accepted before then uses the old or the reset values. A
fabric reset alone never lowers ``trk_ready``.

``run``
~~~~~~~

``CTRL.run`` reaches the scheduler through a synchroniser, two or three
``clk`` edges after the write. Clearing it stops the scheduler at the next
event boundary. Events keep arriving into the buffer while ``run`` is 0.

Status
~~~~~~

``STATUS.idle`` is the core's idle condition above and ``STATUS.core_ready``
is 1 when the core is out of reset, both synchronised into ``hclk`` with the
lag that the interface gives (section STATUS). ``GEOM_REJECTS`` and
``EVENTS`` are counted in the core and copied into the fabric, and a read
returns a value at most 16 ``hclk`` cycles old. A fabric reset does not clear
the counters, but a read in the first 16 ``hclk`` cycles after ``hresetn``
rises may return 0 or a count that the core held between 16 ``hclk``
cycles before ``hresetn`` fell and one ``hclk`` cycle after.

Resets
------

``rst_n`` resets the core and ``hresetn`` resets the fabric. Either can be
asserted alone at any time.

================  =================================================  ===========================================
Reset             Core (``clk`` domain)                              Fabric (``hclk`` domain)
================  =================================================  ===========================================
``rst_n`` alone   Events in the buffer, lanes and merge are lost.    Registers keep their values. A table access
                  ``trk_ready`` and ``cand_valid`` are low. The      that the core has not answered ends with
                  counters clear. Tables keep their contents.        ERROR. ``STATUS.core_ready`` reads 0.
                  After release the core reloads ``run`` and the
                  cuts from the fabric before ``trk_ready`` rises.
``hresetn``       Keeps running. ``run`` falls, so the scheduler     Every register takes its reset value.
alone             stops at the next event boundary, and the cuts     ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0.
                  return to their reset values from the next event.  A transfer may start in the first ``hclk``
                  A table access already granted is completed and    cycle after release.
                  its answer dropped.
================  =================================================  ===========================================

``rst_n`` is asserted asynchronously and released through ``vtx_reset_sync``
on two ``clk`` edges. The registers that drive the table macros' enable,
write enable and address, and the request's kind, address and data in the
crossing, have no reset. A core reset therefore reaches those pins only
through a ``clk`` edge, and a table write that the core had granted changes
only its own entry. ``hresetn`` is used as it comes, because an AHB-Lite
master releases it on an ``hclk`` edge and may start a transfer in the first
cycle; its recovery and removal are timed on ``hclk``.

A table access that starts just after a reset may end with either ERROR or
OKAY, in the window that the interface gives (section Outcomes where requests
meet). When it ends with OKAY it was done.

Modes and clocking
------------------

========  ==========================  ======================================
Mode      ``scan_en``, ``test_mode``  Clocks
========  ==========================  ======================================
func      0, 0                        ``clk`` 6.652 ns, ``hclk`` 24.95 ns
shift     1, 1                        ``clk`` and ``hclk`` at 40 ns (25 MHz)
========  ==========================  ======================================

Capture (``scan_en`` 0, ``test_mode`` 1) runs at the shift rate on the
functional paths, which the func mode already times at a shorter period, so
it is not a timed mode of its own.

Scan is full: every flip-flop is a scan flip-flop, stitched by location into
at most ``SCAN_CHAINS`` chains of at most 1,000 flip-flops, each in one clock
domain. No chain ends on a synchroniser's first stage. Clock gates are
described in section Clock gating. ``vtx_reset_sync`` passes the raw ``rst_n`` while ``test_mode`` is
1, so that a shifted value never resets the core, and the tester holds both
resets high in shift.

Clock gating
------------

Every register bank that carries a beat's data through a pipeline takes its
clock through a gate of its own, which opens only in a cycle in which a beat
enters the bank. A bank's enable is the union of every cause that writes it.
Where a field travels with the event's end beat, the end flag is one of those
causes, even where the end beat carries no track (after 0- and 1-track
events the scheduler sends the end beat with valid low). A gated register is
never read under a flag that did not also open its gate, so the outputs equal
those of a design without the gates, cycle by cycle. No cycle is added: the
latency stays 32 cycles and a 32-track event 144 cycles.

The valid and end flags that drive the enables, the lanes' control delay
lines (end, overflow and the pair indices ``i`` and ``j``), the lists'
control, the counters and the fabric side stay on the free clock. Banks under
about 16 flip-flops stay ungated. Every gate is ``sg13g2_slgcp_1`` behind
``vtx_clock_gate``, with its test enable on ``scan_en``, so every gate is open
in shift and capture sees the functional enables. Every gated flip-flop stays
a scan flip-flop in its chain.

Lane banks
~~~~~~~~~~

A lane register named ``sK_*``, or the ``K``-th register of a pipeline unit
or delay line counted from the lane input, is in stage ``K``. Stage ``K``
takes its clock from gate ``K`` and loads the beat that stage ``K-1`` holds.
``live[K]`` is a free-running flag that is high while stage ``K`` holds a
pair. It is ``pair`` delayed, and from stage 4 on it also requires a valid
table entry (``trig_valid``), because a pair with an invalid entry is
dropped there and none of its later data is read.

==============  =====================================  ===========  ============================
Bank            Registers                              Flip-flops   Enable
==============  =====================================  ===========  ============================
Stage 0         ``s0_track``, ``s0_index``,            86           ``bc_valid | bc_end``
                ``s0_overflow``
Stage 1         table addresses, limits, ``d0``        96           ``pair``
Stage 2         first multiplier stages, track line    176          ``live[1]``
Stage 3         ``s3_s2``, ``s3_w``, track line        105          ``live[2]``
Stage 4         products with the table data,          283          ``live[3]``
                ``s4_c``, ``s4_w``, normalization,
                ``rsin`` line
Stage 5 to 29   arithmetic, dividers, square roots     3,432 in     ``live[K-1]``
                and data delay lines                   25 banks
                                                       (52 to 261)
Table read      the macros' read registers             80           ``live[2] |
                (``rdata`` of both tables)                          tbl_read_pending[0]``
Table request   ``tbl_write_q`` to ``tbl_wdata_q``     43           ``tbl_req``
Read-back       ``tbl_rdata``                          64           ``tbl_read_pending[1]``
Parked track    ``parked_track``, ``parked_index``     85           ``park``
List entry (8)  one entry of the working list          62 each      the insert moves or writes
                                                                    it (``!stays[k]``)
List flags      the working list's valid bits          8            ``insert | event_end``
Snapshot        entries and flags                      506          ``event_end | snap_pop |
                                                                    snap_clear``
==============  =====================================  ===========  ============================

The table macros' read registers serve pairs and read-back alike, so they open
in the cycle after either kind of read: after a pair's read on ``live[2]``,
and after a read-back on ``tbl_read_pending[0]``. The read-back word then
moves into ``tbl_rdata`` on ``tbl_read_pending[1]``, while the read registers
still hold it.

The parked track, the snapshot and the working list's valid bits were gated
before release 1.3 and keep their gates. The working list had one gate for all
its entries, which opened on every insert. Most pairs of an event rank below
all eight entries and change none, so each entry now has a gate of its own
that opens only when the insert writes the entry or shifts it down, the
negation of its ``stays`` term. The compare that drives the gate ends about
1.5 ns before the gate needs it at the slow corner, since the enable skips the
entry's 62-bit fanout and multiplexer.

Preselection and broadcast banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==========================  ===========  ===================================
Bank                        Registers                   Flip-flops   Enable
==========================  ==========================  ===========  ===================================
Track word                  ``r0_data``                 112          ``accept & in_event``
Cut arithmetic              ``s1_data``, magnitudes,    185          ``r0_valid``
                            products, curvature flag
Low words                   ``low_data``                96           ``s1_valid``
Reciprocal stage 1 to 8     remainder, divisor,         49 each      store flag of the stage's side word
                            quotient, saturation
Broadcast origin            origin payload              89           ``beat_valid | beat_end``
Broadcast arm (2)           arm payload                 89 each      ``origin_valid | origin_end``
Broadcast lane input (4)    lane payload                89 each      ``arm_valid | arm_end`` of its arm
==========================  ==========================  ===========  ===================================

The reciprocal's result ``pt`` is written to the event buffer only with the
store flag, which travels in the reciprocal's free-running side word. The
broadcast payload carries the overflow flag, so its banks open on end beats
too.

The figures in the tables count the RTL's bits. The synthesized netlist's
gates, gated flip-flops and free flip-flops by unit are listed in the
generated Clock gate banks table, which ``make clock-banks`` writes from the
netlist.

Gate timing
~~~~~~~~~~~

Each gate drives one root buffer, and the buffer's net fans out through its
bank's subtree to the leaf buffers, because the gate alone can drive neither
the fanout limit of 8 nor the 0.5 ns clock transition of a bank's 20 to 40
leaf buffers. The gate therefore sees its clock earlier than its bank's
registers by the root buffer and the subtree's levels, about 1.0 ns at the
slow corner. The enable must be settled at the gate by the rising edge, so
with a clock-to-output of 0.45 ns, a gate setup time of 0.2 ns and the
200 ps setup uncertainty, an enable from a register has

.. code-block:: text

   6.652 - 0.45 - 0.2 - 0.2 - 1.0 = 4.8 ns

of logic and wire. Every lane enable is a register output or one compare
(``pair``). The preselection's track word enable comes from ``trk_valid``,
which arrives 2.7 ns after the edge, and leaves 6.652 - 2.7 - 0.2 - 0.2 -
1.0 = 2.55 ns for ``accept & in_event``. The reciprocal's first enable,
the store flag, passes the significance cut and is the longest enable in
logic. Consecutive stages under different gates see their clocks through
different subtrees, so the layout adds hold repair between them.

Power
-----

The block's power is that of the sustained workload: the stream of 24
back-to-back 32-track events in the bench's workload run, at the typical
corner, on sign-off's extraction of the final layout. The window opens when
the bench prints ``sending 24 back-to-back events`` (154,955.7 ns) and
closes at the ``clk`` edge that takes the stream's last candidate record,
3,553 cycles later: the 24 events' 3,456 beats, and 97 cycles from the first
track to its event's first beat and from the last pair to the last record.
At 6.652 ns that edge is (26847 + 0.5) x 6.652 = 178,589.57 ns. Sign-off's
``[power]`` window in ``signoff/balvi_vtx.toml`` holds these two times, and the
limit on the stream's power is 330 mW.

Two more windows are measured for comparison. The idle window, 20,000 to
150,000 ns, lies inside the table load (789.6 to 154,880.8 ns), while the core
has no event. Its configuration is ``signoff/balvi_vtx_idle.toml``, run with
``--only power``, and it aims at 60 mW at most. The whole run, 0 to
179,953 ns, was the power figure of releases 1.0 to 1.2
(``signoff/balvi_vtx_whole.toml``).

Size
----

The first synthesis with every register kept gave about 159,900 cells, of
which 25,835 are flip-flops, with 2.520 mm2 of standard-cell area and 0.870
mm2 in the 12 SRAM macros. Each lane takes about 37,700 cells. Release 1.1
synthesizes on the flow platform's standard-cell Liberty, which sign-off
reads, and gives 157,425 cells, of which 25,835 are flip-flops, with
2.512 mm2 of standard-cell area (3.382 mm2 with the macros) and about
37,100 cells in each lane (run record Release 1.1). Release 1.2 synthesizes
the same netlist, and its layout adds 224 spare clusters of 17 cells (3,808
cells, 50,803 um2, section Spare cells). Release 1.3 adds the clock gates and
synthesizes 154,808 cells, of which 25,833 are flip-flops, and its layout
holds 230 spare clusters (3,910 cells, 52,164 um2).

``LANES`` is 4 because four is the smallest count that meets the throughput.
A 32-track event has 496 pairs and a beat forms at most one pair in each
lane, so three lanes would need at least 166 beats (187 with the rounds of
the pair scheduler), over the 150 cycles that the 1 MHz accept rate leaves
at 150.3 MHz. Three lanes would come to about 122,000 cells, nearer the
planned 105,000, and five lanes to about 197,000. Four lanes are therefore
also nearer the planned size than five, and the planned size of the block is
about 160,000 cells. The unit counts are in the run record of the first
synthesis.

Floorplan
---------

The outline is a 1.5:1 box whose northeast quarter is left to the link
receiver. The notch is covered by placement and routing blockages on every
layer, so the core is L-shaped. Starting utilization is the synthesized
standard-cell area plus the macro area over the L's row area, and its aim is
62%. On the first synthesis that needed an L of 3.390 / 0.62 = 5.47 mm2. The
synthesis of release 1.1 (3.382 mm2) starts the L at 61.8%.

Starting utilization is counted on the synthesized netlist, before the scan
flip-flops are swapped in. The floorplan stage then swaps 25,835 flip-flops
for their scan twins and gives each tied pin a tie cell of its own. In
release 1.0 the scan twins added 0.375 mm2 and the tie cells 0.138 mm2, so
the floorplan's netlist filled 68.8% of the L with the scan flip-flops
counted and 71.3% with the tie cells too. The clock tree and the repairs add
the rest, and the placed design fills the figure that the floorplan check
reports: 73.4% on the first full pass and 73.3% on the closure run (run
records First full pass and Closure). The check now reads the final layout,
which fills 74.9% of the L in release 1.1 and 75.8% in release 1.2 with its
spare cells (run record Release 1.2).

=====================  ==========================
Item                   Size
=====================  ==========================
Die                    3345.60 x 2230.40 um (7.462 mm2)
Notch                  1672.80 x 1115.20 um
Core margin            10.08 um (x), 11.34 um (y)
Row gap at the notch   10.08 um
L-shaped core          5.476 mm2 of rows
=====================  ==========================

Each arm holds two lanes as horizontal strips, lanes 0 and 1 in the northwest
arm and lanes 2 and 3 in the southeast arm. An arm offers about 1.8 mm2, so
its two lanes would start near 69% while the southwest quarter sat near 48%.
The inner lane of each arm therefore takes a strip of the southwest quarter:
lane 1 a strip 300 um deep along the quarter's north side, and lane 2 a strip
460 um wide along its east side. Each arm is then split so that its two lanes
get the same area. The southwest quarter keeps the preselection, the event
buffer, the scheduler, the broadcast origin, the merge and the fabric. Lanes
are held in placement regions of their own until the lanes have settled, and
the regions are released before timing repair.

==============  ==========  =============  ================
Region          Row area    Cells placed   Starting density
==============  ==========  =============  ================
Lane 0          1.099 mm2   37,087         63.8%
Lane 1          1.093 mm2   37,083         64.1%
Lane 2          1.094 mm2   37,076         64.0%
Lane 3          1.091 mm2   37,081         64.1%
Southwest       1.098 mm2   about 9,100    53.0%
Whole L         5.476 mm2   157,425        61.8%
==============  ==========  =============  ================

No region starts above 66%. The densities count the macros of each region,
and the floorplan stage prints them. The figures are those of release 1.1
(run record Release 1.1).

Each lane's two tables form one row along an outer die edge or along the
boundary between the two lanes of its arm, with their pins facing the lane.
The four event-buffer macros stand upright in two back-to-back pairs in the
southwest quarter, with their pins facing the preselection to the west, the
scheduler to the east, and a 250 um channel between the pairs. The channels
along the notch edges hold no macro and are at least 0.3 mm wide. Lane 0's
nets pass lane 1's table row through the channel at the row's inner end,
and lane 3's nets pass lane 2's row in the same way. Global routing
overflowed at both row ends, so a 300 x 239 um box at the inner end of each
of the two rows carries a full placement blockage. Track pins
are on the west edge. Candidate, AHB, clock, reset and test pins are on the
south edge. The notch edges carry no pins.

The slivers of core beside and between the tables of a row are closed to
vertical wires. In the rows of lanes 1 and 2, which lie between two lanes,
the gap between the two tables leaves a Metal4 corridor of 4.80 um (ten
tracks) open in its middle, so that clock trunk nets can cross the row
there. In release 1.1 the corridors run from 802.08 to 806.88 um in lane 1's
row and from 2538.24 to 2543.04 um in lane 2's.

Signals are routed on Metal1 to Metal5. The grid uses Metal1 rails and
TopMetal1 vertical straps (4 um wide, 75.6 um pitch), which are the block's
supply pins. Metal5 straps run only over the SRAMs, where they cross the
macros' Metal4 supply pins, because Metal5 straps in the core would run
parallel to the Metal1 rails and join them nowhere. TopMetal2 is left to the
chip.

Before the clock tree is built, each placement region (``lane_0`` to
``lane_3`` and the southwest quarter) gets a ``clk`` root buffer of its own
(``sg13g2_buf_16``), placed at the middle of the region's ``clk`` sinks and
driving every one of them. The tree builder keeps these roots, builds each
region's tree below its own and balances the five trees, so no net below a
root serves sinks on both sides of the table row between two lanes; only the
arms that feed the roots cross the rows. On sign-off's extraction the
release 1.0 tree spread the ``clk`` registers over 0.715 ns at slow (run
record Release 1.1). Its tree builder had clustered sinks from both sides of a
row, and such nets went round the row's inner end, up to 1,600 um out of
their way with many Metal4-Metal5 jogs, in front of the latest registers
(run record Release 1.1). On sign-off's extraction of the release 1.1 layout
the ``clk`` registers spread over 0.283 ns at slow, 0.197 ns at typ and
0.164 ns at fast (run record Release 1.1).

Each SRAM's read data goes straight into a register at the macro's pins, and
the macro gives its read data about 5.9 ns after its clock at the derated
slow corner. The clock tree stage therefore clocks every macro ahead of its
read registers: after the tree is built, each buffer that clocks only macros
is taken out and its macro pins move to the net that fed it, twice over,
within the fanout limit of 8. On sign-off's extraction of the release 1.1
layout the macro read clocks lead their earliest read registers by 0.177 to
0.352 ns at slow, 0.105 to 0.205 ns at typ and 0.062 to 0.132 ns at fast
(run record Release 1.1). The clock skew limit of 0.6 ns applies among the
registers.

Spare cells
-----------

A logic fix found after tape-out is cheapest as a change of the metal layers
alone, so the base layers carry spare cells in clusters spread over the whole
core. A change rewires cells that are already placed and adds none, so a
cluster holds every kind of cell that a small fix needs, a strong buffer for a
long net, delay cells for hold, a diode for antenna repair and a register.

======================  ========================  ===================================
Role                    Cell                      Held pins
======================  ========================  ===================================
``nand_0``, ``nand_1``  ``sg13g2_nand2_1``        A, B high
``nor_0``, ``nor_1``    ``sg13g2_nor2_1``         A, B low
``inverter_0``, ``_1``  ``sg13g2_inv_1``          A low
``mux``                 ``sg13g2_mux2_1``         A0, A1, S low
``aoi``                 ``sg13g2_a21oi_1``        A1, A2, B1 high
``oai``                 ``sg13g2_o21ai_1``        A1, A2, B1 low
``buffer``              ``sg13g2_buf_8``          A low
``delay_0``             ``sg13g2_dlygate4sd3_1``  A low
``delay_1``             ``sg13g2_dlygate4sd1_1``  A low
``diode``               ``sg13g2_antennanp``      none (A is free)
``flop``                ``sg13g2_sdfrbp_1``       D low, RESET_B high
``tie_high``            ``sg13g2_tiehi``          drives eight pins
``tie_low_0``, ``_1``   ``sg13g2_tielo``          drive eight pins each
======================  ========================  ===================================

Every gate output and the diode's pin are left unconnected. A tie serves at
most eight pins of its own cluster, because the cells' fanout limit is 8. The
buffer is there for a long new net: at the slow corner its output slew is
0.26 ns into 0.31 pF (the kit's Liberty), a load that a millimetre of signal
wire stays under. The delay cells let a change mend hold, since it can add no
cell. At the fast corner with a light load they give 0.24 to 0.35 ns
(``delay_0``) and 0.08 to 0.16 ns (``delay_1``).

The flop is a scan flop with a reset. Its clock pin is on the tree of its
region, and its scan input and output are stitched into a chain of its clock
when the cluster is placed. A change reconnects only its D, RESET_B, Q and
Q_N pins, so a register that a change adds is balanced and scanned like every
other. Its clock is that of the registers around it: clusters among the
fabric registers carry ``hclk`` flops, the rest ``clk`` flops.

A cluster is 64 sites wide and two rows tall (30.72 x 7.56 um), with the
flop, the buffer and the multiplexer in its lower row. Its cells are named
``spare_NNN_ROLE`` and its tie nets ``spare_NNN_high_tie``,
``spare_NNN_low_0_tie`` and ``spare_NNN_low_1_tie``, where ``NNN`` is the
cluster number.

The clusters are placed after timing-driven global placement and fixed
there. They stand on a staggered lattice, 240 um apart along a lattice row
and 120 um between rows, whose Manhattan cover radius is 120 um. A lattice
point with no register within 135 um gets no cluster, and a cluster is
added at every register still farther than 135 um from a cluster of its
clock. No cluster stands within 20 um of a macro, so that the read registers
at the macro pins keep their place. Spare gates and ties are kept out of
timing repair, hold repair and sizing. The flops stay free, because the
clock tree, the scan enable tree and hold repair on the chains must
reconnect their pins.

==============================================  ===================
Rule                                            Limit
==============================================  ===================
Register to nearest cluster of its clock        150 um at most
(Manhattan, to the cluster's centre)
Spare area over the standard-cell area          1% to 2%
==============================================  ===================

The floorplan check measures both on the final layout.

Fill
----

The kit's density rules hold every layer between a minimum and a maximum
share of metal or active area, over the whole block and in every window of
800 x 800 um stepped by 400 um. The block fills every layer that it owns up to
those bounds. TopMetal2 is the chip's, so the block draws nothing on it, and
the notch is filled by the chip with the link receiver.

==========  ===========  ============  ==============  ===========================
Layer       Global       Window        Fill shape      Grid (x by y)
==========  ===========  ============  ==============  ===========================
Activ       35% to 55%   25% to 65%    2.0 x 2.0 um    5.0 um, on alternate sites
GatPoly     15% or more  \-            2.0 x 1.0 um    5.0 um, on the other sites
Metal1      35% to 60%   25% to 75%    4.58 x 1.58 um  5.0 x 2.0 um
Metal2      35% to 60%   25% to 75%    4.58 x 4.58 um  5.0 x 5.0 um
Metal3      35% to 60%   25% to 75%    4.58 x 4.58 um  5.0 x 5.0 um
Metal4      35% to 60%   25% to 75%    2.58 x 4.58 um  3.0 x 5.0 um
Metal5      35% to 60%   25% to 75%    4.58 x 1.58 um  5.0 x 2.5 um
TopMetal1   25% to 70%   \-            8.0 x 8.0 um    11.0 um
==========  ===========  ============  ==============  ===========================

Each metal layer's grid of boxes is laid over the free area of that layer,
which is the block's area less every drawn shape grown by the fill spacing
(0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1). Every piece of a box
that falls in the free area is kept if it is at least 1.0 um wide (5.0 um on
TopMetal1), and a piece nearer than the spacing to another is dropped. Width
is measured as the kit's filler width rules measure it, in a straight line
and across corners too, so a piece whose parts meet only at a corner or
overlap there by less than the width, or that touches itself at a point, is
cut back to the largest box inside it that is the width or more both ways.
The fill stage measures its finished fill again and fails on any place
narrower than the width or nearer than the spacing. Boxes
are long in the layer's routing direction, and the grids are anchored at the
block's origin, so the same layout always gets the same fill. Activ and
GatPoly fill are whole boxes that lie entirely in the free area, 3.0 um
from each other. In open ground the grids draw 53% (TopMetal1) to 84%
(Metal2 and Metal3) of metal, but open ground is rare in the routed block, and the
densest window of any layer stays far under its maximum (run record Release
1.4).

The fill keeps out of these places:

* the notch and a strip of 2.0 um inside the block's outline and the notch
  edges, so that the chip's shapes beside the block keep their spacing;
* on Activ and GatPoly, every cell's outline (filler and tap cells and
  spares included) grown by 1.2 um, which keeps the fill 1.0 um from the
  cells' NWell and 1.1 um from their gates and contacts;
* on Activ, GatPoly and Metal1 to Metal4, each SRAM macro grown by 1.0 um,
  because the macros draw their own shapes on those layers;
* every pin and every supply wire, at the same spacing as any other shape;
* on Metal1 to TopMetal1, every wire of a clock net grown by 1.0 um on its
  own layer, and its footprint on the layers just above and below it.

The clock keep-out holds the clock insertion delay under its limit. With fill
at 0.42 um from the clock wires and grounded, the ``clk`` insertion at the
slow corner grew from 2.755 to 3.127 ns, over the limit of 3.0 ns, while the
data paths kept their slack. With the keep-out it is 2.9 ns (run record
Release 1.4). The clock nets are the ones that need it because every one of
them lies on the path of every register's clock, where the data nets each
carry one path with slack to spare.

The clock trunk nets keep their spacing of 0.42 um to fill as to any other
metal, since the fill spacing on Metal4 and Metal5 equals the trunk rule's
spacing. Nothing extra is kept clear round the spare clusters. The fill is
drawn in the GDS only, after the final layout, so a metal-only change is
routed without it and the fill is drawn again on the changed layout. Because
the grids are fixed, the new fill differs from the old only where the
changed wires run, and the base-layer fill does not change at all.

The fill stage also draws the block's area, the L, as its placement boundary
in the GDS, and the kit's density rules measure each layer over that
boundary. The fill is floating metal. Its effect on timing is measured on a
copy of the final database in which every fill shape is tied to ``VSS``,
which overstates its capacitance, so that setup is judged on the pessimistic
side and hold both with that copy and with sign-off's extraction without
fill, between which floating fill lies.
