Top ECO on the clean build
==========================

The scripted ECO stage (``make eco-calib_engine``) ran on the routed top of
run 016 to take out its 26 slew faults, 12 antenna faults and the small setup
and hold misses that sign-off reported in run 017.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Run 016
     - After the ECO
   * - Setup WNS / TNS, slow (ns)
     - 0.00 / 0
     - -1.09 / -4.21
   * - Hold WNS, fast (ns)
     - 0.03
     - 0.09
   * - Slew violations
     - 10
     - 49
   * - Antennas, router violations
     - 0, 0
     - 0, 0

The repair touched enough nets that the stage routed every signal net again,
and the new global route moved the register block's long wires, which cost
1.1 ns of setup. The ECO was not promoted; run 016's layout stays the final
one, and its faults are listed in ``signoff/pending``. A smaller ECO, limited
to the faulty nets with every other wire held, is the next step.
