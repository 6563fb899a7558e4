Cell area by unit
=================

This record holds no design change. It is the analysis behind the third
attempt on the die area: where the cell area of the frozen RTL sits, how much
of it the die must lose, and what each candidate measure would save. Every
figure comes from synthesis at the slow corner with the flow's libraries,
options and cells kept out, with plain flops counted at their scan twins' area
as ``scripts/derive_die.py`` counts them. The RTL is that of commit
``c33efd4``.

Re-deriving the die from this RTL alone gives 7.383 mm2 (2,818.56 x
2,619.54 um). The frozen outline of 7.80 mm2 still comes from the first
synthesis, before the two earlier rounds of area work.

Area by unit
------------

Both levels were synthesized once flat, as the flow does, and once with every
module kept and logic optimized across the module borders before the cells are
grouped back into their modules. The top takes ``element_group`` as a black
box, as the first step of ``make derive-die`` does. Each entry is a count
and an area in um2. The rows of a module's own registers were split by
register name. Combinational cells between them carry no name, so the
partition's own logic is one row.

.. list-table:: Partition ``element_group``
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other logic
     - Total
     - Share (%)
   * - ``lane_corrector``, lane 0
     - 146 / 9,444
     - 4 / 123
     - 3,379 / 32,319
     - 3,529 / 41,886
     - 10.3
   * - ``lane_corrector``, lane 1
     - 146 / 9,390
     - 4 / 123
     - 3,311 / 31,672
     - 3,461 / 41,185
     - 10.1
   * - ``lane_corrector``, lane 2
     - 146 / 9,390
     - 4 / 123
     - 3,341 / 31,885
     - 3,491 / 41,398
     - 10.1
   * - ``lane_corrector``, lane 3
     - 146 / 9,408
     - 4 / 123
     - 3,279 / 31,393
     - 3,429 / 40,924
     - 10.0
   * - ``lane_despreader``, four lanes
     - 128 / 8,129
     - 0 / 0
     - 815 / 8,260
     - 943 / 16,389
     - 4.0
   * - ``code_generator``, four lanes
     - 48 / 3,048
     - 0 / 0
     - 147 / 1,438
     - 195 / 4,486
     - 1.1
   * - ``lms_updater``
     - 552 / 36,052
     - 1 / 31
     - 12,611 / 124,265
     - 13,164 / 160,348
     - 39.3
   * - Memory wrappers (tie cells)
     - 0 / 0
     - 0 / 0
     - 625 / 5,206
     - 625 / 5,206
     - 1.3
   * - Reset synchronizer
     - 2 / 127
     - 0 / 0
     - 0 / 0
     - 2 / 127
     - 0.0
   * - Port registers, streams
     - 208 / 13,209
     - 2 / 62
     - 0 / 0
     - 210 / 13,271
     - 3.3
   * - Port registers, window
     - 122 / 7,757
     - 2 / 62
     - 0 / 0
     - 124 / 7,818
     - 1.9
   * - Port registers, broadcast
     - 47 / 3,075
     - 1 / 31
     - 0 / 0
     - 48 / 3,106
     - 0.8
   * - Window, broadcast, port-B and capture logic
     - 333 / 21,147
     - 8 / 247
     - 1,120 / 10,627
     - 1,461 / 32,021
     - 7.8
   * - Sum
     - 2,024 / 130,174
     - 30 / 925
     - 28,628 / 277,065
     - 30,682 / 408,164
     -

The sum is within 0.7% of the flat synthesis in cells (30,458) and 0.4% in
area (406,539 um2). The tie cells in the memory wrappers exist only with the
wrappers kept, since the flat netlist has two tie cells. With the borders kept
and nothing optimized across them, the sum is 1.4% below the flat area
(400,673 um2).

