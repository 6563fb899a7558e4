Partition sign-off pass
=======================

The layout of run 011 (the partition after its ECO) went through a whole
sign-off run with ``--record``, after two fixes outside the layout: the bench's
check of ``corr_out_valid`` in reset now waits for the third edge of a reset,
because gate-level runs start from random state and a reset that is low from
time zero clears the flops only at the first edges; and the configuration
lists the top's reference memory, which the bench instantiates.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 164 s
   PASS  rtl          7 of 7 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 412 s
   PASS  power        3 of 3 items passed, 430 s
   PASS  lvs          11 of 11 items passed, 442 s
   PASS  drc          3 of 3 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  ir           2 of 2 items passed, 498 s
   SIGNOFF PASS element_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack (ns)
     - 0.096 / 0.114
   * - Synthesized cells, placed cell area
     - 30,458, 475,177 um2
   * - Utilization of the core
     - 73.8%
   * - Power on the workload
     - 41.6 mW (19.8 mW in the SRAMs)
   * - Static IR drop
     - 0.082% (limit 1.5%)
   * - Clock latency, skew, port skew (ns)
     - 1.65, 0.24, 0.13

The kit's extra DRC rules were left out, as at a release over 10,000 cells.
The figures went into ``runs/signoff.csv``.
