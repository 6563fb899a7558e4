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
     - A lockup latch where a chain enters a partition, at the top, and one
       at the end of each partition chain, inside the partition and clocked
       from the leaf of the chain's last flop. In run 025 the exit latch sat
       at the top on the top's tree, later than the partition's last flop,
       and shift mode missed hold by up to 0.148 ns at the fast corner.
     - scan shift flush of all chains (``make check-scan``) and sign-off's
       shift-mode hold at the fast corner (0.005 ns at the top), run 026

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
       (``lockup_latch``), the entry latch in the top and the chain-end latch
       in the partition, and the stitching only adds the top's flops after
       the partition's scan output.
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
       Fixed at its cause by a rank of broadcast input registers at every
       partition's pins and a matching rank in the reference former, with
       the sequencer reading each chip's integrals one cycle sooner, so
       that the schedule at the partitions' logic is unchanged. The changed
       schedule had its own review (*Review of the broadcast register rank*
       below). The route up the column is now register to register, and the
       partition's broadcast inputs get 4.6 ns outside.
     - top sign-off slack, run 026
   * - F7
     - The flow's timer reads 13 clock pins of the top register block's
       gated branch at 0.36 to 0.44 ns against the constraints' 0.35 ns, and
       sign-off passes them (run 028). Sign-off's timer applies the clock's
       data-path limit of 0.6 ns at propagated clock pins and never the
       ``-clock_path`` limit, so only the flow sees the miss. An
       ``sg13g2_inv_4`` drove that branch 870 um to its leaves.
     - serious
     - The tree stage gives every trunk net whose pins span more than 600 um
       (half the perimeter of their box) a driver of at least drive 8, and
       more than 1,500 um at least drive 16 (``flow/common/cts.tcl``). Two
       earlier tries at stronger drivers cost recovery or the trunk rule (run
       028). The constraints document states both limits and both figures
       for the pins that remain over 0.35 ns.
     - the flow's clock slew report, run 031
   * - F8
     - The specification gave no outcome for a measured period whose beam
       would start before the previous period's beam has taken its last
       sample (``CHIP_DELAY`` or ``SUBBAND_DELAY`` lowered between them).
       Only the sequencer's comment said that the later period is cancelled,
       and no sign-off bench run provoked it, so a mutant that never raises
       the conflict survived (control draw, runs 030 and 031).
     - minor
     - The specification states the rule (*Cancellation*), and the bench's
       breaks run lowers ``CHIP_DELAY`` during the first of two
       back-to-back periods and requires the first despread in full and the
       second cancelled.
     - sign-off bench and mutants, run 031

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

Review of the broadcast register rank
-------------------------------------

Every broadcast input of a partition, and ``code_sign_load``, is now taken by
a register at the partition's pins, and the reference former takes the bus at
the same stage. The sequencer reads each finished chip one cycle sooner, so
every word still reaches the despreaders and the updater in the same cycle,
relative to the beam, as before. This change was reviewed from the
requirements and the specification alone, and the RTL was read only to check a
suspicion. Each bench case named below was also run on the RTL with the fault
put back (``scripts/bad_rtl_cases.sh``), and failed there. Cycles are bus
cycles, as in the specification (*Broadcast and despreading*), unless the pins
are named. We write ``t`` for the cycle in which a chip's last beam sample is
in the beam register. Its done pulse is then in ``t + 1``, its header reaches
the pins in ``t + 3`` when the bus is free, and its word for subband ``s`` is
at the pins in ``t + 10 + 2s`` and on the bus in ``t + 11 + 2s``.

Most of the cases we worked through showed no fault. They are kept in the
first table because the bench can reuse their cycles.

