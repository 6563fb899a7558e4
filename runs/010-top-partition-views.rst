Top runs on the routed partition's views
========================================

The top was run from its floorplan three times against views of the routed
partition (abstract LEF and one Liberty view a corner, each written in a
session of its own from an SDC without the driving cell).

With the partition's hold margin of 0.15 ns the top's hold buffers crowded
the east column, and detailed routing gave up with 768 violations left after
9 rounds, because the count fell too slowly (1,176 to 1,002 in 16 passes).
The router's messages are in tools/logs/layout_messages.txt.

The top keeps 0.1 ns since. The next two runs routed clean, with global
routing at 3,299 edges over the adjusted capacity and none short of tracks.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Views of run 009
     - Views of the final partition
   * - Setup WNS / TNS, slow (ns)
     - -0.64 / -18.74
     - -1.17 / -78.41
   * - Hold WNS, fast (ns)
     - -0.01
     - -0.02
   * - Slew violations (functional / test nets free)
     - 36 / 125
     - 270 / 366
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Memory clock pins outside 0.3 to 0.4 ns
     - 2
     - 1
   * - Area (um2, %)
     - 6,401,500 (85)
     - 6,409,158 (85)

In the second run hold missed by 0.115 ns on extracted wires, and the full
reroute after the hold repair cost setup and slew on the long nets of the
east column. The worst setup paths are the register block's
(``u_control_registers.cfg_rows``, ``reg_rdata``), between the bridge at
the west of the south strip and registers spread up the east column. They
need the register block's placement fenced near the bridge, or a pipeline
stage, rather than more repair. The ECO stage is tried on this layout in run
012.
