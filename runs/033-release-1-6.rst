Release 1.6: revision 3 from the RTL
====================================

Release 1.6 builds both levels from the RTL with revision 3 of the register
map in it, where release 1.5 had it as a metal change on release 1.4's routed
top. The RTL has one fix besides: the register port no longer ends an access
with OKAY once the synchronized sample-ready has fallen. The route gate now
also holds the flow's slew count of each final layout at zero, clock pins
against 0.35 ns included, and the top's unread-input waiver names
``ahb_haddr[16]`` to ``ahb_haddr[31]`` one by one.

``make signoff`` was run once from a clean clone of commit ``18dd74f`` with
an empty build folder and 8 threads (run 033). It ended with exit 0 after
1 h 40 min. The later commits change the documents, the run records, the
pictures and the pending row's text only.

The register port
-----------------

The bridge forms ``fab_error`` from the ready level of the cycle before
``fab_done``, and the slave drove its response from ``fab_error`` alone. When
``rst_sample_n`` fell just after the acknowledge reached the first
synchronizer flop, the slave drove OKAY one edge after the fabric side had
seen sample-ready fall, 64 to 79 ns after the assertion. The slave now also
ends with ERROR when ``fab_done`` comes while ``fab_sample_ready`` is 0.

``tb/reset_window_tb.sv`` asserts the reset a quarter fabric cycle at a time
(1.3 ns clear of the quarter points) through a write of MU, a read of MU and a
``WIN_REQUEST``, in three rounds of clock phase, and fails when an OKAY ends
more than three fabric cycles after the assertion. Before the fix
(``tests/cases/bad_sample_window.patch``, run by ``scripts/bad_rtl_cases.sh``)::

    caught bad_sample_window by reset_window: write MU with rst_sample_n at 101.3 ns (round 1):
      OKAY ends 78.7 ns after the assertion, later than 60 ns (at 82703.0 ns)

It failed at assertions 101.3 to 116.3 ns into the access (OKAY 63.7 to
78.7 ns after the assertion), for all three kinds in all three rounds. With
the fix::

    reset_window: write MU           27 OKAY before the assertion, 36 OKAY after it, 108 ERROR
    513 steps, 1881 checks passed, 0 bench errors, 0 assertion errors
    BENCH PASS

and the latest OKAY ends 58.7 ns after the assertion. The five revision 3
faults of the release 1.5 case folder, made again against the RTL, are
caught on their runs as well (``bad_seen_*``, ``bad_revision_id``).

Closing the top
---------------

The partition's RTL is release 1.4's, and its layout came out the same DEF
byte for byte. The top took three changes to the flow before it closed.

- **A long trunk net.** The tree builder drove one root branch 1.6 mm from
  the east column to the south strip with an ``sg13g2_buf_16``: 0.44 ns at
  ``clkbuf_2_0_0_clk_sample/A``, over the 0.35 ns clock limit. The late branch
  also clocked the reset synchronizer late. A trunk net that runs more than
  1,400 um to a load now gets a repeater halfway along, on the side of the L
  that lies in a channel.
- **Idle power.** That layout passed timing, but its tree was built of
  buffers throughout, and the level's drive-4 floor had raised the drivers of
  127 trunk nets under 150 um. In idle they drew 0.48 mW, and the idle ratio
  reached 15.07% against 15%. At the top the floor now starts at a span of
  200 um. A trial with a tree of inverters alone spread the clock over
  1.29 ns and was dropped. It did show that a trim chain cell placed from a
  stretch's end could land off the site grid (DPL-0033), which is mended.
- **The reset release.** The drive change moved the top into a recovery
  miss of 0.37 ns into ``group_rst_q[3]``. The synchronizer's 15 release
  flops had 69 small buffers in daisy chains, 5.5 ns to the far flops, and the
  ECO's setup repair changed nothing (a higher area price for it was tried
  and did not help either). The release net is now a trunk of
  ``sg13g2_buf_8`` every 300 um, kept from the repairs. Its paths have 2.8 and
  3.5 ns of recovery slack to the west and north ends.

