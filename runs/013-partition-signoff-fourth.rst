Partition fourth sign-off
=========================

A whole sign-off run of the promoted ECO layout of run 011 took 9 minutes.
Every check of the layout passed: placement, grid, structure, antenna,
macros, equiv, rtl, crossings, parasitics, corners, electrical (19 of 19),
slack (36 of 36), clocks, routing, lvs, drc, power and ir.

.. code-block:: text

   SIGNOFF FAIL element_group (not signed off): 27 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack (ns)
     - 0.096 / 0.114
   * - Clock latency / skew / port skew (ns)
     - 1.65 / 0.24 / 0.13
   * - Placed cells / cell area (um2)
     - 38,553 / 475,177
   * - Utilization (%)
     - 73.8
   * - Wire length (m)
     - 1.88
   * - Router and DRC violations
     - 0 / 0
   * - Power (mW) / IR drop (%)
     - 41.6 / 0.08

Left open:

- gatesim runs the synthesis netlist from random start states and fails the
  bench's check that corrected-output valid is low in sample reset
  (``at 4.3 ns``). It does not read the layout.
- record wants a row in ``runs/signoff.csv`` from a run with ``--record``.
- One memory clock pin (``g_pair[0]``'s ``A_CLK``) ends 0.0004 ns short of
  the 0.3 ns advance, the other nine lie at 0.34 to 0.38 ns. Sign-off does
  not judge the window, and the read path meets setup.
