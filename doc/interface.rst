Avens-CAL interface
===================

This document gives what is seen at the ports and registers of the top level
``calib_engine`` and of the partition ``element_group``. The arithmetic and the
calibration schedule are in the specification (*Avens-CAL element
self-calibration engine*). Widths are for ``LANES = 4``. The document
describes release 1.6 as built, whose register map is revision 3.
*Register history* at the end gives how the releases differ.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk_sample``
     - in
     - 1
     - south
     -
     - Sample clock, 150 MHz
   * - ``clk_fabric``
     - in
     - 1
     - south
     -
     - AHB clock, 50 MHz, asynchronous to the sample clock
   * - ``rst_sample_n``
     - in
     - 1
     - south
     - async
     - Main reset, active low, released through a synchronizer
   * - ``rst_fabric_n``
     - in
     - 1
     - south
     - ``clk_fabric``
     - Fabric reset, active low, asserted asynchronously, released
       synchronously to ``clk_fabric``
   * - ``elem_in_data``
     - in
     - 384
     - west
     - ``clk_sample``
     - Element ``k`` in ``[24k+23:24k]`` as ``{I, Q}``, 12+12 bits
   * - ``elem_in_valid``
     - in
     - 1
     - west
     - ``clk_sample``
     - Sample valid, common to all elements
   * - ``elem_in_sof``
     - in
     - 1
     - west
     - ``clk_sample``
     - Start of frame, marks subband 0
   * - ``corr_out_data``
     - out
     - 448
     - east
     - ``clk_sample``
     - Element ``k`` in ``[28k+27:28k]`` as ``{I, Q}``, 14+14 bits
   * - ``corr_out_valid``
     - out
     - 1
     - east
     - ``clk_sample``
     - ``elem_in_valid`` 8 cycles later, low until init-done
   * - ``corr_out_sof``
     - out
     - 1
     - east
     - ``clk_sample``
     - ``elem_in_sof`` 8 cycles later, also while valid is held low
   * - ``cal_beam_data``
     - in
     - 32
     - east
     - ``clk_sample``
     - Calibration beam ``{I, Q}``, 16+16 bits
   * - ``cal_beam_valid``
     - in
     - 1
     - east
     - ``clk_sample``
     - Beam valid
   * - ``inj_chip``
     - out
     - 16
     - north
     - ``clk_sample``
     - Injection chip of each element, 0 for +1 and 1 for -1; 0 outside a
       period
   * - ``inj_enable``
     - out
     - 1
     - north
     - ``clk_sample``
     - ``CONTROL.INJECT``, registered
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     -
     - south
     - ``clk_fabric``
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - south
     - ``clk_fabric``
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     -
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - south
     -
     - Scan chains 0 to 9; ``scan_out`` is 0 before the chains are stitched

The element streams, the corrected streams, the beam and the injection codes
are registered at the port. Each input is assumed to be driven by a
``sg13g2_buf_2`` and each output to drive 15 fF.