.. list-table:: Top, flow figures on extracted wires, and the own checks
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Skew slow (ns)
     - Idle ratio
   * - First, the flow of release 1.5
     - -0.14
     - 0.07
     - 1 (clock)
     - not run
     - not run
   * - With the trunk repeater
     - 0.000
     - 0.03
     - 0
     - 0.680
     - 15.07%
   * - With the drive floor from 200 um
     - -0.37
     - 0.02
     - 0
     - 0.609
     - 14.89%
   * - Release 1.6 (with the release trunk)
     - 0.000
     - 0.028
     - 0
     - 0.672
     - 14.75%

Setup 0.000 ns is the scan port into the entry lockup latch, which borrows,
as in every release since 1.2.

Route gate
----------

From the end of ``make signoff`` (``runs/excerpts/033-own-checks.txt``)::

    pass    max_slew_violations = 0
    pass    max_slew_violations_test_nets_free = 0
    pass    setup_wns_slow = 0.03 ns
    pass    hold_wns_fast = 0.15 ns
    route gate element_group passes: 0 unlisted
    pass    max_slew_violations = 0
    pass    max_slew_violations_test_nets_free = 0
    pass    setup_wns_slow = 0 ns
    pass    hold_wns_fast = 0.03 ns
    route gate calib_engine passes: 0 unlisted

Router violations, wiring faults, antennas and scan chain faults are 0 at
both levels as well. The slew counts are the flow timer's on the final
extracted wires at both corners, against the long-life limits, clock pins
against 0.35 ns; the second count drops the test nets' case analysis. Before
the trunk repeater the top had one clock pin over, at 0.44 ns.

Verdicts
--------

From the build's log (``runs/excerpts/033-partition-signoff.txt``,
``033-top-signoff.txt`` and ``033-own-checks.txt``)::

    SIGNOFF PASS element_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The top's one open check is the mutant score, 25 of 30 on the same draw and
with the same five survivors as in every release since 1.2, on the row of
``signoff/pending``. Its four undecided proofs still ran under the command's
CPU limit of 20 s (version 1.6d) and left empty logs. Setup 0.000 ns, hold
0.028 ns (fast), recovery 0.439 ns, IR drop 0.104%, port skew 0.145 ns and
195.9 mW on the workload. The partition's figures are those of run 031.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trunks, every stage
     - pass at both levels
   * - Utilization
     - partition 0.669 of the free core, top 0.333, block 0.701
   * - Flat timing
     - func slow internal setup 0.023 ns, hold 0.249 ns; fast hold 0.028 ns
   * - Skew across the hierarchy
     - 0.672 ns slow, 0.314 ns fast (limit 0.7)
   * - Scan shift
     - 2 partition chains and 10 top chains pass
   * - Idle power
     - 16.86 of 114.31 mW, 14.75% (limit 15%)
   * - Spare cells
     - 663 and 468 usable, 117 and 135 gates near the control units
   * - Revision cells
     - 8'h33 from 8 pairs
   * - Drop-in against a build of ``b4ef63d`` (release 1.4's base, whose
       abstract release 1.5 kept), ``make check-drop-in``
     - pass, 0 differences at both levels
   * - Moved revision cells, proved against the RTL with 0xCC
     - EQUIVALENT in 2518 s of its 3600 s budget
   * - Damaged spare and revision layouts
     - 25 of 25 caught

CI
--

``.ci/run`` with an empty ``HOME`` in a clean clone of ``18dd74f`` passed in
35 min 5 s, beside the release build (load average 11 to 15 on 15 cores). The
top's own proof was EQUIVALENT in 936 s of its 1200 s budget; all 27 bench
runs passed, ``reset_window`` among them, and the route gate cases 5 of 5.

Not run or open
---------------

- The four-state simulator does not run ``reset_window``, since its hook
  builds the main bench's top only.
- ``scripts/bad_rtl_cases.sh`` ran on the six new fault patches alone. The
  older rows were not run again on the revision 3 bench.