.. list-table:: Cases without a fault
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Cycles
     - Outcome
   * - Integral word against the correlation memory
     - Word on the bus in ``b``: read in ``b``, the despreaders take the
       captured estimates at the end of ``b + 2``, write in ``b + 3``, next
       word in ``b + 2``. After a chip's last word in ``b``, a posted read
       can take ``b + 2`` at the earliest and reloads the capture register at
       the end of ``b + 3``, one edge after the despreaders took it.
     - Every correlation-memory enable now starts from the rank, and the
       cycles are the specification's
   * - Integrals read one cycle sooner
     - Subband ``s`` of chip ``c`` is read in ``t + 7 + 2s``. Its own last
       write came 257 + ``s`` cycles before. At ``CHIP_FRAMES = 2`` and
       ``GUARD = 0`` chip ``c + 2`` first writes the same memory, subband
       ``s``, in ``t + 518 + s`` and first reads it in ``t + 770``
     - No clash on either port (but see B6)
   * - Header lead and code signs
     - Bus free: header at the pins in ``t + 3``, first word in ``t + 10``,
       lead 7. At ``CHIP_FRAMES = 2``: last word of chip ``c`` on the bus in
       ``b``, header of ``c + 1`` in ``b + 1``, its signs from the code
       generators in ``b + 2``, which is the cycle of its first word. The
       partition takes the signs of the word's cycle. The former's code sum
       uses the signs one cycle later, which still belong to the word
     - Lead unchanged. The partition has no cycle to spare on the late side.
       The former could take one more register on ``code_sign`` (for
       example in a hold repair) without changing ``S``, but not one fewer
   * - Despreading copy of the rows
     - ``code_sign_load`` and chip 0's header on the bus in ``h``, copy
       changed from ``h + 1``. At ``CHIP_FRAMES = 2`` after a measured
       period, that period's last word in ``h - 1`` takes ``code_sign`` of
       ``h - 1`` in the partitions and of ``h`` in the former, both formed
       from the old copy
     - Chip 0's signs are +1 with either copy, so the copy's cycle is free
   * - A break's period start against ``code_sign_load``
     - A break seen in cycle ``X`` stops a chip 0 header that would load in
       ``X``. The nearest pair is ``code_sign_load`` at the pins in ``X`` and
       the break's ``code_period_start`` in ``X + 1``. The rank moves the
       copy to the edge ending ``X + 1``, where it still takes the injection
       copy from before the start
     - No change, and that chip 0 belongs to the period the break cancels
   * - Sweep reads and writes
     - Reference read of ``r(m)`` in ``T0 + 8m - 4``. Chip 31's last writes
       are in ``T0 - 29`` (correlation) and ``T0 - 25`` (reference). The
       sweep's first reads are in ``T0 - 4`` (reference), ``T0`` (correlation)
       and ``T0 + 4 + 2k`` (port B). Window slots ``R + 1`` to ``R + 5`` and
       ``R + 7``, the write that waits one cycle, and posted estimate reads in
       ``T0 + 8m + 7`` are all partition cycles on the bus
     - No clash, and every window and port-A outcome of the interface keeps
       its cycle
   * - End of the sweep
     - ``SWEEP_BUSY`` and ``bcast_mode`` at the pins fall in ``T0 + 2104``
       and the mode on the bus in ``T0 + 2105``. The last weight write is in
       ``T0 + 2057`` at the latest, and the next integral word is at least
       one update period later
     - No clash
   * - Start of frame during a broadcast
     - In place: nothing. Off its place: a break (B5). During the sweep,
       repeated port-A reads of address 0 meet the sweep's writes in the
       cycles given in *Memories*, which are unchanged
     - No change
   * - Element stream
     - The rank is not on the stream path, and the sweep uses port B only
     - 8 cycles on every lane, 16 samples per cycle

The table below gives what the rank holds after each reset. The sample reset
is asserted in the same cycle throughout the die, through the release flops
and the partitions' synchronizers. On release the top's regions are out of
reset after edge 3 and the partitions after edge 5. No word can reach the
pins until more than 800 cycles after that, because ``INJECT`` must be
written, a period must start and a chip of at least 2 frames must arrive
after a ``CHIP_DELAY`` of at least 1.