.. list-table:: Top ``calib_engine``
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other logic
     - Total
     - Share (%)
   * - ``beam_integrator``
     - 336 / 21,392
     - 3 / 93
     - 878 / 8,089
     - 1,217 / 29,573
     - 10.7
   * - ``reference_former``
     - 578 / 36,887
     - 3 / 93
     - 3,813 / 36,663
     - 4,394 / 73,642
     - 26.6
   * - ``sequencer``
     - 346 / 21,972
     - 10 / 308
     - 1,032 / 8,874
     - 1,388 / 31,155
     - 11.2
   * - ``control_registers``
     - 336 / 21,337
     - 4 / 123
     - 1,456 / 13,535
     - 1,796 / 34,995
     - 12.6
   * - ``register_bridge``
     - 186 / 11,821
     - 4 / 123
     - 435 / 3,643
     - 625 / 15,587
     - 5.6
   * - ``ahb_slave``
     - 54 / 3,429
     - 0 / 0
     - 102 / 881
     - 156 / 4,310
     - 1.6
   * - Port registers, west streams
     - 394 / 25,021
     - 4 / 123
     - 0 / 0
     - 398 / 25,144
     - 9.1
   * - Port registers, east streams
     - 450 / 28,577
     - 4 / 123
     - 0 / 0
     - 454 / 28,700
     - 10.4
   * - Port registers, beam and injection
     - 50 / 3,175
     - 1 / 31
     - 0 / 0
     - 51 / 3,206
     - 1.2
   * - Window request rank
     - 61 / 3,874
     - 1 / 31
     - 3 / 29
     - 65 / 3,934
     - 1.4
   * - Window reply rank
     - 264 / 16,765
     - 1 / 31
     - 3 / 29
     - 268 / 16,825
     - 6.1
   * - Broadcast data register
     - 32 / 2,032
     - 1 / 31
     - 0 / 0
     - 33 / 2,063
     - 0.7
   * - Code row copy
     - 81 / 5,144
     - 1 / 31
     - 1 / 5
     - 83 / 5,180
     - 1.9
   * - Resets, init mask, reset synchronizer
     - 16 / 1,016
     - 0 / 0
     - 251 / 1,960
     - 267 / 2,976
     - 1.1
   * - Sum
     - 3,184 / 202,442
     - 37 / 1,141
     - 7,974 / 73,708
     - 11,195 / 277,291
     -

The sum is within 1.0% of the flat synthesis in cells (11,086) and 0.3% in
area (276,500 um2). With the borders kept it is 1.8% above (281,584 um2).

In the block the four partitions hold 1,626,156 um2 of the 1,902,656 um2 of
cells, so a um2 saved in a partition counts four times. Two units stand out.
The LMS updater is 39% of a partition and a third of the block's cell area, and it
works only in the sweep, 1,024 cycles of every update period. The four
correctors are 41% of a partition. Flops make up 38% of the block's cell area,
and after the round every lane's result passes four 28-bit ranks (round,
output hold, partition output, top output).

Die arithmetic
--------------

The die width is fixed by the west column, the partition slab and the east
column (40.32 + 2,460.48 + 277.44 um of core) plus twice the top's margin, so
only the height follows the area. At 62% the core height is the cell and macro
area over 0.62 times the core width, rounded up to a row.

.. list-table::
   :header-rows: 1

   * - Top margin (x, y)
     - Die width
     - Height at 7 mm2
     - Rows of core
     - Cells and macros allowed
     - To lose
   * - 20.16, 22.68 um (now)
     - 2,818.56 um
     - 2,483.54 um
     - 645 (2,438.10 um)
     - 4,199,649 um2
     - 230,741 um2
   * - 4.80, 3.78 um (no ring)
     - 2,787.84 um
     - 2,510.90 um
     - 662 (2,502.36 um)
     - 4,310,337 um2
     - 120,053 um2

The synthesized cells and macros come to 4,430,390 um2 (4 x (406,539 +
571,428) + 276,500 + 242,022), so 12.1% of the cell area has to go with the
current margins and 6.3% without the ring.

