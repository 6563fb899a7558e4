Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and a second reading of the plan followed. Later
faults of the layout and the RTL are kept in the same form. Each finding was
worked through on a concrete case. The tables keep the failing case, its
severity, the fix that the design now carries or the reason for none, and the
test or run that covers it, named only where it has been run. Bench runs
are named by their ``+test=`` argument, model tests by their function in the
reference model's tests, and layout runs by their number in the table of
layout runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With ``conj(e)`` in the update, estimate noise gives
       ``E[conj(e)(r - e)] = -(15/16) sigma^2`` with equal lanes, so every
       weight shrinks on every sweep (9% of the gain left after 10,000
       sweeps at 30 dB).
     - serious
     - The update uses ``conj(r)``. The errors ``r - e`` sum to zero over the
       lanes, so the common gain holds.
     - model ``test_o1_mean_held_under_noise`` (which also shows the
       ``conj(e)`` drift), bench ``converge``
   * - O2
     - With the default rows chip 0 carries 16 times the tone, and partial
       sums of uncoded traffic reach 16 times an integral before they
       cancel. A saturating or wrapping final value reverses or hides the
       error.
     - serious
     - Register-set pre-shift on the broadcast integral, wrap-around
       accumulation, and a rule that the final estimate fits in 16+16 bits.
     - model ``test_o2_wraparound``, bench ``overflow``
   * - O3
     - A single-port read-modify-write cannot write on the cycle after the
       read, because the 1P read takes 5.93 ns after derates and is captured
       at the pins.
     - serious
     - Reads on even edges and each write three edges later on an odd edge,
       for the correlation and reference memories.
     - bench ``model_case`` at ``N = 2``, partition sign-off slack in run 014
   * - O4
     - A register read of an estimate would hold the bus for a whole period
       (about 5,800 fabric cycles of wait states at ``N = 2``).
     - serious
     - Posted reads with ``WIN_REQUEST``, ``WIN_DONE`` and ``WIN_DATA``.
     - bench ``posted_read``
   * - O5
     - The mean is divided by 16 whatever ``LANES`` is, and ``LANES/2``
       correlation memories is 1 at ``LANES = 3``.
     - serious
     - Divide by the number of enabled lanes, ``ceil(LANES/2)`` correlation
       memories, four sweep slots per subband at every ``LANES``, stream
       ports of ``4 x LANES`` elements.
     - model ``test_o5_lanes`` and ``test_o5_fixed_divisor_fails``, and the
       lanes check (``scripts/lanes_check.sh``) at ``LANES`` 2, 3 and 4
   * - L1
     - A reset of one side breaks the toggle handshake of the register
       bridge: a fabric reset creates an access, a sample reset repeats one
       or completes it with stale data.
     - serious
     - Replaced by the four-phase handshake of case S4 below, with the
       unarmed sample half answering ERROR.
     - bench ``reset_sample`` and ``reset_fabric``
   * - L2
     - A burst that ends in chip 20 leaves chips 20 to 31 unwritten, and old
       integrals are despread with the wrong signs.
     - serious
     - A period is measured only if traffic and beam were complete, else it
       is cancelled without a sweep. Guard of ``N`` or more is refused.
     - bench ``breaks``
   * - L3
     - Calibration registers read live on both sides of the loop split a
       period between two configurations.
     - serious
     - Shadows copied into a working set at every period start, which
       follows the period to its sweep.
     - bench ``midperiod``
   * - L4
     - The partition leaves reset after the top and loses its first unity
       writes, and a weight that comes up 0 never moves.
     - serious
     - Each partition initializes from its own release and reports a
       registered init-done. Output valid stays low and weight accesses end
       with ERROR until all four have reported.
     - bench ``reset_sample``
   * - B1
     - The top level ran at about 31% utilization under the plan's own
       reading of the 62% rule.
     - serious
     - Utilization is defined for the block, as all cells and macros over
       the die's core. Routing-only regions carry placement blockages.
     - floorplan check in CI (``make check-floorplan``). The die still
       misses 7 mm2 and is listed as pending
   * - B2
     - The SRAM read path has 0.02 ns of margin after derates.
     - serious
     - Every SRAM clock pin runs 0.3 to 0.4 ns ahead of its capture flops.
     - worst SRAM read path per level at each stage in runs 001 and 002,
       partition sign-off slack in run 014
   * - B3
     - SRAM input hold is up to 1.2 ns at the slow corner, about 1,600 delay
       cells if nothing else is done.
     - minor
     - The clock advance of B2 removes most of it, and delay cells at the
       macro edges take the rest.
     - hold at both corners in the partition's sign-off, run 014
   * - B4
     - Counted from the clock source, 1.9 ns would be left for the injection
       outputs.
     - minor
     - None needed, because port budgets count from the mean clock arrival
       at the level's registers.
     - sign-off ``clocks`` check, runs 014 and 019
   * - A1
     - Row 0 or two lanes on one row make the despread meaningless.
     - minor
     - Such writes are refused with ERROR.
     - bench ``registers``
   * - A2
     - A window write between the sweep's read and write of a weight is
       lost.
     - minor
     - Stated as the outcome in the interface.
     - bench ``collide``
   * - A3
     - Shift leaves random data in the SRAMs.
     - minor
     - A sample reset follows any scan test.
     - None, as an operating rule. The specification (*Memories*) and the
       integration notes (*Resets*) state it
   * - A4
     - A scan chain crossing the partition boundary misses hold at up to
       0.7 ns of skew.
     - minor
     - A lockup latch where a chain leaves or enters a partition.
     - scan shift flush of all chains (``make check-scan``) on the final
       netlists of runs 011 and 016, and of run 025 (release build) with
       the latches in the RTL, where both chains of the partition and all
       ten of the top passed. The flush runs without delays, and sign-off
       still finds a shift-mode hold miss of up to 0.148 ns at the fast
       corner from a partition's scan output into its exit latch (run 025,
       listed)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One dead front end (estimate 0) makes every good lane see
       ``r - e = -a/16`` and shrink without limit.
     - serious
     - ``LANE_ENABLE``: a disabled lane is left out of the code sum, the
       divisor and the sweep, and its weights are held.
     - model ``test_dead_element``, bench ``lanes``
   * - S2
     - The 16-bit reference accumulator wraps when the sum of 16 estimates
       passes 32,767 (mean 4,000 gives ``r = -96``).
     - serious
     - Each chip's term is divided by the lane count with ties to even
       before the wrap-around accumulation.
     - model ``test_reference_of_4000``, bench ``overflow``
   * - S3
     - Nothing restores the common gain, so biased rounding of the mean
       walks it away (about 50% in a minute at ``N = 2``).
     - serious
     - Ties to even in the mean, and ``ANCHOR``: one healthy lane is held in
       the sweep and stays in the mean, so the common response settles at
       the anchor's.
     - model ``test_anchor_long_run`` and ``test_divisor_near_ties``, bench
       ``lanes``
   * - S4
     - A fabric reset clears the request toggle, and with unequal
       synchronizer delays the sample half sees a new access with stale
       address and data.
     - serious
     - Four-phase request and acknowledge levels that reset to no request,
       address and data flops without reset, a new request only while the
       synchronized acknowledge is 0.
     - bench ``reset_fabric``
   * - S5
     - After a sample gap with injection on, the next start of frame falls
       off its place and every later period is cancelled.
     - serious
     - A misplaced start of frame cancels the running period, realigns the
       counters to itself and starts a new period, injection on or off.
     - bench ``breaks``
   * - S6
     - The first AHB write after a fabric reset is lost with OKAY while the
       slave's reset synchronizer still holds it.
     - serious
     - ``rst_fabric_n`` is released synchronously to ``clk_fabric``, timed
       as an input, and resets the slave directly, which answers from the
       first cycle.
     - bench ``reset_fabric``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The register block's refusal checks compare the data of a ``ROW_k``
       write with all sixteen row registers, which sit beside the partitions'
       code pins up the east column, and the outcome enables those same
       registers. That round trip over the column in one cycle missed setup by
       0.157 ns on 9 endpoints in the top's sign-off (runs 017 and 019), and
       no placement region for the register block led to a routed layout
       (run 015).
     - serious
     - A decode stage in ``control_registers`` registers the outcome of the
       checks, and a check stage before it registers each check of the write
       data on its own, so the access is carried out two cycles after the
       request, while the bridge holds the address and data. The decode stage
       alone left the path 25 cells deep (-0.004 to -0.33 ns between layouts,
       run 023).
     - bench, all twelve runs; top sign-off slack at the slow corner, run 025
   * - F2
     - The partitions' scan inputs were driven through lockup latches that
       the chain stitching inserted, so the equivalence proofs could not pair
       those pins with the RTL, which drove them from the scan ports (runs 017
       and 019).
     - minor
     - Both lockup latches of every partition chain are cells in the RTL
       (``lockup_latch``), and the stitching only adds the top's flops after
       the exit latch.
     - sign-off equiv and rtl checks of the top pass (run 023, and run 025)
   * - F3
     - The window fields from the register block reached the far weight
       memory through 2.2 ns of top wire and 4.3 ns of partition logic.
     - serious
     - The window is registered at the partition input, and the acknowledge
       comes one cycle later, inside the interface's 16 cycles.
     - partition sign-off, run 014
   * - F4
     - With the decode stage of F1 a register write lands one cycle later,
       but the top's copy of the Walsh rows for the partitions still reloads
       one cycle after each request, and so takes the rows from before the
       write. A ``ROW_k`` write that no other access follows reaches neither
       the injection nor the despreading codes at the next period start. In a
       bench run with one row write in mid-period and no access after it,
       ``inj_chip`` of that element differed from the expected chip in the
       next period. The loop itself stays consistent, because injection and
       despreading take the same copy.
     - minor
     - The copy reloads one cycle after the register block's acknowledge
       instead of the request.
     - bench ``breaks``, which writes one row in mid-period with no access
       after it; it fails on the RTL before the fix
   * - F5
     - A measured period whose beam sample went invalid early was cancelled,
       but its input side still completed its 32 chips and set the sweep
       owed. The next period then started as an update period with nothing
       to sweep, and a break in it was not counted as a cancellation.
     - minor
     - The sweep is owed only while the period's own beam run still runs when
       its input side completes.
     - bench ``breaks``, whose period after a lost beam sample must be counted
       as cancelled; it fails on the RTL before the fix
   * - F6
     - The broadcast registers sit at the foot of the east column, and the
       partitions' broadcast inputs, which feed memory enables inside the
       partition, have 1.0 ns outside it. On sign-off's corner capacitance
       the northern partitions' inputs missed by 0 to 0.39 ns between layouts
       (runs 023 and 025).
     - serious
     - Open after three attempts. Moving the broadcast registers up the
       column crowded it, and views without derates were optimistic (run
       023). A copy of the bus registers for each partition widened the bus
       lane, so the derived die grew to 6.962 mm2, its shorter partition slab
       missed setup by 0.12 ns and the top still missed by 0.24 ns (run 025).
       A rank of broadcast registers in front of each partition would make
       every partition see the bus one cycle later, which shifts the lead of
       the code signs over the broadcast words; that changes the schedule and
       needs the same review as the two-cycle sweep before its RTL is
       written.
     - listed in the pending sign-off items

