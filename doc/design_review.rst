Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and a second reading of the plan followed. Each
finding below was worked through on a concrete case. The table keeps the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their ``+test=``
argument, model tests by their function in the reference model's test file,
and flow runs by their record under ``runs/``.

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
       ``conj(e)`` drift); bench ``converge``
   * - O2
     - With the default rows chip 0 carries 16 times the tone, and partial
       sums of uncoded traffic reach 16 times an integral before they
       cancel. A saturating or wrapping final value reverses or hides the
       error.
     - serious
     - Register-set pre-shift on the broadcast integral, wrap-around
       accumulation, and a rule that the final estimate fits in 16+16 bits.
     - model ``test_o2_wraparound``; bench ``overflow``
   * - O3
     - A single-port read-modify-write cannot write on the cycle after the
       read, because the 1P read takes 5.93 ns after derates and is captured
       at the pins.
     - serious
     - Reads on even edges and each write three edges later on an odd edge,
       for the correlation and reference memories.
     - bench ``model_case`` at ``N = 2``; partition sign-off slack
       (``runs/014``)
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
     - model ``test_o5_lanes`` and ``test_o5_fixed_divisor_fails``; the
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
     - floorplan check in CI (``make check-floorplan``); the die still
       misses 7 mm2 (``signoff/pending``)
   * - B2
     - The SRAM read path has 0.02 ns of margin after derates.
     - serious
     - Every SRAM clock pin runs 0.3 to 0.4 ns ahead of its capture flops.
     - worst SRAM read path per level at each stage (``runs/001`` and
       ``runs/002``); partition sign-off slack (``runs/014``)
   * - B3
     - SRAM input hold is up to 1.2 ns at the slow corner, about 1,600 delay
       cells if nothing else is done.
     - minor
     - The clock advance of B2 removes most of it; delay cells at the macro
       edges for the rest.
     - hold at both corners in the partition's sign-off (``runs/014``)
   * - B4
     - Counted from the clock source, 1.9 ns would be left for the injection
       outputs.
     - minor
     - None needed, because port budgets count from the mean clock arrival
       at the level's registers.
     - sign-off ``clocks`` check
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
     - stated in the specification
   * - A4
     - A scan chain crossing the partition boundary misses hold at up to
       0.7 ns of skew.
     - minor
     - A lockup latch where a chain leaves or enters a partition.
     - scan shift flush (``scripts/scan_shift.sh``)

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
     - model ``test_dead_element``; bench ``lanes``
   * - S2
     - The 16-bit reference accumulator wraps when the sum of 16 estimates
       passes 32,767 (mean 4,000 gives ``r = -96``).
     - serious
     - Each chip's term is divided by the lane count with ties to even
       before the wrap-around accumulation.
     - model ``test_reference_of_4000``; bench ``overflow``
   * - S3
     - Nothing restores the common gain, so biased rounding of the mean
       walks it away (about 50% in a minute at ``N = 2``).
     - serious
     - Ties to even in the mean, and ``ANCHOR``: one healthy lane is held in
       the sweep and stays in the mean, so the common response settles at
       the anchor's.
     - model ``test_anchor_long_run`` and ``test_divisor_near_ties``; bench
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

Found in the layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan puts the register interface at the west end of the south
       strip, but every partition input that it drives (rows, broadcast and
       window) lands on the partitions' east edges. Its wires either overload
       the west column (365 nets for 252 tracks) or cross the whole strip,
       and the placer spreads the register block up the east column, where
       the bridge's write data misses setup by 0.16 ns.
     - serious
     - Open. Ground for the block near the foot of the east column, or a
       pipeline stage in the bridge's write path.
     - runs 015 and 019; ``signoff/pending``
   * - F2
     - The partitions' scan inputs are driven through lockup latches that the
       chain stitching inserts, so the equivalence proofs cannot pair those
       pins with the RTL, which drives them from the scan ports.
     - minor
     - Open. The entry latches move into the RTL as cells.
     - run 019; ``signoff/pending``
   * - F3
     - The window fields from the register block reached the far weight
       memory through 2.2 ns of top wire and 4.3 ns of partition logic.
     - serious
     - The window is registered at the partition input; the acknowledge
       comes one cycle later, inside the interface's 16 cycles.
     - partition sign-off, run 014
