Integration notes
=================

``calib_engine`` is a hard block of 2,818.56 x 2,460.78 um (6.936 mm2) on IHP
SG13G2 that sits between the channelizer and the beamformer. Element streams
enter on its west edge and leave corrected on its east edge, the calibration
beam comes back on the east edge near the south corner, the injection codes
leave on the north edge and everything else is on the south edge. It has one
supply pair, two asynchronous clocks and two resets. Inside, four hardened
``element_group`` partitions are stacked from south to north, each a slab of
2,460.48 x 510.30 um between the top's west and east columns, with the top's
south strip below them. The ports and registers are defined in the interface
document (*Avens-CAL interface*), and the arithmetic, schedule and floorplan in
the specification (*Avens-CAL element self-calibration engine*).

Pins
----

Signal pins on the west and east edges are on Metal3 and those on the north and
south edges on Metal2, at least two routing tracks apart. The clock pin is on
Metal4 at the clock-trunk width of 0.40 um, so that the trunk starts at full
width. Positions are along the edge from the south-west corner, rounded to the
micron, as the final DEF of run 026 (release 1.1 build) has them. That DEF holds
the exact shapes.

.. list-table:: Top-level pin map
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - Metal3
     - ``elem_in_data`` of partitions 0 to 3 (96 bits each, lanes 2, 3, 1
       and 0 from south to north)
     - 442 to 727, 974 to 1259, 1508 to 1793, 2040 to 2325
   * - West
     - Metal3
     - ``elem_in_valid``, ``elem_in_sof``
     - 1373, in the channel between partitions 1 and 2
   * - East
     - Metal3
     - ``corr_out_data`` of partitions 0 to 3 (112 bits each)
     - 592 to 738, 1108 to 1269, 1655 to 1802, 2186 to 2331
   * - East
     - Metal3
     - ``corr_out_valid``, ``corr_out_sof``
     - 1373 to 1393, in the same channel
   * - East
     - Metal3
     - ``cal_beam_data``, ``cal_beam_valid``
     - 39 to 75, beside the beam integrator in the south strip
   * - North
     - Metal2
     - ``inj_chip``, ``inj_enable``
     - 2532 to 2660, above the east column
   * - South
     - Metal2
     - ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
     - 31 to 946, in the west third
   * - South
     - Metal2
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 1370 to 1449, around the middle
   * - South
     - Metal4
     - ``clk_sample``
     - 2531.04, at the west end of the east column's foot
   * - South
     - Metal2
     - ``rst_sample_n``
     - 2537, in the east column's foot

The partitions are placed in R0 at x = 60.48 um, with their south edges at
y = 328.86, 861.84, 1394.82 and 1927.80 um and 22.68 um channels between them.
Their own pins follow the same rule of Metal3 on the west and east edges. Only
the lane inputs are on the west edge, and every other pin faces the top's east
column. The partition's clock pin is on Metal5 at the trunk width of 0.40 um,
where the top's trunk lands on it.

