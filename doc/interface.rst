Balvi-VTX interface
===================

``balvi_vtx`` takes fitted tracks on a valid/ready port in the ``clk``
domain and sends vertex candidates on a second valid/ready port in the same
domain. You configure it, load its tables and read its counters through an
AHB-Lite slave on ``hclk``, which is asynchronous to ``clk``. The scan ports
are used only in the shift mode. The behaviour behind the ports, the number
formats and the cycle counts are in the Balvi-VTX specification.

Ports
-----

Every port is a single wire or a vector with bit 0 as its least significant
bit. Inputs are sampled and outputs change on the rising edge of the clock
given in the tables.

Track input
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - ``trk_data``, ``trk_sop`` and ``trk_eop`` hold a record
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - The block accepts a record in this cycle
   * - ``trk_sop``
     - in
     - 1
     - ``clk``
     - First record of an event
   * - ``trk_eop``
     - in
     - 1
     - ``clk``
     - Last record of an event
   * - ``trk_data``
     - in
     - 128
     - ``clk``
     - Track record, laid out as in the specification, section Track record

A record is transferred at a rising edge of ``clk`` at which ``trk_valid``
and ``trk_ready`` are both high. Once the fitter raises ``trk_valid`` it must
keep it high, with ``trk_data``, ``trk_sop`` and ``trk_eop`` unchanged, until
the record is transferred. ``trk_ready`` never depends on ``trk_valid`` or
``trk_data``, so the fitter may wait for ``trk_ready`` before it raises
``trk_valid``.

``trk_ready`` is high when the core is out of reset, holds its configuration,
and either an event is open or a slot of the event buffer is free. After the
later release of ``rst_n`` and ``hresetn`` it rises within 12 ``hclk``
cycles. An open event never stalls the port.

Every transferred record is framed as follows.

=========  =========  ===================================  ==========================
``sop``    ``eop``    Event open                           No event open
=========  =========  ===================================  ==========================
0          0          Track of the event                   Discarded
1          0          Track of the event, ``sop`` ignored  Opens an event, first track
0          1          Last track, closes the event         Discarded
1          1          Last track, closes the event         Event of one track
=========  =========  ===================================  ==========================

Each track is then cut as described in the specification, section
Preselection. An event whose tracks all fail the cuts still gives one record.

Candidates
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - ``cand_data`` and ``cand_last`` hold a record
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - The decision block accepts a record in this cycle
   * - ``cand_last``
     - out
     - 1
     - ``clk``
     - Last record of the event
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - Candidate record, laid out as in the specification, section
       Candidate record

A record is transferred at a rising edge of ``clk`` at which ``cand_valid``
and ``cand_ready`` are both high. Once ``cand_valid`` is high it stays high,
with ``cand_data`` and ``cand_last`` unchanged, until the record is
transferred. The one exception is ``rst_n``, which clears ``cand_valid`` at
once. ``cand_valid`` never depends on ``cand_ready``, and the decision block
may hold ``cand_ready`` low for as long as it likes.

Every event gives one to eight records, in the order of the specification,
section Merge, and only its last record has ``cand_last`` set. An event with
no candidate gives one record with the empty bit set. Events are sent in the
order in which their ``trk_sop`` was accepted. ``cand_valid`` can be low
between two records of one event.

AHB-Lite
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 2 (word) is supported
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - Not used
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - Not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Low during wait states and in the first cycle of ERROR
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 for OKAY, 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, valid in the last cycle of a read that ends with OKAY

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - \-
     - Core clock
   * - ``hclk``
     - in
     - 1
     - \-
     - Fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low. It is asserted asynchronously and released
       inside the block after two ``clk`` edges.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low. It is used without a synchronizer, so you
       must release it on a rising edge of ``hclk``.

The clock periods of each mode are given in the specification, section Modes
and clocking. Either reset can be asserted alone at any time, and the
specification, section Resets, gives what each one does to the other domain.
While a reset is asserted the outputs of its domain hold these values.

=====================  ================================
Reset asserted         Outputs
=====================  ================================
``rst_n``              ``trk_ready`` 0, ``cand_valid`` 0
``hresetn``            ``ahb_hreadyout`` 1, ``ahb_hresp`` 0
=====================  ================================

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the shift mode. The core reset synchronizer then passes
       ``rst_n`` straight through.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in the shift mode. It shifts the chains and enables every clock
       gate.
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain
     - Scan chain outputs

``SCAN_CHAINS`` is fixed at the first synthesis (32: one chain on ``hclk`` and up to 31 on ``clk``). The
RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unconnected. The chains are
stitched by location in the layout, each in one clock domain with at most
1,000 flip-flops, and each ``scan_in`` and ``scan_out`` bit is timed on the
shift clock of its chain's domain. Only the shift mode uses the chains, with
``test_mode`` and ``scan_en`` at 1 and both resets held high by the tester.
In the functional mode both pins are 0, ``scan_in`` is ignored, and
``scan_out`` carries no meaning.