The top's margin holds its power ring on TopMetal1 and TopMetal2: two rings of
5 um with 2 um between them, 4.5 um from the core, 16.5 um in all. The pins
are 0.72 um deep on Metal2 and Metal3. The partition places its pins on the
same layers with margins of 4.80 and 3.78 um and routed clean, so we take those
as what the top needs without a ring. The TopMetal2 straps already run to the
die edge and are the supply pins, and they would keep feeding the grid from the
west and east edges. The TopMetal1 straps would end at the core instead of the
ring. The static drop is 0.18% of the top's 1.0% share today. We expect it to
rise but have not computed it.

Candidate measures
------------------

Each measure was written as a trial module outside the repository and
synthesized alone with the flow's libraries and options and a 6.667 ns clock
under the long-life derates, with 1.0 ns of every port path outside. Where a
measure survived, it was also put into a copy of the RTL and both levels were
synthesized flat, which gives the in-place figure. Every rewritten datapath
was simulated against the current module on the same inputs.

.. list-table::
   :header-rows: 1

   * - Measure
     - Alone, per instance (um2)
     - In place (um2)
     - Block (um2)
     - Slack estimate (ns)
   * - \(a) LMS updater at one update every two cycles, four multipliers
     - 144,822 to 91,013
     - 406,539 to 343,990 a partition
     - -250,196
     - 0.03 (partition)
   * - \(b) Corrector, three products as k1 = wr(xi+xq), k2 = xi(wi-wr),
       k3 = xq(wr+wi)
     - 40,170 to 46,841
     -
     - +106,736
     - 0.03
   * - \(b) Corrector, three products with the sample pre-adds in the lane
       register
     - 40,170 to 43,638
     -
     - +55,488
     - 0.06
   * - \(b) Updater, three products in both complex products, pre-adds
       registered
     - 144,822 to 149,632
     -
     - +19,240
     - 0.08
   * - \(c) Window reply rank narrowed to the replying partition's word
     - 19,128 to 7,550
     - 276,500 to 266,049 at the top
     - -10,451
     - 0.03 (top)
   * - \(c) Window reply rank, request rank and code row copy removed
     - 25,876 (from the unit table)
     - 276,500 to 250,100 at the top
     - -26,400
     - 0.06 (top)
   * - \(d) Corrector output hold removed, latency 7
     - 40,170 to 38,493
     - 343,990 to 335,540 a partition
     - -33,800
     - 0.04 (partition)
   * - \(d) Reference former reads and writes three stages earlier
     - 71,365 to 63,951
     - 276,500 to 268,123 at the top
     - -8,377
     - 0.04 (top)

The slack is synthesis' own estimate of the layout at the slow corner. It was
0.09 ns for the partition and 0.03 ns for the top as they stand, and 0.11 ns
for the corrector and 0.04 ns for the updater alone.

**(a) Updater at half rate.** Each slot takes two cycles, and each complex
product is formed over them with two multipliers, the real part first. The
second operand pair is the first one swapped, so the operands are loaded and
swapped in registers and the sign of the cross term is carried in a register
as well. A first form with operand selects in front of the multipliers met the
clock alone but missed it by 0.81 ns in the partition, where the select's
fanout is placed. The slot's port-B read stays two edges after its start, the
write comes six edges after the read, and neither the write nor its retry can
meet the lane's next read. The updater drops from 552 to 435 flops (p and q
pass as one real value a cycle). Over 90 sweeps at random MU, hold lanes and
blocked writes, 45,056 weight writes matched the current updater bit for bit,
and a changed sign was caught. The sweep then takes 2,048 cycles, with a
reference word every eight cycles, which fits the update period (at least
16,384 cycles) with the longest chip delay. It changes the architecture: the
sequencer's word spacing and tail, the partition's hold-off for posted reads
(three edges to seven, included in the in-place figure), the sweep timing in
the specification (subband ``m`` at ``T0 + 8m``), the reference model and the
testbench's sweep checks. Only ``LANES = 4`` was synthesized.

