Release 1.1 build
=================

``make signoff`` was run once from a clean clone of commit ``5066398`` with an
empty build folder and 8 threads: both levels from synthesis to GDS with their
ECO and the choice between the routed and the ECO'd layout, the views of both
levels, the project's own checks, and a whole sign-off run of each level with
``--record``, which wrote this build's figures to ``runs/signoff.csv``.
The build took 25 min 56 s.

What changed since run 025
--------------------------

The broadcast bus is registered at every partition's pins, and the reference
former takes it through a matching rank. The sequencer reads each chip's
integrals one cycle sooner, so the schedule at the partitions' logic and at
the ports is unchanged. The changed schedule had a review of its own (design
review, *Review of the broadcast register rank*), whose five bench runs each
fail on the RTL fault they were written for (``scripts/bad_rtl_cases.sh``).
The route up the east column is now register to register, and the
partition's broadcast inputs get 4.6 ns outside it, derived from run 025's
worst outside part of 4.13 ns (*Constraints*).

The sample reset leaves the top's synchronizer through a release flop for
each region: five in the west column, one in the east column, and one for
each top unit. The first layouts with one flop for all the units missed
recovery by 0.04 to 0.46 ns, its tree spanning the south strip and the foot
of the column.

Each partition chain ends on a lockup latch inside the partition, hung on
the leaf of the chain's last flop, instead of an exit latch at the top.

The registers at the top's edges, the broadcast sources, the reply registers
and the window request fields are placed by query at sites from the data
flow, and the partition's broadcast input registers in line with their
pins. Two builds of the top at the pinned thread count, and a third at
another thread count, gave byte-identical final DEF files, on the release 1.0
RTL with the placement scripts of this release.

The tree stage at the top prices the Metal4 and Metal5 trunks as extraction
does. With the platform's wire figures the gated row copies came out 0.6 ns
later than planned. The partition pins are balanced against their views'
insertion with short buffer chains, trimmed again on the routed database.
Routed trunks are held as special nets through every later detailed route,
and the scan-enable and test-enable nets get designed buffer trees at both
levels. The ECO keeps the wires of every net with less than 1.0 ns of setup
slack, and it is taken unless it is worse than the routed layout.

Verdicts
--------

::

    SIGNOFF PASS element_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``runs/excerpts/026-*.txt`` hold the check lines of both runs, the own checks
and the worst path of each mode. The top's only open check is its mutant
score, 25 of 30 (83%), which is listed with a reason that starts with
'tool:'. Of the own checks, only the clock-trunk listing fails (the top's 96
pieces, listed).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 025
     - Run 026
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top sign-off
     - OPEN: mutants, slack, clocks, electrical
     - OPEN: mutants
   * - Top setup, func slow (ns)
     - -0.761
     - 0.000
   * - Top recovery (ns)
     - -0.079
     - met
   * - Top hold, func / shift, fast (ns)
     - -0.067 / -0.148
     - 0.005 / 0.005
   * - Partition setup / hold (ns)
     - 0.026 / 0.162
     - 0.032 / 0.152
   * - Port skew, top (ns)
     - 0.501
     - 0.276
   * - Slews over 0.6 ns, top
     - 2
     - 0
   * - Flat timing, func slow setup (ns)
     - -0.763
     - 0.032
   * - Flat timing, fast hold, func / shift (ns)
     - -0.045 / -0.126
     - 0.005 / 0.005
   * - Skew across the hierarchy, slow / fast (ns)
     - 1.375 / 0.657
     - 0.582 / 0.275
   * - Clock-trunk pieces, partition / top
     - 3 / 7
     - 0 / 96
   * - Top mutants
     - 83% (25 of 30)
     - 83% (25 of 30)
   * - Idle ratio, whole block
     - 11.93%
     - 12.67%
   * - IR drop, partition / top
     - 0.18% / 0.078%
     - 0.095% / 0.157%
   * - Cells at synthesis, partition / top
     - 24,712 / 11,656
     - 25,063 / 11,971
   * - Die
     - 6.936 mm2
     - 6.936 mm2
   * - Top layout taken
     - routed (ECO -3.83)
     - routed (ECO -1.29)

Worst paths
-----------

Slack in ns, from the sign-off runs' reports::

    element_group func  slow_1p08V_125C  setup    0.032 MET      u_updater.s4_wr[2]$_DFF_P_ -> u_updater.w_next_q[20]$_DFF_P_
    element_group func  fast_1p32V_m40C  hold     0.152 MET      bcast_in_chip_q[4]$_DFF_PP0_ -> bcast_in_chip_q[3]$_DFF_PP0_
    element_group shift slow_1p08V_125C  setup   17.916 MET      g_chain_end[1].u_lockup.u_cell -> scan_out[1]
    element_group shift fast_1p32V_m40C  hold     0.152 MET      bcast_in_chip_q[4]$_DFF_PP0_ -> bcast_in_chip_q[3]$_DFF_PP0_
    calib_engine  func  slow_1p08V_125C  setup    0.000 MET      scan_in[6] -> g_scan[6].u_entry_latch.u_cell
    calib_engine  func  fast_1p32V_m40C  hold     0.005 MET      u_reference_former.ref_read_data[24]$_DFF_PP0_ -> u_reference_former.stage_first[1]$_DFF_PP0_
    calib_engine  shift slow_1p08V_125C  setup    4.532 MET      u_register_bridge.request_write$_DFFE_PP_ -> u_register_bridge.reg_write$_DFFE_PP_
    calib_engine  shift fast_1p32V_m40C  hold     0.005 MET      u_reference_former.ref_read_data[24]$_DFF_PP0_ -> u_reference_former.stage_first[1]$_DFF_PP0_

The top's worst functional path is a scan port into an entry lockup latch,
which borrows from the latch's open phase and reads 0.000. Flat timing over
both levels' netlists gives 0.032 ns for the internal paths at the slow
corner.

Layouts
-------

The partition's ECO was taken (setup 0.03, hold 0.15 ns on extracted wires,
against -0.35 and 0.05 routed). The top's was not: its first round changed
843 nets, its second route found a repair buffer shut in under a held trunk
(see tools/logs/layout_messages.txt) and routed again with the trunks free,
and setup fell to -1.29 ns, so the routed top is the final one (setup 0.00,
hold 0.00 ns on the flow's extracted wires). The last trial build of the
same scripts, at 7 threads, gave the same figures at every stage.

Not run
-------

``scripts/bad_rtl_cases.sh`` was run on this commit's RTL after the build:
each of the 11 faults failed every run listed with it (15 of 15), for example
``bad_rank_no_reset`` in ``reset_sample_broadcast`` with "broadcast input
register of the partition 0 not 0 after the sample reset".
``tests/cases/run_activity_cases.sh`` ran only before the activity checks
were merged with the rank, not on this commit. Two builds of this exact commit were not
compared; the repeatability shown in the table of layout runs is of the
placement scripts on the release 1.0 RTL.