AHB-Lite slave
--------------

A transfer starts at a rising edge of ``hclk`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. NONSEQ and SEQ are handled
alike, so a burst is a run of single transfers and ``ahb_hburst`` is not
looked at. Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses
are supported.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Transfer
     - Wait states
     - Response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - None
     - OKAY
   * - Read of a register from 0x0000 to 0x0018
     - None
     - OKAY
   * - Write to ``CTRL`` or ``LANE_SEL``
     - None
     - OKAY
   * - Write to a read-only register
     - None
     - OKAY, data ignored
   * - Write to ``CUT_SIG`` or ``CUT_CURV``
     - Until the core holds the value. Two from two ``hclk`` cycles after
       ``rst_n`` falls until ``core_ready`` reads 1.
     - OKAY
   * - Table read or write that the core grants
     - Until the core has done it
     - OKAY
   * - Table read or write that the core refuses
     - Until the core has refused it
     - ERROR
   * - Size other than a word, unaligned or unmapped address
     - None
     - ERROR
   * - Table read while ``LANE_SEL`` is ``LANES`` or more
     - One
     - ERROR

Cut writes and table accesses are not posted. ``ahb_hreadyout`` stays low
with ``ahb_hresp`` at 0 until the core has answered, and the number of wait
states depends on the phase of the two clocks and is at most 20. ERROR is the
standard two-cycle response (``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1
in both). A transfer that ends with ERROR changes nothing, except a table
write that ``rst_n`` meets (`Outcomes where requests meet`_).

``hresetn`` is used as it comes. A transfer whose address phase falls in the
first ``hclk`` cycle after ``hresetn`` rises is accepted and completes
normally.

Register map
------------

Addresses are byte addresses on ``ahb_haddr``. The registers up to 0x0018 take
their reset values when ``hresetn`` is asserted, except the two counters,
which ``rst_n`` clears. Neither reset changes the tables. Every address not
listed (0x001C to 0x0FFF, 0x1800 to 0x1FFF and 0x2400 to 0xFFFF) is unmapped.
Reserved bits read 0, and writes to them are ignored.

==============  ================  ======  ==========  =========================================
Address         Name              Access  Reset       Bits
==============  ================  ======  ==========  =========================================
0x0000          ``CTRL``          RW      0x0         [0] run
0x0004          ``STATUS``        RO      \-          [0] idle, [1] core_ready
0x0008          ``CUT_SIG``       RW      0x30        [7:0] impact-significance cut
0x000C          ``CUT_CURV``      RW      0x2000      [15:0] curvature cut
0x0010          ``LANE_SEL``      RW      0x0         [2:0] lane read by table reads
0x0014          ``GEOM_REJECTS``  RO      0x0         [31:0] geometry rejects
0x0018          ``EVENTS``        RO      0x0         [31:0] events sent
0x1000 + 8e     ``TRIG_LO[e]``    RW      \-          [31:0] bits 31:0 of trigonometric entry e
0x1004 + 8e     ``TRIG_HI[e]``    RW      \-          [31:0] bits 63:32 of trigonometric entry e
0x2000 + 4e     ``COSH[e]``       RW      \-          [15:0] cosh entry e
==============  ================  ======  ==========  =========================================

The entry index ``e`` runs from 0 to 255.

CTRL
~~~~

=====  ==========  ======  =====  ===========================================================
Bits   Field       Access  Reset  Meaning
=====  ==========  ======  =====  ===========================================================
0      run         RW      0      1 lets the scheduler start events
31:1   \-          RO      0      Reserved
=====  ==========  ======  =====  ===========================================================

``run`` reaches the scheduler two or three ``clk`` edges after the write.
Clearing it lets the current event finish and starts no new one. Tracks are
still accepted into the event buffer while ``run`` is 0.

STATUS
~~~~~~

=====  ==========  ======  =====  ===========================================================
Bits   Field       Access  Reset  Meaning
=====  ==========  ======  =====  ===========================================================
0      idle        RO      \-     The core is out of reset, the scheduler is between events,
                                  and the lanes and the merge are empty
1      core_ready  RO      \-     The core is out of reset
31:2   \-          RO      0      Reserved
=====  ==========  ======  =====  ===========================================================

Both bits are synchronized into ``hclk``. ``idle``, and ``core_ready``
when it falls, lag the core by up to three ``hclk`` cycles, counted back from
the read's address phase. ``core_ready`` reads 1 within eight ``hclk`` cycles
after ``rst_n`` rises (after ``hresetn`` rises, where that is later). A read
whose address phase falls within two ``hclk`` cycles after ``hresetn`` rises
may return 0. Note that ``idle`` can be 1 while events wait in the buffer
with ``run`` at 0, and that records held by ``cand_ready`` keep it at 0.

CUT_SIG and CUT_CURV
~~~~~~~~~~~~~~~~~~~~

========  =====  ==========  ======  ======  =====================================================
Register  Bits   Field       Access  Reset   Meaning
========  =====  ==========  ======  ======  =====================================================
CUT_SIG   7:0    cut         RW      0x30    Significance cut, u8 with four fractional bits (3.0)
CUT_SIG   31:8   \-          RO      0       Reserved
CUT_CURV  15:0   cut         RW      0x2000  Curvature cut, u16 (tracks above 2 GeV pass)
CUT_CURV  31:16  \-          RO      0       Reserved
========  =====  ==========  ======  ======  =====================================================

The cuts are applied as in the specification, section Preselection. An event
uses the values that the core holds when its ``trk_sop`` is accepted.

LANE_SEL
~~~~~~~~

=====  ==========  ======  =====  ===========================================================
Bits   Field       Access  Reset  Meaning
=====  ==========  ======  =====  ===========================================================
2:0    lane        RW      0      Lane whose tables a table read returns
31:3   \-          RO      0      Reserved
=====  ==========  ======  =====  ===========================================================

GEOM_REJECTS and EVENTS
~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ======  ======  ===========================================================
Register      Bits   Access  Reset   Meaning
============  =====  ======  ======  ===========================================================
GEOM_REJECTS  31:0   RO      0       Pairs rejected for geometry, saturating at 0xFFFFFFFF
EVENTS        31:0   RO      0       Events whose ``cand_last`` record was transferred,
                                     wrapping at 2^32
============  =====  ======  ======  ===========================================================

Both counters are kept in the core and cleared by ``rst_n``. The fabric copies
them, so a read returns the core's count of at most 16 ``hclk`` cycles
earlier, counted back from the read's address phase. Just after a fabric
reset a read can return an older count (specification, section Status). A
geometry reject is defined in the specification, section Pair arithmetic. A
reject is counted after its event's ``trk_eop`` is accepted and before the
event's first record.

TRIG_LO, TRIG_HI and COSH
~~~~~~~~~~~~~~~~~~~~~~~~~

========  =====  ======  ==============================================
Register  Bits   Access  Content of entry ``e``
========  =====  ======  ==============================================
TRIG_LO   15:0   RW      ``sin``, entry bits 15:0
TRIG_LO   31:16  RW      ``cos``, entry bits 31:16
TRIG_HI   23:0   RW      ``rsin``, entry bits 55:32
TRIG_HI   30:24  RW      Entry bits 62:56, stored but not used
TRIG_HI   31     RW      ``valid``, entry bit 63
COSH      15:0   RW      ``ch``, entry bits 15:0
COSH      31:16  RO      Reserved
========  =====  ======  ==============================================

The formats and the expected contents are in the specification, section
Tables. A write changes only its own word of the entry, in every lane at once.
A read returns the word from the lane that ``LANE_SEL`` names. The core grants
a table access only while it is idle, and the outcomes are listed in
`Outcomes where requests meet`_.

Software sequence
-----------------

To bring the block up:

#. Start ``clk`` and ``hclk``, then release ``rst_n`` and ``hresetn`` in
   either order.
#. Read ``STATUS`` until ``core_ready`` is 1.
#. Write every entry of ``TRIG_LO``, ``TRIG_HI`` and ``COSH``. To check them,
   set ``LANE_SEL`` to each lane in turn and read them back.
#. Write ``CUT_SIG`` and ``CUT_CURV``.
#. Write 1 to ``CTRL``.

A table access that starts just after a reset can end with ERROR, even when
``core_ready`` already reads 1 (`Outcomes where requests meet`_, Tables and
``rst_n``). Such an access changed nothing, so you can simply repeat it.

To change the tables while events arrive:

#. Write 0 to ``CTRL``.
#. Read ``STATUS`` until ``idle`` is 1.
#. Read or write the tables. If an access ends with ERROR, go back to the
   previous step and repeat it.
#. Write 1 to ``CTRL``.

Events that arrive meanwhile wait in the event buffer, and ``trk_ready``
falls once it is full. You can write the cuts at any time without stopping
the core.

To read the counters, read ``GEOM_REJECTS`` and ``EVENTS`` at any time.
``EVENTS`` wraps, so take the difference of two reads modulo 2^32. For counts
that include every event already in the core, clear ``run``, wait until
``STATUS.idle`` reads 1, and read the counters at least 16 ``hclk`` cycles
later.

Outcomes where requests meet
----------------------------

The table lists every case in which two requests can meet on one address or
resource. Where the outcome is given as a choice, the order is free and
either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Resource
     - Requests
     - Outcome
   * - Tables
     - Table access while the core runs an event, or while ``cand_ready``
       holds records in the merge
     - ERROR. No entry changes.
   * - Tables
     - Table access while the core is idle, whatever ``run`` holds
     - Done, OKAY. No event starts before the access completes.
   * - Tables
     - Table access that reaches the ``clk`` domain in the cycle in which
       the scheduler would start an event
     - Decided in the ``clk`` domain when the request arrives. If the core
       is idle, the access is granted and holds off the event until it
       completes. Otherwise ERROR.
   * - Tables
     - ``run`` set to 1, followed at once by a table write
     - ERROR or done. If done, no event started before the write completed.
   * - Tables
     - Tracks arrive while a table access is granted
     - The track port is not held. Events are stored and wait for the
       access to complete.
   * - Tables
     - Two writes to one entry
     - The later write in bus order wins.
   * - Tables
     - ``TRIG_LO`` and ``TRIG_HI`` of one entry written by two transfers
     - Each write changes only its own half, and a read of either word
       returns what was last written to it. An event that starts between the
       two writes (``run`` at 1) uses the entry with one half new.
   * - Tables
     - ``LANE_SEL`` changed between a table write and a read
     - The write went to every lane, so the read returns the written value
       from any lane. A read uses ``LANE_SEL`` as left by the transfers
       before it.
   * - Tables
     - Table write while ``LANE_SEL`` is ``LANES`` or more
     - Done in every lane.
   * - Tables and ``rst_n``
     - Table access while ``rst_n`` is asserted
     - ERROR. No entry changes.
   * - Tables and ``rst_n``
     - ``rst_n`` asserts while the access waits for the core
     - ERROR, or OKAY and done if the core had already answered. A write
       that ends with ERROR may or may not have changed its own entry, and
       no other entry changes.
   * - Tables and ``rst_n``
     - Table access that starts within eight ``hclk`` cycles after ``rst_n``
       rises, or after ``hresetn`` rises where that is later
     - ERROR with no change, or OKAY and done.
   * - Tables and ``hresetn``
     - ``hresetn`` asserts while a table access is granted
     - The core completes the access, and its answer is dropped.
   * - Tables and ``hresetn``
     - ``hresetn`` asserts while a table access is on its way to the core
     - The access is either done or dropped, and no answer is given.
   * - Cuts
     - Cut write during an event
     - The event keeps the values sampled at its ``trk_sop``. The write
       completes on AHB-Lite only once the core holds the value, and it
       applies from the next event whose ``trk_sop`` is accepted after that.
       An event whose ``trk_sop`` is accepted while the write waits uses the
       old or the new value.
   * - Cuts
     - Cut write while the core is in reset
     - The write completes after two wait states. The core loads the value
       when its reset ends, before ``trk_ready`` rises.
   * - Cuts and ``hresetn``
     - ``hresetn`` asserts during an event or while a cut write waits
     - The waiting write gets no answer, and its value may still reach the
       core before the reset values do. The cuts return to their reset
       values, which apply from the next event, and ``run`` falls, so the
       scheduler stops at the next event boundary.
   * - ``STATUS``
     - Read while the core changes state
     - The bits lag the core as given under `STATUS`_. A table access is
       decided again in the ``clk`` domain, so a stale ``idle`` can only cost
       an ERROR.
   * - Counters
     - Read of ``GEOM_REJECTS`` or ``EVENTS`` while events run
     - A count as given under `GEOM_REJECTS and EVENTS`_.
   * - Event buffer
     - Preselection and scheduler on one slot
     - They never meet. A slot is the preselection's from ``trk_sop`` until
       its last track is written, then the scheduler's until its last beat
       has been read, and then free. Slots are used in order.
   * - Event buffer
     - Read and write of one address in one cycle
     - Never happens, because of the slot ownership above.
   * - Candidate port
     - ``cand_ready`` held low
     - The record stays on ``cand_data``. The snapshot is held, so the next
       event's end beat waits for the snapshot credit while its earlier
       beats are issued. The event buffer then fills, and ``trk_ready`` falls
       at the next event boundary with no free slot.
   * - Track port
     - Event with more than 32 passing tracks
     - The first 32 are kept, and every record of the event has the
       overflow bit set.
   * - Track port
     - Records outside an event, or ``trk_sop`` inside an open event
     - Accepted and handled as in the framing table under Track input.
   * - Core and ``rst_n``
     - ``rst_n`` asserts during traffic
     - Events in the buffer, lanes and merge are lost, ``trk_ready`` and
       ``cand_valid`` fall at once, and the counters clear. The tables and
       the fabric registers keep their values.