**(b) Three-multiplier products.** All forms are exact: 300,000 random and
full-scale products each matched the current corrector, and the updater form
passed the same sweeps as (a). They are larger at 6.667 ns, because the weight
arrives at the lane register straight from the memory pins, so at least one
pre-add sits in front of a multiplier in the multiply stage. With a 12 ns clock
the first form would save 3,086 um2 a lane, which shows the cost is timing. The
updater can register every pre-add, but the 89 extra flops eat what the two
fewer multipliers save. This confirms the earlier finding and rules the
measure out at this clock and stage count.

**(c) Top ranks that repeat a register.** The table lists the top's ranks
against the register they repeat.

.. list-table::
   :header-rows: 1

   * - Rank
     - Flops (um2)
     - Repeats
     - Latency of 8
     - Timing across the hierarchy
   * - West stream registers
     - 394 (25,144)
     - partition input register
     - lost (7)
     - not kept, because the weight address is formed from the top's valid
       one cycle before the read and the sample waits for the word, so both
       ranks are needed. Without this one the address would come from the
       port
   * - East stream registers
     - 450 (28,700)
     - partition output register
     - lost (7)
     - the output port would be driven from a partition flop up to 2 mm away
   * - Window request rank
     - 61 (3,905)
     - the register block's held fields and the partition's window inputs
     - kept
     - one wire of about 4.5 mm from the south strip to the top partition
       in one cycle, and the partition's 1.0 ns input budget on the window
       must grow
   * - Window reply rank
     - 264 (16,796)
     - the partition's window outputs
     - kept
     - the same wire back. The narrowed form keeps it registered and saves
       192 flops
   * - Code row copy
     - 81 (5,175)
     - the register block's rows, which the code generators load at a
       period start
     - kept
     - the same wire, from the row shadows that are the failing setup
       endpoints of run 019
   * - Broadcast data register
     - 32 (2,063)
     - none (it selects integral or reference)
     - kept
     - needed
   * - Init-done copy
     - 4
     - the partition's init-done register
     - kept
     - paired with the init mask, no gain

The narrowed reply rank registers the one word whose acknowledge is high,
which is exact because only one access of each kind is open at a time, and
the register block's own selection then falls away. It takes 192 flops out of
the east column, where the top's placement is most crowded.

**(d) Other measures.** The corrector's output hold is a 28-bit rank in every
lane that exists only to make the latency 8. Removing it gives 7 cycles, which
is inside the limit of 9 but changes the specification, the testbench's check
of 8 and the port assertions. The reference former issues its memory read at
stage 6 and writes at stage 9, with the term waiting in a 32-bit delay line.
Reading at stage 3 and writing at stage 6 keeps the read-to-write distance of
three edges and the edge parity, and removes 126 flops. Over 11 periods of
32 chips followed by a sweep, the sweep words and posted reads matched the
current module. Changed broadcast timing, cancellations and ``CHIP_FRAMES``
above 2 were not simulated. Two smaller steps were seen in the table and not
measured: a quarter-rate updater with two multipliers (the update period
leaves room for 4,096 cycles) and one time-shared multiplier in the reference
former.

Dies of the combinations
------------------------

Each line was run through ``scripts/derive_die.py`` on the flat netlists of
both levels, except the second, which adds the in-place saving of the output
hold to the current partition. The columns without the ring use the same
arithmetic with top margins of 4.80 and 3.78 um.