.. list-table:: ``element_group`` pin map (2,460.48 x 510.30 um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - Metal3
     - ``lane_in_data`` (lanes 2 and 3, then ``lane_in_valid`` and
       ``lane_in_sof``, then lanes 1 and 0, from south to north)
     - 144 to 354
   * - East
     - Metal3
     - ``mem_*``, then ``code_*``
     - 95 to 233
   * - East
     - Metal3
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 249 to 259
   * - East
     - Metal5
     - ``clk_sample``
     - 255.36, at mid-height
   * - East
     - Metal3
     - ``lane_out_*``, then ``bcast_*``
     - 261 to 465

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and the memories' array
supply is tied to ``VDD`` inside. Both are brought out as TopMetal2 straps,
4.0 um wide and 50.4 um apart on each net, with ``VDD`` and ``VSS``
alternating every 25.2 um from south to north. Every strap runs across the
whole die and ends in a pin on both the west and the east edge, so the chip
connects on TopMetal2 at those edges. A ring of TopMetal1 and TopMetal2, 5 um
wide, runs around the core 4.5 um outside its edge. Below the straps the top has
TopMetal1 straps and Metal1 rails, and it reaches each partition's grid
through that partition's TopMetal1 straps, which are its supply pins.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add. Sign-off feeds each rail at the ends of its TopMetal2 straps
as ideal sources, at the typical corner with the power of the sustained
workload. The drop of the chip's own grid up to those strap ends is therefore
not in the figures below, and what the block leaves of the 2.5% is what the
chip's grid may add if the whole rail is to hold 2.5%.

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - Part
     - Limit
     - ``VDD``
     - ``VSS``
   * - Partition grid, from its TopMetal1 pins
     - 1.5%
     - 0.095% (1.14 mV)
     - 0.083% (1.00 mV)
   * - Top grid, from the TopMetal2 strap ends
     - 1.0%
     - 0.106% (1.27 mV)
     - 0.157% (1.89 mV)
   * - Left of the 2.5% for the chip's grid
     -
     - 2.30%
     - 2.26%

The drops are those of the sign-off runs of both levels in run 026 (release
1.1 build).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Insertion delay, port to the mean of the port registers
     - Skew over the port registers
   * - Sample
     - ``clk_sample``
     - 6.667 ns
     - 40 ns
     - 3.480 ns at slow, 1.500 ns at fast
     - 0.276 ns at slow
   * - Fabric
     - ``clk_fabric``
     - 20 ns, asynchronous to the sample clock
     - 40 ns
     - 0.728 ns at slow, 0.302 ns at fast
     - within the sample clock's figure

The insertion delays and the port skew are those of the top's sign-off run in
run 026 (release 1.1 build), in functional mode; sign-off reports one port
skew over both clocks' port registers.

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. For the chip that means the block's
insertion delay is part of its clock tree. The chip balances its tree so that
the block's port registers see the clock edge when the neighbours' registers
do, which puts the edge at ``clk_sample`` earlier by the insertion delay above.

The sample-domain skew across the hierarchy, over every register and SRAM
clock pin, was 0.582 ns at the slow corner and 0.275 ns at the fast corner in
run 026 (release 1.1 build), against the specification's 0.7 ns. Every SRAM
clock runs ahead of its capture flops by what its read path needs plus
0.08 ns, and the top's tree balances each partition pin against the insertion
that the partition's timing view gives.

The block is timed with every clock driven by an ``sg13g2_buf_2``, and the
chip's net into each clock pin must keep the long-life clock transition limit
of 0.35 ns. The only crossing between the clocks is the register bridge inside
the block. Its settling counts assume the two nominal frequencies, and the
testbench runs only with those.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - After the release
   * - ``rst_sample_n``
     - Asynchronous, at any time, with no clock needed
     - At any time. A two-flop synchronizer releases one flop for each
       region of the top, and every region of the top leaves reset at the
       third ``clk_sample`` edge after the pin rises. Each partition takes a
       registered copy and synchronizes it again, and leaves reset at the
       fifth edge
     - Each partition writes unity into its weights in 256 cycles and then
       reports init-done. ``corr_out_valid`` stays low and ``WEIGHT`` accesses
       end with ERROR until all four have reported (``STATUS.INIT_DONE``).
       The bridge's sample half waits 15 cycles before it shows ready, and
       until the fabric side sees ready every access ends with ERROR
   * - ``rst_fabric_n``
     - Asynchronous, at any time
     - Synchronous to ``clk_fabric``, from a register of the chip, within the
       bus budget of 9 ns. It clears the AHB slave and the bridge's fabric
       half directly, with no synchronizer, so its recovery is timed as an
       input
     - The slave answers from the first ``clk_fabric`` cycle. Configuration,
       weights and calibration are untouched

A reset of one domain alone does what the specification's table *Resets of one
domain* gives. A sample reset must follow every scan test, because shift leaves
random data in the SRAMs and the unity pass runs only after a sample reset.

Port budgets
------------

Every sample-domain data port is registered at the port. The budgets below are
the time that the chip may use outside the block in functional mode. The block
is timed with every input driven by an ``sg13g2_buf_2`` and every output loaded
with 15 fF, and a chip that drives or loads a port differently must time that
port again with its own figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Element streams
     - ``elem_in_data``, ``elem_in_valid``, ``elem_in_sof``
     - ``clk_sample``
     - 2.7 ns input delay
   * - Corrected streams
     - ``corr_out_data``, ``corr_out_valid``, ``corr_out_sof``
     - ``clk_sample``
     - 3.0 ns output delay
   * - Calibration beam
     - ``cal_beam_data``, ``cal_beam_valid``
     - ``clk_sample``
     - 3.3 ns input delay
   * - Injection codes
     - ``inj_chip``, ``inj_enable``
     - ``clk_sample``
     - 3.6 ns output delay
   * - Register bus
     - ``ahb_*``
     - ``clk_fabric``
     - 9.0 ns each way
   * - Fabric reset
     - ``rst_fabric_n``
     - ``clk_fabric``
     - 9.0 ns input delay
   * - Scan, sample domain
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_sample``
     - 2.0 ns each way in ``func``, 10 ns in ``shift``
   * - Scan, fabric domain
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``clk_fabric``
     - 2.0 ns each way in ``func``, 10 ns in ``shift``

Every minimum delay is 0, so an input may change right at the clock edge as
the block's port registers see it, and an output may change right after that
edge. In ``shift`` every port has 10 ns, a quarter of the 40 ns period, for the
tester and the pad ring.

What the chip ties or holds
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - In functional operation
     - While the chains shift
   * - ``scan_en``, ``test_mode``
     - Held at 0, which the constraints and sign-off assume
     - Held at 1
   * - ``scan_in``
     - Any constant level or the tester's mux. The scan data pins are timed
       in both modes
     - Scan data
   * - ``scan_out``
     - Left open or taken to the tester's mux. Each follows the last register
       of its chain and toggles in functional operation
     - Scan data
   * - ``rst_sample_n``
     - As under Resets
     - Held at 1, because the synchronizer's own flops are on the chains
   * - ``rst_fabric_n``
     - As under Resets
     - Held at 1
   * - ``ahb_haddr[31:16]``, ``ahb_htrans[0]``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hmastlock``
     - Not read. They may be tied
     - Any
   * - ``cal_beam_valid``
     - 0 whenever the beamformer has no beam sample
     - Any
   * - ``elem_in_valid``, ``elem_in_sof``
     - As the channelizer gives them (see below)
     - Any

The SRAMs' delay, mask and BIST pins are tied inside the block.

Traffic and calibration
-----------------------

The channelizer must deliver the 256 subbands of a frame on consecutive cycles
with ``elem_in_sof`` on subband 0. Any gap or misplaced start of frame cancels
the running measured period and restarts the counters, so it costs only the
periods that it touched. The beamformer's latency from ``corr_out`` to
``cal_beam`` goes into ``SUBBAND_DELAY``, and the front end's latency from
``inj_chip`` to the element samples, in frames, into ``CHIP_DELAY``.

Software should enable an anchor lane (``ANCHOR``) on a healthy element before
it sets ``CONTROL.UPDATE``, and should disable a failed element in
``LANE_ENABLE`` rather than leave it in the mean.

Scan
----

The block has ten chains, all shifted at 25 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` opens every clock gate and holds every
synchronized reset and the fabric reset inactive through their bypasses, and
``scan_en`` selects the scan input of every flop. Only the functional and
shift modes are constrained and signed off, and no capture mode is timed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
     - Length (flops)
   * - 0 to 7
     - ``clk_sample``
     - Entry lockup latch, chain ``c % 2`` of partition ``c / 2`` (986
       flops each) ending on the partition's own lockup latch, then a share
       of the top's sample-domain flops
     - 1,337 in chains 0, 2, 4 and 6 and 1,336 in chains 1, 3, 5 and 7, of
       which 351 or 350 are the top's
   * - 8, 9
     - ``clk_fabric``
     - The fabric-domain flops of the AHB slave and the bridge, split at
       their median x
     - 72 and 74

The lengths are those of the chain trace of the final layouts (run 033). The top's
sample-domain flops are cut into eight shares of near-equal length along one
path, which runs south down the east column, west along the south strip and
north up the west column. Chain 7 takes the northern end of the east column
and chain 0 the northern end of the west column. Inside
a partition, chain 0 holds the south half of the band and chain 1 the north
half, and each leaves the east edge and comes back to it. A synchronizer's
first stage always comes right before its second stage, so no chain ends on a
first stage. A lockup latch adds no shift cycle, so a full load or unload takes
as many shift cycles as the longest chain has flops (1,337).

Every partition chain has a lockup latch on each side. Both are
``sg13g2_dllrq_1`` cells in the RTL, transparent while ``clk_sample`` is low,
so they hold the shifted bit through the high phase. The entry latch is the
top's (``g_scan[c].u_entry_latch``) and sits beside the partition's
``scan_in`` pin. The exit latch is the partition's own
(``g_chain_end[0]`` and ``[1]``, ``u_lockup``): it ends each of the
partition's two chains and drives that chain's ``scan_out`` pin, so a bit
leaves the partition on the falling edge and the top's first flop of the
chain takes it on the next rising edge. Note that
whoever strobes a partition's ``scan_out`` alone must do it late in the cycle,
as the scan flush does, 1 ns before the rising edge.

A lockup latch holds only when it is clocked from the launching side of the
skew. It closes on the rising edge, and if its clock arrives later than that
of the flop that feeds it, the new bit passes in the same edge. In release
1.0 the exit latches sat at the top on the top's tree, later than the
partitions' last flops, and shift hold failed by up to 0.148 ns at the fast
corner on 29 endpoints (run 025). The exit latch is therefore in the
partition, placed beside the chain's last flop, and the clock stage hangs it
on that flop's own leaf net. Its hold margin is then the flop's clock to
output, and the half period that the latch adds covers the skew across the
hierarchy at the top's first flop. No hold buffer stands in for the clocking.
The chain trace of the layout flow fails a latch that a flop feeds but that
sits on another leaf, and a partition chain that does not end on a latch.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, and the top carries revision cells for the low
byte of ``ID``, so that a small fix or a new revision can be made in metal
alone on the base layers of a release. The specification (*Spare cells* and
*Revision cells*) gives the cells, their count and how they are placed.

.. list-table:: Where the spares are
   :header-rows: 1
   :widths: 18 42 10 30

   * - Level
     - Region
     - Groups
     - Serves
   * - ``element_group``
     - Ring of 90 um radius around the middle of the band between the
       memory rows
     - 6
     - updater
   * - ``element_group``
     - Ring beside the ``code_*`` pins at the east edge
     - 2
     - code generators
   * - ``element_group``
     - Grid over the rest of the core, outside the memories
     - 43
     - any logic
   * - ``calib_engine``
     - Ring of 140 um radius east of the foot of the east column's bus lane
     - 6
     - register block, sequencer
   * - ``calib_engine``
     - Ring of 140 um radius below the reference memory
     - 3
     - reference former
   * - ``calib_engine``
     - Grid in the south strip
     - 27
     - any logic

Every group holds two ``inv_2``, two ``nand2_1``, two ``nor2_1``, one each of
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_2`` and ``buf_8``, one
scan flop ``sdfrbpq_1`` and four ``tielo``. The report
``build/<level>/reports/spares.rpt`` of each layout lists every group with its
region, the unit it serves and the lower-left corner of its row in um, and
ends with the grid pitch and the group width.

The instances are named ``spare_<region>_<NN>_<kind>_<k>``. The region is
``control`` for a ring and ``core`` for the grid, ``NN`` is the group's
number, counted over the level with the rings first, ``kind`` is the cell
name without ``sg13g2_``, and ``k`` counts the cells of that kind in the
group from 0. The ties are ``spare_<region>_<NN>_tie_<k>`` (``k`` from 0 to
3), and each drives a net named after it with ``_out`` added. For example,
``spare_control_04_mux2_1_0`` is the mux of the fifth group of the first
ring, and ``spare_core_20_tie_2`` the third tie of a grid group. The
partition's spares are in the partition's own netlist and layout, so a change
that uses them applies to all four instances at the top.

The revision cells are ``u_control_registers.u_revision.g_bit[i].u_high``
(``sg13g2_tiehi``) and ``u_low`` (``sg13g2_tielo``) for bit ``i`` of ``ID``,
side by side in the register block's area. One of each pair drives the bit,
and the other drives nothing. Each bit's net reaches its read-data register
on Metal2, and for bit 5 on Metal3 too (run 033), so a change of the revision
touches only the Via1 and Metal2 masks around the pairs, and Via2 and Metal3
for that bit.

A metal-only change uses them as follows:

- Take the spares nearest to the logic that changes, from ``spares.rpt``.
- Disconnect each spare input that the fix uses from its tie net and wire it
  to the logic. Unused inputs of a used cell stay tied.
- Take the spare's output to its loads, which leave their old driver.
- A spare flop used in a fix gets its data from the logic instead of the tie,
  and its reset from a net of its neighbours' reset tree after the
  ``test_mode`` term, not from a release flop (specification, *Spare cells*).
  It is stitched into the scan chain where it is used, which makes that chain
  one flop longer. Its clock and scan enable are already connected.
- To change the revision, move the net of each changing bit from one cell of
  its pair to the other, and change ``REVISION`` in the register block to
  match.
- Route only the nets whose pins change, on Metal1 to Metal3, and hold every
  other net's wires, so that no mask from Via3 up changes. A net that gives a
  load must have a free fanout slot and no wire above Metal3.

All base layers stay as they are, and with them every cell, macro and pin.
After the change, the level needs extraction, timing in both modes at both
corners (with flat timing across the hierarchy for a change in the
partition), DRC and LVS, and a proof of the changed netlist against the RTL
with the same change. The revision check (``scripts/revision_check.tcl``) must
pass with the new value.

Release 1.6, revision 3 from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 builds both levels from the RTL with revision 3 of the register
map in it. ``STATUS[6]`` (``CANCEL_SEEN``) tells software that a measured
period was cancelled since ``CANCELLED_COUNT`` was last cleared, and ``ID``
reads 0x43414C33 (interface, *Cancel flag* and *Register history*), as in
release 1.5. The register port ends with ERROR every access whose data phase
ends more than three ``clk_fabric`` cycles after ``rst_sample_n`` is
asserted (interface, *Where requests meet*).

The partition's RTL is that of release 1.4, and its layout comes out the same.
The top is laid out anew. Its abstract and macro places are those of release
1.4 and 1.5 (``make check-drop-in``, run 033), so a floorplan made for either
holds, but its timing models, parasitics, insertion delays and IR drops must
be taken from the release 1.6 views. The state flop of ``CANCEL_SEEN`` is an
ordinary scan flop of the register block.

Hand-off views
--------------

``make views`` writes the views of both levels from their final layouts and
copies them, with the constraints, into ``build/views/calib_engine`` and
``build/views/element_group``. ``make signoff`` builds the same views and runs
the project's own checks before sign-off of each level. The SDC files read the
long-life set-up that lies beside them and the port-budget helper of the
sign-off command (``/opt/signoff/sdc.tcl``), which the chip's timer must also
be able to read. In the table, ``LEVEL`` stands for ``calib_engine`` or
``element_group``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
   * - Layout
     - ``LEVEL.gds``. The top's has the partition's layout merged in
     - All
   * - Abstract
     - ``LEVEL.lef``
     - All
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``, each
       written in a session of its own corner, without the driving cell
     - Slow (1.08 V, 125 °C), typical (1.2 V, 25 °C) and fast (1.32 V,
       -40 °C), functional mode. An estimate (see below)
   * - Netlist
     - ``LEVEL.v``. The top's instantiates ``element_group`` as a cell
     - All
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``, the
       flow's extraction of the final layout with the capacitance scaled as
       sign-off scales it (1.12 at slow, 1.0 at typical, 0.88 at fast)
     - One file a corner
   * - Constraints
     - ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
     - Each file one mode, at every corner
   * - Long-life set-up
     - ``longlife.sdc`` and ``clock_trunk_ndr.tcl``, generated by
       ``tclsh scripts/longlife_setup.tcl`` from the installed kit and
       compared with ``--check`` in CI
     - Every corner. The fast corner's further early derate applies where
       the session's role is ``fast``

The figures in this document name the run that made them.

The netlist with supply pins (``final_pg.v``) and the constraints as the flow
resolved them after the tree (``final.sdc``) stay in each level's build
folder, and sign-off writes its own parasitics of each corner under
``build/signoff/LEVEL/parasitics``.

The top's parasitics cover the top's own nets only, because the partitions are
cells there. A flat timing run of the chip reads the partition's parasitics once
for each of the four instances (``read_spef -path``), as the project's flat
timing check does. The slow and fast SRAM models are the kit's own, so no view
rests on a typical-only SRAM model.

The timing models are estimates, as any abstract is. They are written from
the same corner parasitics as above, with which the flow and sign-off agreed
to within a few ps on both levels (run 023). They keep the long-life derates,
because a model's arc mixes the late data and the early clock inside the level
at one derate, and models written without the derates hid 0.33 ns of setup
misses across the partition's edge (run 023). A timer that reads
``longlife.sdc`` therefore derates the models' arcs a second time. Any timing
of the top that takes the partition through its model, the top's own sign-off
included, rests on that abstract. The flat timing check reads both netlists
and times the paths across the partition's edge whole.
