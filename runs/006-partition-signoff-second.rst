Partition second sign-off
=========================

A whole sign-off run of the layout of run 005 took 23 minutes. drc (main and
extra rules) and lvs passed, so the GDS merge of run 003 is mended.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 391 s
   PASS  drc          3 of 3 items passed, 1384 s
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.022604 ns (at least 0),
         g_despreader[1].u_despreader.update[27]$_DFF_P_/Q to g_pair[0].u_corr_memory.u_macro/A_DIN[59];
         17 of 4323 endpoints miss, by 0.1621 ns in all
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 17 pins over; worst
         g_lane[0].u_corrector.g_stage_gate[1].u_gate.u_cell/SCE 1.205 ns (at most 0.6)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_7_clk_sample/X 9 (at most 8)
   FAIL  rtl          fail registers: 4 of 1967 registers' next states differ from the RTL
         note: 2 registers of the RTL have no partner: sweep_block_q[2], sweep_block_q[1]
   ERROR record       runs/signoff.csv has no row for element_group

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (ns)
     - 0.101
   * - Hold slack (ns)
     - -0.023
   * - Cell area (um2)
     - 464,130
   * - Die area (mm2)
     - 1.44
   * - Wire length (m)
     - 1.88

Causes and fixes, for the next run:

- The hold misses are SRAM DIN pins whose clock chains were moved by the
  routed retune after the tree stage's hold repair. Hold is now repaired
  once more on extracted wires after the retune, where it fails.
- Lifting the case analysis did not get the clock gates' test enable
  buffered. That net (and the scan enable) is now rebuilt as a tree with a
  strong root buffer, like the reset trees.
- The memory chains were hung on leaf nets that already had 8 loads. Taps
  with no room under the fanout limit are now skipped.
- The RTL of ``element_group`` changed after this layout was synthesized
  (``sweep_block_q`` is new), so rtl compared a stale netlist. The next run
  starts from synthesis.

The bench, coverage, mutants, gatesim, power and ir checks could not build
the bench, because the sign-off configuration lists no ``[[macro]]`` for
``RM_IHPSG13_1P_256x32_c2_bm_bist``, which the top's bench instantiates. The
record check wants a row in ``runs/signoff.csv`` from a run with
``--record``. Both are left to the owners of those files.
