Die area, third attempt
=======================

Run 020 showed that only one measure brings the die under its 7 mm2 limit at
62% starting utilization: the partition's LMS updater at one update every two
cycles with four multipliers instead of eight. The three-multiplier complex
product costs area here, because the weight comes straight from the memory
pins and the pre-adds land in the multiply stage, and removing the top's
register ranks would leave single-cycle wires of about 4.5 mm.

Change
------

The updater now takes a lane every two cycles and swaps its operand
registers for the imaginary parts, so a sweep of 256 subbands and four lanes
takes 2,048 cycles, and the reference words reach the partitions at T0 + 8m.
The arithmetic is unchanged bit for bit. Posted estimate reads are held off
for six cycles after each sweep read. Two exact measures came with it: the
top registers only the acknowledged reply word of each kind, and the
reference former reads and writes three stages earlier. The specification's
sweep schedule gives every access cycle, and derives the fit: at the smallest
``CHIP_FRAMES`` of 2 and the largest delays the sweep ends by U + 6,759 of a
16,384-cycle update period.

Before the RTL was written, the new schedule went to a fresh review with only
the requirements and the specification. It worked the cases through cycle by
cycle and found six faults, two of them serious: two starts of frame in a row
around a delayed sweep write, and a held window write next to an updater
slot. The existing port-B logic handles both (a port-A read of the address
just read is skipped, and only updater writes use the one-cycle retry), so
the fixes went into the specification; the four minor ones were wording. The
design review keeps the table.

Figures
-------

Synthesis at the slow corner, flops counted at their scan twins' area, as
``make derive-die`` counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 020)
     - After
   * - Partition cells, standard-cell area (um2)
     - 30,464, 375,846
     - 24,712, 313,949
   * - Partition flops
     - 2,024
     - 1,910
   * - Top cells
     - 11,076
     - 10,905
   * - Die (um), area, aspect ratio
     - 2,818.56 x 2,619.54, 7.383 mm2, 1.08
     - 2,818.56 x 2,460.78, 6.936 mm2, 1.145
   * - Partition slab (um)
     - 2,460.48 x 585.90 (frozen)
     - 2,460.48 x 510.30
   * - Starting utilization
     - 0.585 on the frozen die
     - 0.619

The bench passes its 12 runs at seeds 1 to 3, and the lanes (LANES 2, 3 and
4), four-state and model checks pass. The floorplan check passes on the
placed layouts of run 021's last build (die 6.936 mm2, starting utilization
0.619 against 0.62).

Not done
--------

The top's TopMetal1/TopMetal2 ring and its 20 um margin were kept; without
them the die would be about 6.76 mm2, but the static drop without the ring
was not computed.