.. list-table:: Broadcast input registers after each reset
   :header-rows: 1
   :widths: 28 26 18 28

   * - Registers
     - ``rst_sample_n`` alone
     - ``rst_fabric_n`` alone
     - The partition's own reset alone
   * - Partition: copies of ``bcast_valid``, ``bcast_chip`` and
       ``code_sign_load``
     - 0 from the assertion, reset values at the pins until the first word
     - Unchanged, the broadcast goes on
     - 0 from the assertion, then the pins' values from the first edge out
       of reset (see B4)
   * - Partition: copies of ``bcast_mode``, ``bcast_first``, ``bcast_data``,
       ``bcast_subband``, ``bcast_preshift``, ``bcast_mu`` and ``bcast_hold``
     - No reset. They keep the last word (unknown after power-up or a scan
       test) until the next word loads them, and nothing uses them without a
       word
     - Unchanged
     - As for the sample reset
   * - Reference former: copy of ``bcast_valid``
     - 0 from the assertion
     - Unchanged
     - Unchanged
   * - Reference former: copies of ``bcast_mode``, ``bcast_first``,
       ``bcast_subband``, ``bcast_preshift`` and ``bcast_data``
     - No reset. They follow the pins whenever the former's clock runs and
       are used only with a word
     - Unchanged
     - Unchanged

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The specification allows one broadcast path that does not end at a
       flop, the enable of the clock gate of the word fields, and says that
       the rows' clock gate is enabled from a local flop. The rows' gate is
       also enabled by ``code_period_start``, which is not registered. It
       comes from the sequencer up the same column as the broadcast, on the
       1.0 ns input budget that the broadcast missed by up to 0.761 ns in
       run 025 (F6). A
       gate takes its enable at its own clock, which runs ahead of the flops
       it drives, so both paths get less of the cycle than a path into a rank
       flop, and neither has a line of its own in the budget. Run 025's
       excerpt names only the worst of its 40 endpoints, so whether
       ``code_period_start`` was among them was not checked.
     - serious
     - Both gate enables get input budgets of their own, derived in the
       constraints' partition port budgets, and both gates are placed beside
       the pins. Registering ``code_period_start`` with the rows, which
       changes nothing at the ports, was not taken, because the budget
       covers the path without 25 more flops a partition.
     - partition and top sign-off with the budgets derived again, run 026.
       No bench run can show this fault
   * - B2
     - At ``CHIP_FRAMES = 2`` with ``UPDATE = 0``, chip 0 of period P follows
       chip 31 of P-1 on the bus, and P's header, lane enables and
       ``PRE_SHIFT`` reach the pins in the cycle after P-1's last word. With
       the rank and the former's lane enables still delayed by two cycles,
       as before the rank, P-1's word for subband 255 is summed with P-1's
       signs but P's enables and ``n``. A rank that took ``bcast_preshift``
       or ``bcast_first`` from the pin fails on the same word. P-1 is never
       swept here, so the wrong ``r(255)`` or ``e_k(255)`` shows only in a
       posted read after P is cancelled before its own word for subband 255.
       No bench run does that, so these stages are unchecked at that word.
     - minor
     - The three cycles that the specification (*Reference*) now gives.
       Three or four are right, and from five on P's first word takes P-1's
       enables.
     - bench ``adjacent_periods_cut`` and ``adjacent_periods_swept``. The
       first fails on a lane-enable delay of two or five cycles and on
       ``bcast_preshift`` or ``bcast_first`` taken from the pin in either
       place, the second on the delay of five and on ``bcast_first`` from
       the partition's pin (patches ``bad_rank_*`` in ``tests/cases``). P
       has 12 lanes and ``PRE_SHIFT = 1``, because chip 0's term is the
       same at 15 and 16 lanes for every 16-bit ``a``, and differs between
       12 and 16 lanes only for ``|a|`` above 8192
   * - B3
     - The specification gives no state of the rank after a reset, and its
       reset table says that every register returns to its default, which
       the word fields of the rank do not, having no reset. It also says that
       the sequencer can start a period before the partitions are out of
       reset. It cannot, because ``INJECT`` resets to 0 and the sample half
       of the bridge takes no access until it has settled for 15 cycles,
       which ends after edge 18. Corrected-output valid stays low for the
       256-cycle initialization instead.
     - minor
     - Add the rank's state after each reset, as in the table above, and
       give the initialization as the reason.
     - bench ``reset_sample_broadcast``, which fails on a partition whose
       copy of ``bcast_valid`` or ``bcast_chip`` has no reset. The reset
       falls in the cycle with the word on the bus, because one cycle
       earlier that copy holds 0 with or without its reset. The word fields
       are not checked
   * - B4
     - A partition's own reset, alone, in the middle of a chip cannot happen
       in the block, because the sequencer is reset in the same cycle. At the
       partition's ports it can, and the specification gives no outcome.
       After release the rank takes the next word, and the rest of the chip
       is added into estimates that missed the words during the reset. In
       the block the order of release is what matters. Posted reads are not
       refused before ``INIT_DONE``, and one that reaches a partition still
       in reset is lost, which leaves ``WIN_PENDING`` set until the next
       sample reset. A request reaches a partition's pins after edge 20 at
       the earliest, against the partitions' release after edge 5.
     - note
     - State that a partition is reset only together with the top, and that
       every region is out of reset before the bridge has settled.
     - bench ``reset_sample_posted_read``, whose first request is written
       54 to 87 cycles after the release. It fails when the partitions leave
       reset 128 cycles after the top (``WIN_PENDING`` stays set)
   * - B5
     - A break stops every word that has not reached the top's broadcast
       registers, and the word at the pins in the cycle in which the break is
       seen is still despread one cycle later. Because integrals are read one
       cycle sooner, that word is now one subband further on, relative to
       the beam, in every other break cycle. Only posted reads of a cancelled
       period see the difference, and the specification states no cut.
     - note
     - None needed for the weights, because a cancelled period is never
       swept and the next chip 0 overwrites every word. *Cancellation* now
       states the cut: the word at the pins in the cycle in which the break
       is seen is still despread.
     - not covered: no bench run checks the cut (``cancel_cut`` was
       proposed when the specification did not yet state it)
   * - B6
     - *Broadcast and despreading* justifies the earlier read by its distance
       from the chip's last write, of subband 255. That write is to another
       address and cannot clash. The bounds that matter are the word's own
       last write and the next chip that integrates into the same memory
       (row 2 of the first table), and reading sooner only widens the second.
     - note
     - Give those bounds instead: subband ``s`` is read 257 + ``s`` cycles
       after its own last write and, at ``CHIP_FRAMES = 2`` and
       ``GUARD = 0``, 511 - ``s`` cycles before chip ``c + 2`` writes it.
     - bench ``model_case`` (``CHIP_FRAMES = 2``, ``GUARD = 0``) on the
       changed RTL. It fails on the sequencer's read lead from before the
       rank, where every sweep write lands one cycle late