.. list-table::
   :header-rows: 1

   * - Measures
     - Cells and macros (um2)
     - Die now (um, mm2, aspect)
     - Under the limit (um2)
     - Die without the ring (um, mm2)
     - Under the limit (um2)
   * - none
     - 4,430,390
     - 2,818.56 x 2,619.54, 7.383, 1.08
     - -230,741
     - 2,787.84 x 2,581.74, 7.197
     - -120,053
   * - all but (a): (c) removals, (d) both
     - 4,362,989
     - 2,818.56 x 2,581.74, 7.277, 1.09
     - -163,340
     - 2,787.84 x 2,543.94, 7.092
     - -52,652
   * - \(a)
     - 4,180,194
     - 2,818.56 x 2,475.90, 6.978, 1.14
     - 19,455
     - 2,787.84 x 2,438.10, 6.797
     - 130,143
   * - \(a), narrowed reply rank
     - 4,169,743
     - 2,818.56 x 2,468.34, 6.957, 1.14
     - 29,906
     - 2,787.84 x 2,430.54, 6.776
     - 140,594
   * - \(a), narrowed reply rank, reference former
     - 4,161,557
     - 2,818.56 x 2,464.56, 6.947, 1.14
     - 38,092
     - 2,787.84 x 2,426.76, 6.765
     - 148,780
   * - \(a), narrowed reply rank, reference former, output hold
     - 4,127,757
     - 2,818.56 x 2,441.88, 6.883, 1.15
     - 71,892
     - 2,787.84 x 2,404.08, 6.702
     - 182,580
   * - \(a), (c) removals, reference former
     - 4,146,593
     - 2,818.56 x 2,453.22, 6.915, 1.15
     - 53,056
     - 2,787.84 x 2,415.42, 6.734
     - 163,744
   * - every measure but (b)
     - 4,112,793
     - 2,818.56 x 2,434.32, 6.861, 1.16
     - 86,856
     - 2,787.84 x 2,396.52, 6.681
     - 197,544

With (a) the partition slab comes out at 2,460.48 x 514.08 um (506.52 um
with the output hold removed) instead of the frozen 585.90 um, with a band
utilization of 0.648 and a south strip of 272 to 284 um, all inside the
script's checks.

Recommendation
--------------

Nothing short of (a) brings the die under 7 mm2, even with every other
measure and no ring. (a) alone reaches 6.978 mm2, but only 19,455 um2 under
the limit, which a later change or the scan insertion could use up. We
recommend (a) together with the narrowed reply rank and the earlier reference
read, which gives 6.947 mm2 (2,818.56 x 2,464.56 um, aspect 1.14) with 38,092
um2 to spare and keeps every long wire registered and the latency at 8. The
margin without the ring is the reserve, and it needs no RTL. It must first
pass the static drop in sign-off. The output hold and the removal of the top's
request, reply and row ranks are not recommended: the first changes the
specified latency and the second makes the top's longest wires single-cycle
paths in the region where its setup fails today.

(a) changes the architecture, so it needs a design review entry, the
specification and model changes listed above, a new die from ``make
derive-die``, and new layouts and sign-off runs of both levels. The frozen
partition does not survive any of these measures.

What was run
------------

The RTL and constraints of ``c33efd4`` were used from a copy, because the
working tree held other changes. The register block's decode stage, committed
after these runs (``19e53c6``), was synthesized afterwards at the top alone.
It takes 169 um2 off the top and leaves the current die and the recommended
one as they are (7.383 and 6.947 mm2), and (a) alone then gives 6.968 mm2.
``$AREA`` is a build folder outside the repository.

.. code-block:: sh

   make BUILD=$AREA synth-element_group
   # the top as the first step of make derive-die, element_group a black box,
   # into $AREA/calib_engine/first/synth.v
   python3 scripts/derive_die.py --partition-netlist $AREA/element_group/synth.v \
       --top-netlist $AREA/calib_engine/first/synth.v --liberty $SLOW_CELL_LIB \
       --lef $CELL_LEF --lef $WEIGHT_LEF --lef $CORRELATION_LEF --lef $REFERENCE_LEF \
       --output $AREA/die.tcl

The same two syntheses were run with a copy of the synthesis script that keeps
every module, once with the borders kept and once optimized across them, and
the cells were summed by instance from the netlists. The trial modules were
synthesized alone with the same libraries, cells kept out and register rules,
and the variant RTL copies again with the flow's own script. Every
``derive_die.py`` run wrote its Tcl outside the repository. The simulations
compared the trial modules with the current ones in Icarus Verilog on random
and full-scale inputs.

Not run: any layout, the static drop without the ring, scan insertion of the
new netlists, the equivalence proof of any trial module, the testbench and
reference model with a changed sweep, and ``LANES`` of 2 or 3. Every figure
here is a synthesis figure, and the die follows from the script's arithmetic.
