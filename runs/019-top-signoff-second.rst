Top second sign-off
===================

The layout of run 016 went through a second whole sign-off run with the
configuration fixes of run 017. The verdict lines are in
``excerpts/019-top-signoff-second.txt``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   FAIL  slack        setup -0.1567 ns (9 endpoints), hold -0.0388 ns (6 endpoints)
   FAIL  electrical   26 slew pins over at the slow corner; 28 ports without a buffer
   FAIL  antenna      12 nets
   ERROR equiv, rtl   [[inserted]] ports: g_group*/scan_in* matches no port of the final netlist
   OPEN  mutants      80% of 30 (listed)
   SIGNOFF FAIL calib_engine (not signed off): 24 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload
     - 188.2 mW
   * - Static IR drop
     - 0.18% (limit 1.0%)
   * - Clock latency, skew of the top's own registers, port skew (ns)
     - 3.17, 0.64, 0.37
   * - Cells at every level
     - 131,782

Listing the partitions' ``scan_in`` pins under ``[[inserted]]`` was a
mistake, because that table takes only ports, so equiv and rtl did not run;
the entry is taken out again and both stand as in run 017. The lockup
latches that drive those pins have to move into the RTL for the proofs to
pair them. The other failures are the layout's and are listed in
``signoff/pending``.
