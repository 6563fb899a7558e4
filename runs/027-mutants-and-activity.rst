Run 027: mutant proofs at a higher patience, and the activity cases on release 1.1
==================================================================================

Both runs use the release 1.1 RTL (commit 61189b3, whose RTL equals release
1.1's) from a clean clone. No layout was built in this run.

Mutants with patience 16
------------------------

The top's sign-off configuration was copied with ``patience = 16`` in place
of 4 and its mutant check alone was run (``signoff run ... --only mutants``).
The draw is unchanged, so the same 30 mutants of the whole design and 20 of
the control logic were judged.

.. list-table::
   :header-rows: 1

   * - Setting
     - Caught (all)
     - Survivors
     - Check time
   * - patience 4 (run 026)
     - 25 of 30, 83%
     - 7, 8, 9, 15, 24
     - part of the release run
   * - patience 16 (this run)
     - 25 of 30, 83%
     - 7, 8, 9, 15, 24
     - 284 s

Every proof command reads ``prlimit --cpu=20`` at both settings, so patience
does not raise the proofs' CPU limit. The logs of survivors 7, 8, 15 and 24
are empty, which means each proof was stopped by that limit before it
decided. Survivor 9 was proved different::

    The network has no latches. Running CEC.
    SATISFIABLE    Time =     0.00 sec

The pending row for the top's mutants states this per survivor and keeps its
'tool:' reason.

Activity cases
--------------

``tests/cases/run_activity_cases.sh --jobs 3`` ran all 27 cases, each a
fault patch applied to a scratch copy of the RTL with one bench run::

    activity cases: 27 passed, 0 failed

Each case's run failed and named the activity rule that its fault breaks, so
the rules that catch survivors 7, 8, 9 and 15 in the project's bench each
fail on their own fault.

Not run
-------

No layout, no other sign-off check, and no mutant run with another seed.