Review of release 1.4
---------------------

Release 1.4 is a new base of both levels with the same function, outline,
pins, memories and floorplan as release 1.3. Revision 2 of the register map
is part of the RTL, the revision field of ``ID`` comes from tie cells that
metal can set, and both levels carry spare cells (specification, *Spare
cells* and *Revision cells*). The plan was reviewed from the requirements,
the plan and the project as built at release 1.3, and each of the five
findings below was fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A plain spare flop fails the floorplan check's scan-flop rule, and a
       scan flop with its scan enable tied fails its scan-enable rule. A
       spare flop with its clock pin tied is an unclocked register that
       ``check_setup`` reports, which fails sign-off's constrained check and
       the flat-timing script.
     - serious
     - Spare flops are scan flops (``sg13g2_sdfrbpq_1``) on the
       ``clk_sample`` tree with their scan enable from ``scan_en`` and their
       other inputs tied low. They join no scan chain.
     - floorplan check (``scan_flops`` and ``scan_enable`` rules), spare
       check (``scripts/spare_check.tcl``) and sign-off's constrained check,
       run 031
   * - R2
     - Tie cells have constant functions, so synthesis can build the ID read
       on the constant and leave a kept cell driving nothing, and the
       layout's tie repair can join other constant pins (a flop's reset, for
       example) to a revision net. Equivalence still proves, because the
       value is unchanged, but a later metal change of ``ID`` would then do
       nothing or hold other logic in reset.
     - serious
     - Cells and nets are kept in synthesis and held (dont-touch) through
       the tie repair, and each idle twin is placed beside its joined cell.
     - revision check (``scripts/revision_check.tcl``), and the proof of the
       final netlist with every bit moved to its other cell against the RTL
       with the complement value, run 031
   * - R3
     - The CI's equivalence proof of the top ends undecided at its 1200 s
       budget and is listed. ``scripts/listed.sh`` passed any failure of a
       listed check, so a check that could not run at all (a missing rule, a
       crash, a missing report) passed as the listed miss.
     - serious
     - A listed check passes only with the exit status and verdict that its
       row in ``signoff/pending`` names, for the top's proof exit 2 and
       the checker's undecided verdict at a budget of 1200 s. A listed check run through make
       fails, because make hides the check's own exit status.
     - ``tests/cases/listed/run_cases.sh`` in CI
   * - R4
     - The top met recovery by 1.5 ps and internal setup by 1 ps in release
       1.2, and cells added beside the reset release after placement cost
       0.244 ns of setup and 0.036 ns of recovery in the revision 2 ECO's
       first layout (run 029). Spare cells placed late, or revision 2's logic
       added as an ECO again, would meet the same paths.
     - serious
     - The spares' sites are reserved before global placement, so the placer
       builds the reset release, the row registers and the access error path
       around them, and revision 2's logic goes through the normal flow.
     - top setup and recovery at sign-off and in flat timing, run 031
   * - R5
     - With revision 2 in the RTL, CI would copy the sources and apply the
       revision 2 patches, which are already in, and ``make signoff`` would
       run the revision 2 ECO on the new base.
     - serious
     - The revision 2 patches, their make files and targets and the ECO's
       sign-off configuration are retired in the same commit that folds
       revision 2 into the RTL. A build of release 1.3 starts from its own
       commit (``582b8d4``).
     - CI from a clean checkout