.. list-table:: Port budgets in ``func`` (from the mean clock arrival at the
   level's registers)
   :header-rows: 1

   * - Ports
     - Budget
   * - ``elem_in_*``
     - input delay 2.7 ns
   * - ``corr_out_*``
     - output delay 3.0 ns
   * - ``cal_beam_*``
     - input delay 3.3 ns
   * - ``inj_*``
     - output delay 3.6 ns
   * - ``ahb_*``, ``rst_fabric_n``
     - 9 ns each way

Partition ports
---------------

Every pin of ``element_group`` faces the top and lies on the partition's east
edge, apart from the stream pins, whose west and east sides are given below.
All signals are in the ``clk_sample`` domain. Every input is driven by a
register at the top and every output comes from a register in the partition,
except where the table says otherwise. Every ``bcast_*`` input and
``code_sign_load`` is also taken by a register at the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_sample``
     - in
     - 1
     - Sample clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized sample reset, registered at the top, active low
   * - ``lane_in_data``
     - in
     - ``24*LANES``
     - Lane ``k`` in ``[24k+23:24k]``, from the top's input register (west)
   * - ``lane_in_valid``, ``lane_in_sof``
     - in
     - 1 each
     - From the top's input register (west). The weight address is formed
       from them combinationally and taken by port A at the next edge
   * - ``lane_out_data``
     - out
     - ``28*LANES``
     - Corrected lanes, from the partition output register (east)
   * - ``lane_out_valid``, ``lane_out_sof``
     - out
     - 1 each
     - ``lane_in_valid`` and ``lane_in_sof`` 6 cycles later (east)
   * - ``bcast_data``
     - in
     - 32
     - Chip integral or reference word ``{I, Q}``
   * - ``bcast_valid``
     - in
     - 1
     - One word in this cycle
   * - ``bcast_mode``
     - in
     - 1
     - 0: chip integral for despreading. 1: reference for the sweep
   * - ``bcast_subband``
     - in
     - 8
     - Subband of the word
   * - ``bcast_first``
     - in
     - 1
     - Integral mode: chip 0 of a period, write without reading. Reference
       mode: subband 0, the sweep starts
   * - ``bcast_chip``
     - in
     - 5
     - Chip index of the integrals being broadcast
   * - ``bcast_preshift``
     - in
     - 4
     - ``PRE_SHIFT`` of the period being broadcast
   * - ``bcast_mu``
     - in
     - 5
     - ``MU`` of the period being swept
   * - ``bcast_hold``
     - in
     - ``LANES``
     - Lanes whose weights the sweep keeps (disabled or anchor)
   * - ``code_rows``
     - in
     - ``5*LANES``
     - Walsh rows of the partition's lanes, from the shadow registers
   * - ``code_period_start``
     - in
     - 1
     - Pulse: a period starts, the injection copy of the rows is loaded from
       ``code_rows``
   * - ``code_chip``
     - in
     - 5
     - Chip index of the running period at the element input
   * - ``code_sign_load``
     - in
     - 1
     - Pulse: the despreading copy of the rows is loaded from the injection
       copy
   * - ``code_inj``
     - out
     - ``LANES``
     - ``parity(row & code_chip)`` from the injection copy, one cycle after
       ``code_chip``
   * - ``code_sign``
     - out
     - ``LANES``
     - ``parity(row & bcast_chip)`` from the despreading copy, two cycles
       after ``bcast_chip`` at the pins
   * - ``mem_req``
     - in
     - 1
     - Pulse: one weight access
   * - ``mem_write``, ``mem_lane[1:0]``, ``mem_addr[7:0]``,
       ``mem_wdata[31:0]``
     - in
     -
     - Direction, lane, subband and write data, held from ``mem_req`` until
       ``mem_ack``
   * - ``mem_ack``
     - out
     - 1
     - Pulse: the weight access is done, at most 16 cycles after ``mem_req``
   * - ``mem_rdata``
     - out
     - 32
     - Weight read data, valid with ``mem_ack``. The top takes it only in
       that cycle
   * - ``mem_est_req``
     - in
     - 1
     - Pulse: one posted estimate read
   * - ``mem_est_lane[1:0]``, ``mem_est_addr[7:0]``
     - in
     -
     - Lane and subband, held until ``mem_est_ack``
   * - ``mem_est_ack``
     - out
     - 1
     - Pulse: the estimate has been read in a free slot of the correlation
       memory
   * - ``mem_est_rdata``
     - out
     - 32
     - Estimate ``{I, Q}``, valid with ``mem_est_ack``. The top takes it only
       in that cycle
   * - ``mem_init_done``
     - out
     - 1
     - Registered; 1 once the weights have been initialized after reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Partition scan chains; ``scan_out`` is 0 before stitching

Broadcast timing. The partition's logic works from the broadcast input
register, one cycle after the pins, and the cycles below are counted at the
pins. In integral mode ``bcast_valid`` is 1 at most every other cycle, once
for each subband in order. ``bcast_chip``, ``bcast_first`` and
``bcast_preshift`` change only in a cycle without a word, and are stable from
at least one cycle before the first word of a chip to its last. When the bus
is free they change 7 cycles ahead. At ``CHIP_FRAMES = 2`` the broadcast is
continuous and the lead is one cycle, so the partition takes the header and
``code_sign`` with each word. ``code_sign_load`` comes with chip 0's header,
which is harmless because every row's chip 0 sign is +1.

In reference mode the word for subband ``m`` is at the pins exactly in cycle
``T0 + 8m - 1``. ``T0`` is the cycle in which the first reference word is in
the broadcast input register, 32 cycles after the last integral word of chip
31 was there. ``bcast_mode`` is 1 at the pins from ``T0 - 17`` to
``T0 + 2103`` and drops 65 cycles after the last word. ``bcast_mu`` and
``bcast_hold`` are stable for that whole time. The specification (*Sweep
schedule*) gives every memory access that follows from a word.

Port budgets of the partition are derived from the top's: a partition input is
driven by a top register placed at the partition edge, and an output feeds
one. The partition SDC gives 1.0 ns input delay and 1.0 ns output delay on the
boundary to every port group, which leaves the top 5.4 ns for its side of a
crossing less the skew.

Register map
------------

The AHB-Lite port decodes ``ahb_haddr[15:0]``. Only 32-bit accesses
(``ahb_hsize = 2``) are served; any other size ends with ERROR. Bursts are
served as single transfers, and ``ahb_hprot`` and ``ahb_hmastlock`` are
ignored. An unmapped address ends with ERROR. Every access has wait states
while it crosses to the sample domain and back.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43414C33
     - [31:8] 0x43414C, the block name ("CAL" in ASCII). [7:0] revision
       field, 0x33 for revision 3, set by metal (specification, *Revision
       cells*)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``INJECT``: injection on, periods run. [1] ``UPDATE``: measured
       periods are swept
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE`` (all partitions). [1] ``PERIOD_ACTIVE``: 1 from
       the cycle after a period's first start of frame is in the input
       register, through the cycle of its last sample or its break. It
       reads 0 for the one cycle between back-to-back periods. [2]
       ``MEASURING``: ``PERIOD_ACTIVE`` of a measured period, cancelled or
       not. [3] ``SWEEP_BUSY``. [4] ``WIN_DONE``: ``WIN_DATA`` holds the
       posted read. [5] ``WIN_PENDING``. [6] ``CANCEL_SEEN``: a period has
       been cancelled since ``CANCELLED_COUNT`` was last cleared (see
       *Cancel flag*)
   * - 0x00C
     - ``CHIP_FRAMES``
     - RW, shadow
     - 2
     - [7:0] ``N``; values below 2 are refused, as is a value at or below
       ``GUARD``
   * - 0x010
     - ``GUARD``
     - RW, shadow
     - 0
     - [7:0]; a value at or above ``CHIP_FRAMES`` is refused
   * - 0x014
     - ``SUBBAND_DELAY``
     - RW, shadow
     - 0
     - [7:0] cycles from corrected output to beam
   * - 0x018
     - ``CHIP_DELAY``
     - RW, shadow
     - 1
     - [3:0] frames from injection to beam; 0 is refused
   * - 0x01C
     - ``SHIFTS``
     - RW, shadow
     - 0
     - [3:0] ``INT_SHIFT``, [11:8] ``PRE_SHIFT``
   * - 0x020
     - ``MU``
     - RW, shadow
     - 10
     - [4:0] update step exponent
   * - 0x024
     - ``LANE_ENABLE``
     - RW, shadow
     - 0xFFFF
     - [15:0] lanes in the mean and the sweep; 0 is refused
   * - 0x028
     - ``ANCHOR``
     - RW, shadow
     - 0
     - [3:0] anchor lane, [8] ``ENABLE``
   * - 0x030
     - ``MEASURED_COUNT``
     - RW, a write clears
     - 0
     - [15:0] measured periods despread, wrapping
   * - 0x034
     - ``CANCELLED_COUNT``
     - RW, a write clears
     - 0
     - [15:0] cancelled periods, wrapping
   * - 0x038
     - ``SWEEP_COUNT``
     - RW, a write clears
     - 0
     - [15:0] sweeps finished, wrapping
   * - 0x040 + 4k
     - ``ROW_k``, k = 0 to 15
     - RW, shadow
     - k + 1
     - [4:0] Walsh row of element ``k``; 0 and a row held by another
       element are refused
   * - 0x080
     - ``WIN_REQUEST``
     - WO (reads 0)
     - 0
     - [7:0] subband, [11:8] lane, [16] target (0: estimate, 1: reference).
       Starts a posted read
   * - 0x084
     - ``WIN_DATA``
     - RO
     - 0
     - Data of the last posted read
   * - 0x4000 to 0x7FFC
     - ``WEIGHT``
     - RW
     - unity
     - Weight of lane ``haddr[13:10]``, subband ``haddr[9:2]``, as ``{wr,
       wi}``

A refused write ends with ERROR and changes nothing. A write to an RO register
ends with ERROR. Reads of shadow registers return the shadow. Every write to a
shadow register is seen by reads at once and used from the next period start.
Bits outside a register's fields are ignored on write and read as 0. The
refusal rules look at the fields alone.

At ``LANES`` below 4 only elements 0 to ``4*LANES - 1`` exist.
``LANE_ENABLE`` has ``4*LANES`` bits and resets to all ones. ``ROW_k`` of a
missing element reads 0, and a write to it ends with ERROR. So do ``WEIGHT``
accesses and estimate ``WIN_REQUEST`` writes for a missing element. A
reference request ignores the lane field. An ``ANCHOR`` lane outside the built
elements holds no lane.

Statistics counters
~~~~~~~~~~~~~~~~~~~

``MEASURED_COUNT``, ``CANCELLED_COUNT`` and ``SWEEP_COUNT`` count events of
the sample domain, so software can follow a measurement campaign and restart
the counts without a sample reset. A counter goes up by one at the end of
each sample cycle in which one of its events comes. A cycle that cancels two
measured periods gives two ``CANCELLED_COUNT`` events, in consecutive cycles.
A write of any value to
one of them sets that counter to 0 and ends with OKAY. The write data are
ignored and the other two counters are not touched.

The clear crosses to the sample domain like any other access (*Clocks, resets
and modes* in the specification). The fabric half of the register bridge
raises its request level, and the sample half takes it through its two
synchronizer flops and hands it to the register map as a one-cycle request.
With that request in sample cycle ``q``, the register map checks the access in
cycle ``q + 1`` and carries it out at the edge that ends cycle ``q + 2``, the
clear cycle. The counter reads 0 from cycle ``q + 3`` on. The register map
answers at the same edge, the sample half raises its acknowledge level one
cycle later, and that level crosses back to the fabric half. The OKAY
therefore comes after the clear, and every access that starts after the OKAY
finds the counter cleared.

A read is carried out in the same way, two cycles after its own request in
cycle ``q'``, and returns the counter as it is in cycle ``q' + 2``, which
holds the events of the cycles up to ``q' + 1``. After a clear in cycle ``c``,
a read therefore returns the number of events in the cycles ``c + 1`` to
``q' + 1``. The first access after a clear reaches the register map only once
the clear's handshake has returned to idle, many sample cycles after the clear
cycle. That holds also for a read whose address phase is taken in the last
cycle of the clear's data phase. Such a read returns 0 unless an event has come
in between. For example, after a clear of ``MEASURED_COUNT`` in cycle 1000, a
read carried out in cycle 1030 returns 1 if a measured period ended with an
event in cycle 1001, and 0 if the event came in cycle 1000 or 999.

Cancel flag
~~~~~~~~~~~

``STATUS.CANCEL_SEEN`` lets software that follows a
measurement campaign see from ``STATUS`` alone that a measured period was
cancelled since it last cleared ``CANCELLED_COUNT``. The bit follows that
counter. It is set at the end of every sample cycle in which a
``CANCELLED_COUNT`` event comes, and the write that clears ``CANCELLED_COUNT``
clears it at the same edge, the end of the clear cycle. A clear of
``MEASURED_COUNT`` or ``SWEEP_COUNT`` leaves it as it is. Each reset does to
the bit what it does to ``CANCELLED_COUNT``, so the sample reset clears it and
the fabric reset leaves it as it is.

A read of ``STATUS`` is timed like a read of a counter. Carried out two cycles
after its request in cycle ``q'``, it returns ``CANCEL_SEEN`` as 1 exactly when
at least one ``CANCELLED_COUNT`` event has come after the counter's last clear
cycle or sample reset and before cycle ``q' + 2``. A read of ``STATUS`` and a
read of ``CANCELLED_COUNT`` carried out in the same cycle therefore give a set
bit exactly when the count is not 0, apart from the count's wrap at 65,536. For
example, software that clears ``CANCELLED_COUNT`` at the start of a campaign
can poll ``STATUS`` and read the counter only once ``CANCEL_SEEN`` is 1.

.. list-table:: Outcomes for ``CANCEL_SEEN``
   :header-rows: 1

   * - Requests
     - Outcome
   * - A clear of ``CANCELLED_COUNT`` and an event of it in the clear cycle
     - The clear wins. The bit reads 0 afterwards and the event is not
       counted
   * - A clear of ``CANCELLED_COUNT`` and an event of it in the cycle before
       or after the clear cycle
     - An event in the cycle before the clear cycle sets the bit and the
       clear clears it, so it reads 0 afterwards. An event in the cycle after
       the clear cycle sets it again, and the counter reads 1
   * - A clear of ``MEASURED_COUNT`` or ``SWEEP_COUNT``
     - The bit is not touched
   * - ``STATUS`` read as the first access after a clear of
       ``CANCELLED_COUNT``, with its address phase taken in the last cycle of
       the clear's data phase
     - OKAY. The bit reads 0 unless an event has come after the clear cycle
   * - ``rst_sample_n`` alone with the bit set, in mid-traffic
     - The bit is 0 from the reset on, like the counter. A clear in flight
       ends with ERROR unless its data phase ends within three ``clk_fabric``
       cycles of the assertion, and it is never carried out after the
       release. The bit is set again only by
       a period cancelled after the release, so not before ``INJECT`` has been
       written 1 again
   * - ``STATUS`` read in the first cycle after ``rst_sample_n`` is released
     - ERROR while the fabric side still sees sample-ready at 0. The first
       ``STATUS`` read served after that reads the bit as 0
   * - ``rst_fabric_n`` alone with the bit set, in mid-traffic
     - The bit stays 1, and events go on setting it. A clear of
       ``CANCELLED_COUNT`` in flight when the reset is asserted clears the
       bit exactly when it is carried out, that is when its request had
       reached the register map before the reset
   * - ``STATUS`` read in the first cycle after ``rst_fabric_n`` is released
     - Served normally. The bit reads 1 if it was set before the reset and
       no clear has been carried out since

Memory window
~~~~~~~~~~~~~

A ``WEIGHT`` access is carried out on port B of the lane's weight memory in a
free slot and holds the bus for a few sample cycles at most. Before
``INIT_DONE`` every ``WEIGHT`` access ends with ERROR.

Estimates and the reference are read by posted reads. A write to
``WIN_REQUEST`` clears ``WIN_DONE``, sets ``WIN_PENDING`` and starts the read,
which is served in the first free slot of the memory. Then ``WIN_DATA`` holds
the word, ``WIN_DONE`` is set and ``WIN_PENDING`` cleared. A write to
``WIN_REQUEST`` while ``WIN_PENDING`` is 1 ends with ERROR. The bus is never
held in wait states for a posted read.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Port-A corrector read and port-B write (sweep or window) of the same
       weight address in one cycle
     - The read returns the old word and the write is held back. A sweep
       write goes one cycle later. A window write goes in the next cycle that
       the sweep leaves free, so it never takes a sweep slot. Where port A's
       previous read was of the same address and nothing has written it
       since, the write is not held: it goes ahead, port A skips its read,
       and the sample takes the old word, which the memory's output still
       holds. That happens only at address 0: after a start of frame, after
       a wrap from subband 255 to 0 that a start of frame follows, or after
       a start of frame followed only by invalid cycles
   * - Port-A read and port-B read of the same address
     - Both return the stored word
   * - ``WEIGHT`` write and the sweep on the same weight
     - If the write lands between the sweep's read and its write of that
       weight, the sweep's result overwrites it. For lane ``k`` of a
       partition and subband ``m`` that is a write that reaches the weight
       memory in cycles ``T0 + 8m + 5 + 2k`` to ``T0 + 8m + 9 + 2k``.
       Otherwise the later one wins
   * - ``WEIGHT`` write and the corrector
     - Samples read before the write use the old weight, those read after it
       the new one. The order within the cycle of the write is as for the
       first row
   * - Posted estimate read and despreading
     - The read waits for a slot in which the correlation memory is idle. At
       ``N = 2`` with ``UPDATE = 0`` there may be none until calibration
       stops. The word returned is the memory's content at that slot,
       complete only between a period's chip 31 and the next chip 0
   * - Posted reference read and the reference former
     - As for the estimate
   * - Posted estimate read and the sweep
     - The correlation memories are free for posted reads only in the cycles
       ``T0 + 8m + 7``, so the read waits up to seven cycles for its slot.
       The word returned is the complete estimate
   * - Posted reference read and the sweep
     - The sweep reads the reference memory in one cycle of eight, so the
       read waits one cycle at most. The word returned is the complete
       reference
   * - Write of a shadow register in mid-period
     - No effect on any running period; used from the next period start
   * - Write of ``CONTROL`` in mid-period
     - Takes effect at once. Clearing ``INJECT`` is a break and cancels a
       measured period
   * - A counter clear and an event of the same counter in the clear cycle
     - The clear wins. The counter reads 0 afterwards and the event is not
       counted. An event in the cycle before the clear cycle is cleared with
       the rest, and one in the cycle after it is counted
   * - A clear of one counter and an event of another in the same cycle
     - The other counter counts its event
   * - Two clears of one counter
     - Each one clears it
   * - ``rst_sample_n`` while an access is in flight
     - An access whose data phase ends more than three ``clk_fabric``
       cycles after ``rst_sample_n`` is asserted ends with ERROR, also when
       it had been carried out before the reset, and it is never carried
       out after the release. One that ends earlier may end with OKAY, and
       the reset undoes it
   * - ``rst_fabric_n`` while an access is in flight
     - No response is given. An access that had reached the sample side is
       carried out once; no access is created or repeated
   * - Access in the first cycle after ``rst_sample_n`` is released
     - ERROR while the fabric side still sees sample-ready at 0. A
       ``WEIGHT`` access ends with ERROR until ``INIT_DONE``
   * - Access in the first cycle after ``rst_fabric_n`` is released
     - Accepted and served normally
   * - A counter clear and ``rst_sample_n``
     - The sample reset sets all three counters to 0, whether or not the
       clear had been carried out before it. A clear in flight when the reset
       is asserted ends with ERROR unless its data phase ends within three
       ``clk_fabric`` cycles of the assertion, as for every access, and it is
       never carried out after the release. Accesses end with ERROR until the fabric
       side sees sample-ready again. The first access served after that reads
       0 from every counter, and a clear is served with OKAY. The counters
       count from the first event after the release
   * - A counter clear and ``rst_fabric_n``
     - The fabric reset leaves the counters as they are. A clear in flight when
       it is asserted gets no response. It is carried out exactly once if its
       request had reached the register map (cycle ``q``) before the reset,
       and not at all otherwise. An access in the first cycle after the
       release is served normally, so a read then shows which happened, and
       writing the clear again is harmless

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

An access is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1. IDLE and BUSY transfers get a zero-wait OKAY. ERROR takes the usual two
cycles, with ``ahb_hreadyout`` low in the first. Read data is valid in the last
cycle of the data phase and 0 otherwise. ``ahb_hreadyout`` is 1 in reset,
and 1 whenever this port has no data phase in progress.

Register history
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - ``ID``
     - Statistics counters
     - ``STATUS[6]``
   * - 1
     - 1.0 to 1.2
     - 0x43414C31
     - Read-only. A write ends with ERROR and changes nothing
     - Reads 0
   * - 2
     - 1.3 and 1.4
     - 0x43414C32
     - A write of any value clears the counter and ends with OKAY
     - Reads 0
   * - 3
     - 1.5 and 1.6
     - 0x43414C33
     - As in revision 2
     - ``CANCEL_SEEN``

Revision 2 was added so that software can restart the statistics counters at
the start of a measurement campaign without a sample reset, and tell the two
revisions apart by ``ID``. Nothing outside the register map differs between
them. In release 1.3 revision 2 was a layout ECO on the routed top of release
1.2, with its RTL changes kept as patches. From release 1.4 on it is the
design's own RTL, and the revision field of ``ID`` comes from tie cells that a
metal-only change can set.

Revision 3 was added so that software can see from ``STATUS`` alone that a
period was cancelled since it last cleared ``CANCELLED_COUNT``. Release 1.5 is
the routed top of release 1.4 with revision 3 done in metal. Its new logic is
built from the top's spare cells near the register block, and bit 0 of the
revision field moves from its tie-low cell to its tie-high cell (specification,
*Spare cells* and *Revision cells*). No cell is added, removed, moved or
resized, so the top's pins and abstract are those of release 1.4, and the
partition is not touched. From release 1.6 on revision 3 is the design's own
RTL, and the top is laid out anew from it.
