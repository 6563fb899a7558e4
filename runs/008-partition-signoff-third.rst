Partition third sign-off
========================

The layout for this whole run was made from the new RTL, with the memory
chains limited to taps that have room under the fanout limit and with leaf
clusters of 7 (run 005 had hung chains on full leaves). After extraction all
ten memory clocks sat at 0.30 to 0.39 ns and the tree's latency fell to 1.10
to 1.20 ns. The run took 14 minutes.

.. code-block:: text

   SIGNOFF FAIL element_group (not signed off): 26 passed; failed: gatesim, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typ / fast (ns)
     - 0.109 / 2.226 / 3.343
   * - Hold slack, slow / typ / fast (ns)
     - 0.177 / 0.106 / 0.013
   * - Clock latency / skew (ns)
     - 1.49 / 0.23
   * - Placed cells / cell area (um2)
     - 37,779 / 468,023
   * - Utilization (%)
     - 73.3
   * - Wire length (m)
     - 1.85
   * - Router and DRC violations
     - 0 / 0
   * - Power (mW) / IR drop (%)
     - 41.0 / 0.08

Still failing:

- electrical: the clock gates' test enable, 16 pins over the 0.6 ns limit
  (``u_input_gate.u_cell/SCE 1.22 ns``). The tree rebuild of run 006 stopped
  its walk back at an inverter that the repairs had put on the net, and left
  a net of 2 loads under an ``sg13g2_inv_1``. The walk now passes inverters.
- gatesim: the gate-level run of the synthesis netlist fails from random
  start states (``assertion corr_out_valid high in sample reset (at 4.3
  ns)``). It reads ``synth.v``, not the layout, and is left to the RTL.
- record: a row in ``runs/signoff.csv`` from a run with ``--record``.

drc, lvs, antenna, routing, equiv, rtl, crossings, slack (36 of 36), clocks,
power and ir passed.