Review of release 1.5
---------------------

Release 1.5 applies revision 3 of the register map (``STATUS.CANCEL_SEEN``,
``ID`` 0x43414C33) to the routed top of release 1.4 in metal alone, with the
top's spare cells and revision cells. The plan was reviewed from the
requirements, the plan and the project as built at release 1.4, looking for
failures at limits, resets, mode changes and budgets. E1 to E5 were found
before the work, and E6 and E7 while the change was built. The targets named
below run at the release 1.5 commit (``b4ef63d``). From release 1.6 on
revision 3 is part of the RTL, the ECO's scripts and patches stay in
``eco/`` outside the build and CI, and CI proves the top's own netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took the new flop's reset from the register block's release
       flop ``release_units_q[0]``, as *Spare cells* in the specification
       said. That flop is a scan flop and the ``test_mode`` term comes after
       it, so in shift every 0 that passes it clears the new flop. The
       equivalence proof and the four-state run work in functional mode and
       pass all the same.
     - serious
     - The flop's reset is a net of the ``units_rst_n[0]`` tree, after the
       ``test_mode`` term, which already resets ``cancelled_count``, and the
       specification's sentence is corrected. The RTL patch resets the bit
       with ``cancelled_count``.
     - bench ``cancel_seen_reset_sample`` on the patched RTL; scan shift
       through the stitched chain of the revision 3 top with the flop's reset
       pin watched (``make own-checks-revision3``), and the same watch on the
       release flop's output, which fails (``make check-scan-watch-cases``)
   * - E2
     - Sign-off holds every net to a fanout of 8, and the reset trees fill
       their leaves to 8. A load taken from a full net breaks the limit, and
       no cell can be added to split it.
     - serious
     - The ECO lists every net whose pins change with its fanout before and
       after, and takes a load only from a net with a free slot. The reset
       leaf that it takes goes from 7 to 8 loads. Splitting a full net
       through a spare ``sg13g2_buf_8`` was not needed.
     - ``reports/eco_changes.rpt`` of the ECO, sign-off's fanout check
   * - E3
     - The read field and the clear sit on the top's weakest paths, and no
       cell can be resized, so a detour on a path with little slack cannot
       be repaired.
     - serious
     - Before choosing, the ECO times every pin where the field can join
       (found by simulation of the routed netlist) and every net that
       carries a needed signal on release 1.4's extracted wires at the slow
       corner. It takes the pin with the most slack (1.508 ns), and a net
       only where its slack covers 0.3 ns and 1 ps a micron of detour. The
       state logic goes to the spare group next to ``CANCELLED_COUNT``'s bit
       0, and only the state bit's own wire crosses to the read field's
       group.
     - ``reports/eco_paths.rpt``, flat timing and sign-off of the revision 3
       top
   * - E4
     - A goal for ``nets_rerouted`` set from the patch's nets alone leaves out
       the tie nets, the revision nets, the scan link and the nets that gain
       a load, and fails a correct change.
     - moderate
     - The goal is set from the full list before the layout ran (23 at most,
       with four tie nets a group). The ECO logs the nets whose pins changed
       (21), and sign-off counts 21.
     - ``signoff/calib_engine_revision3.toml``, the release 1.5 run record
   * - E5
     - If CI proved only release 1.4's netlist, a patch edited without its
       spare map would land unnoticed.
     - serious
     - CI runs the ECO on the top that it routes, its router gate, and the
       top's equivalence proof on the ECO'd netlist against the patched RTL.
     - ``make test``
   * - E6
     - The first RTL patch put the bit on the counters' gated clock, while
       the spare flop runs on the free clock of its leaf with its hold
       logic in front. Sign-off's proof took the gate as an enable, but the
       project's equivalence checker paired the flop with a register on
       another clock and ended undecided at its budget.
     - moderate
     - The patched RTL runs the bit on the free clock, as built. Its
       behaviour is the same, since the counters' gate is open in every
       cycle with an event or a clear.
     - ``make equivalence-revision3``, the top's proof in CI of release 1.5
   * - E7
     - Both nets that carry the cancel event run on Metal4 and Metal5, which
       a metal-only change on Metal1 to Metal3 may not reroute.
     - moderate
     - The event is taken from ``CANCELLED_COUNT``'s bit 0 and its next
       value, which differ exactly in a cycle with an event outside a clear,
       through a spare ``sg13g2_xor2_1``. Both nets run on Metal3 or below.
     - equivalence of the revision 3 top, bench runs ``cancel_seen*``
