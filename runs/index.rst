Layout runs
===========

Figures are the flow's own on extracted wires unless the stage is a
sign-off run. WNS and TNS are setup at the slow corner, hold is the worst at
the fast corner, overflow counts gcell edges short of real tracks after
global routing (edges over the adjusted capacity are in the run records),
and area is the cell and macro area with utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, %)
   * - 001
     - partition
     - tree
     - 0.24
     - 0
     - 0.10
     -
     -
     - 1,048,094 (74)
   * - 002
     - partition
     - GDS
     - 0.15
     - 0
     - 0.06
     - 0
     - 0
     - 1,037,110 (73)
   * - 003
     - partition
     - sign-off, stopped in drc
     - slack passed
     -
     -
     -
     - not finished
     - 1,037,110 (73)
   * - 004
     - top
     - extracted
     - -0.67
     - -37.95
     - 0.02
     - 0
     - 0
     - 6,384,657 (84)
   * - 005
     - partition
     - GDS
     - 0.17
     - 0
     - 0.05
     - 0
     - 0
     - 1,035,553 (73)
   * - 006
     - partition
     - sign-off
     - 0.101
     - 0
     - -0.023
     - 0
     - 0
     - 464,130 cells (73)
   * - 007
     - top
     - GDS
     - -0.81
     - -33.10
     - -0.01
     - 0
     - 0
     - 6,392,426 (85)
   * - 008
     - partition
     - sign-off
     - 0.109
     - 0
     - 0.013
     - 0
     - 0
     - 468,023 cells (73)
   * - 009
     - partition
     - sign-off, slack and electrical
     - 0.065
     - 0
     - -0.063
     - 0
     - 0
     - 1,038,267 (73)
   * - 010
     - top
     - GDS
     - -1.17
     - -78.41
     - -0.02
     - 0
     - 0
     - 6,409,158 (85)
   * - 011
     - partition
     - ECO, promoted; slack and electrical passed
     - 0.096
     - 0
     - 0.114
     - 0
     - 0
     - 1,046,604 (74)
   * - 012
     - top
     - ECO, not promoted
     - -1.46
     - -94.11
     - 0.09
     - 0
     - 0
     - 6,413,643 (85)
   * - 013
     - partition
     - sign-off, all layout checks passed
     - 0.096
     - 0
     - 0.114
     - 0
     - 0
     - 475,177 cells (74)
   * - 014
     - partition
     - sign-off, SIGNOFF PASS
     - 0.096
     - 0
     - 0.114
     - 0
     - 0
     - 475,177 cells (74)
   * - 015
     - top
     - global route, not routed
     - -1.04
     - -57.07
     - -0.01
     - 74
     - not routed
     - 6,414,948 (85)
   * - 016
     - top
     - GDS, clean build
     - 0.00
     - 0
     - 0.03
     - 0
     - 0
     - 6,398,194 (85)
   * - 017
     - top
     - sign-off, 18 checks passed
     - -0.157
     - -0.61
     - -0.039
     - 0
     - 0
     - 389,790 cells (85)
   * - 018
     - top
     - ECO, not promoted
     - -1.09
     - -4.21
     - 0.09
     - 0
     - 0
     - 6,405,431 (85)
   * - 019
     - top
     - sign-off, 24 checks passed
     - -0.157
     - -0.61
     - -0.039
     - 0
     - 0
     - 389,790 cells (85)
   * - 020
     - both
     - synthesis only, area by unit
     - -
     - -
     - -
     - -
     - -
     - partition 375,846 um2 of cells
   * - 021
     - both
     - GDS, ECO in the flow (b5 build)
     - 0 (top, sign-off)
     - -
     - 0.057
     - 0
     - 0
     - top 6,412,147 (85)
   * - 022
     - both
     - synthesis, die derived
     - -
     - -
     - -
     - -
     - -
     - die 6.936 mm2
   * - 023
     - top
     - sign-off slack (b11 build)
     - -0.004
     - -0.004
     - 0.026
     - 0
     - 0
     - -
   * - 024
     - both
     - clock trunks (b9, b11 builds)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 025
     - partition
     - sign-off, release
     - 0.026
     - 0
     - 0.162
     - 0
     - 0
     - 421,010 (64)
   * - 025
     - top
     - sign-off, release
     - -0.761
     - -6.50
     - -0.067
     - 0
     - 0
     - 372,080 (30)
   * - 026
     - partition
     - sign-off, release 1.1
     - 0.032
     - 0
     - 0.152
     - -
     - 0
     - 429,024 (65)
   * - 026
     - top
     - sign-off, release 1.1
     - 0.000
     - 0
     - 0.005
     - -
     - 0
     - 390,639 (32)
   * - 028
     - partition
     - sign-off, release 1.2
     - 0.013
     - 0
     - 0.151
     - -
     - 0
     - 426,228 (65)
   * - 028
     - top
     - sign-off, release 1.2
     - 0.000
     - 0
     - 0.082
     - -
     - 0
     - 404,785 (33)
   * - 029
     - top, revision 2 ECO
     - sign-off
     - -0.244
     - -0.246
     - 0.081
     - -
     - 0
     - -
   * - 030
     - partition
     - sign-off, release 1.3 (as 028)
     - 0.013
     - 0
     - 0.151
     - -
     - 0
     - 426,228 (65)
   * - 030
     - top, release 1.2
     - sign-off (as 028)
     - 0.000
     - 0
     - 0.082
     - -
     - 0
     - 404,785 (33)
   * - 030
     - top, revision 2 ECO
     - sign-off, release 1.3
     - 0.000
     - 0
     - 0.080
     - -
     - 0
     - 405,439 (33)
   * - 031
     - partition
     - sign-off, release 1.4
     - 0.030
     - 0
     - 0.152
     - -
     - 0
     - 442,086 (67)
   * - 031
     - top
     - sign-off, release 1.4
     - 0.000
     - 0
     - 0.079
     - -
     - 0
     - 402,389 (33)
   * - 032
     - partition
     - sign-off, release 1.4 (as 031)
     - 0.030
     - 0
     - 0.152
     - -
     - 0
     - 442,086 (67)
   * - 032
     - top, revision 3 in metal
     - sign-off, release 1.5
     - 0.000
     - 0
     - 0.058
     - -
     - 0
     - 402,389 (33)
   * - 033
     - partition
     - sign-off, release 1.6 (as 031)
     - 0.030
     - 0
     - 0.152
     - -
     - 0
     - 442,086 (67)
   * - 033
     - top
     - sign-off, release 1.6
     - 0.000
     - 0
     - 0.028
     - -
     - 0
     - 407,039 (33)
