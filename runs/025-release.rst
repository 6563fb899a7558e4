Release build
=============

``make signoff`` was run once from a clean clone of commit ``25d19e8`` with an
empty build folder: both levels from synthesis to GDS with their ECO and the
choice between the routed and the ECO'd layout, the views of both levels, the
project's own checks and a whole sign-off run of each level. The partition's
sign-off could not build its bench, because its configuration did not list
the lockup latch wrapper that the top's RTL now holds. That line was added
(commit ``fa15a7c``, which changes no layout input), and the sign-off runs of
both levels were repeated on the same layouts, with ``--record`` so that
``runs/signoff.csv`` holds this build's figures.

Before it, a copy of the broadcast bus registers for each partition was tried
as the third attempt on the top's broadcast paths (design review F6). It
widened the east column's bus lane, so the derived die grew to 6.962 mm2 and
the partition slab shrank to 498.96 um, where the partition missed setup by
0.12 ns; the top, with the copies where placement put them, still missed by
0.24 ns on its routed layout, and its ECO left 20,381 router violations. The
copies were taken out again.

Verdicts
--------

The partition passes every check. The top's open items are each listed in
``signoff/pending`` with their figures; ``runs/excerpts/025-*.txt`` hold the
check lines of both runs and of the own checks.

::

    SIGNOFF PASS element_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 26 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - pass, die 6.936 mm2, starting utilization 0.619
   * - Clock trunks
     - fail: 3 pieces in the partition, 7 at the top (listed)
   * - Utilization
     - pass: partition 0.637 of the free core, top 0.304, block 0.683
   * - Flat timing across the hierarchy
     - fail: func slow setup -0.763 ns, func fast hold -0.045 ns, shift fast
       hold -0.126 ns, shift slow hold -0.074 ns (listed)
   * - Skew across the hierarchy
     - fail at the slow corner, 1.375 ns; pass at the fast corner, 0.657 ns
       (listed)
   * - Scan shift
     - pass: 2 partition chains, 10 top chains
   * - Idle power
     - pass: 11.93% for the whole block (12.87 of 107.87 mW at the typical
       corner), each partition 10.5%, the top about 19%

Layouts
-------

The partition's ECO was taken (setup 0.03, hold 0.16 ns on extracted wires,
against -0.12 and 0.11 routed). The top's was not: it repaired hold and slew
but its incremental route detoured a broadcast net, and its setup fell to
-3.83 ns against -0.76 ns routed, so the routed top is the final one.

CI
--

``.ci/run`` from a fresh clone of the release commit with an empty home
folder passed in 25 min 44 s: model, set-up, lanes, four-state, bench, the
sign-off command's function checks of both levels, the flow of both levels
through the ECO, the floorplan check, early sign-off, the route gate and
both equivalence proofs. The top's proof took 836 s of that, against 4 s on
the netlist before the top was synthesized for speed; its budget is 1,200 s.

Not run
-------

The first make was stopped during the partition's sign-off once its bench
was seen not to build, so the top's sign-off ran only in the repeat. Nothing of this build was
simulated at gate level outside sign-off.