Review of the two-cycle sweep
-----------------------------

The LMS updater was changed to one update every two cycles with four
multipliers, which brings the die inside 7 mm2, and the reference words of a
sweep now come eight cycles apart. That change was reviewed in the same way,
from the requirements and the specification alone. Each finding was then
checked against the RTL, and the two serious ones turned out to be handled
there already, so only the documents changed for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Starts of frame in ``T0 + 10`` and ``T0 + 11`` make port A of every
       lane read address 0 in both cycles. Lane 0's sweep write of ``w_0(0)``
       in ``T0 + 10`` waits for the first read and would meet port A again in
       ``T0 + 11``, or, if it waited again, lane 0's read in ``T0 + 12``. The
       same holds for lane ``k`` in ``T0 + 10 + 2k`` and for a wrap from
       subband 255 to 0 that a start of frame follows.
     - serious
     - None needed in the RTL. In the second cycle the held write goes ahead
       and port A skips its read, because DOUT still holds the first read's
       word, so the sample uses the old weight and a sweep write waits one
       cycle at most. The specification (*Memories*) and the interface now
       say so.
     - No bench run covers it yet. The collide run repeats starts of frame
       only outside a sweep
   * - H2
     - A window write that meets a port-A read of its address in a free
       cycle just before a sweep slot (``R + 5``, ``R + 7`` or
       ``T0 + 3 + 2k``) and then waits one cycle would share port B with the
       sweep's write or read, and one access would be lost.
     - serious
     - None needed in the RTL. Only sweep writes move to the next cycle. A
       held window write stays pending and takes the next cycle that the
       sweep leaves free. The specification (*Memories*) and the interface
       now say so.
     - No bench run covers it yet. The collide run's writes across the sweep
       are not aimed at a colliding port-A read
   * - H3
     - A window write of ``w_1(2)`` in ``T0 + 23`` to ``T0 + 27`` falls
       between the sweep's read in ``T0 + 22`` and its write in ``T0 + 28``,
       and the specification gave no outcome.
     - minor
     - The specification (*Sweep schedule*) now gives the interface's
       outcome: the sweep writes the update of the old weight over the
       window's value.
     - bench ``collide``, which accepts only the window's value or one of
       the two updates
   * - H4
     - The sweep table did not say when the updater takes ``w_k(m)`` from the
       port-B capture register, which a window read in ``R + 1`` reloads, or
       how lane 3 keeps ``r(m)`` once ``r(m + 1)`` is on the bus.
     - minor
     - Two rows added. The updater copies ``r(m)`` in ``T0 + 8m + 1`` and
       holds it to the end of ``T0 + 8m + 9``, and it takes ``w_k(m)`` at the
       end of ``T0 + 8m + 6 + 2k``, the edge at which a window read in
       ``R + 1`` reloads the capture register.
     - No bench run aims a window read at ``R + 1`` yet
   * - H5
     - ``INJECT`` cleared just after chip 31's last beam sample leaves the
       broadcast and the sweep running for up to 2,657 cycles, which the
       idle definition did not allow for.
     - minor
     - Idle now also requires that no broadcast or sweep runs, and
       ``SWEEP_BUSY`` shows the sweep.
     - bench ``workload``, whose idle window starts after an update period
       with no sweep owed
   * - H6
     - At ``LANES`` 2 and 3 the last sweep write is lane 1's in ``T0 + 2052``
       or lane 2's in ``T0 + 2054``, not lane 3's.
     - minor
     - The specification gives the last write for every ``LANES`` and the
       47-cycle gap to the sweep's end for ``LANES = 4`` only.
     - None, a correction of the text
