Partition slack and electrical check
====================================

After the test enable fix of run 008 and a tree built to a 0.30 ns clock slew
aim, ``--only slack,electrical`` showed two new problems::

    fail hold/func/fast_1p32V_m40C: -0.063408 ns (at least 0),
         g_lane[0].u_corrector.result[22]$_DFF_P_/Q to lane_out_data[82]$_DFF_PP0_/SCD;
         32 of 4439 endpoints miss, by 1.473 ns in all
    fail slew/func/slow_1p08V_125C: 22 pins over; worst
         g_lane[2].u_corrector.g_stage_gate[0].u_gate.u_cell/SCE 0.8529 ns (at most 0.6)

The hold misses are shift paths into scan data pins. The flow's own report,
with both corners in one session, read 0.06 ns of hold slack on the same
layout, while sign-off times the fast corner alone with its extra derate and
with early data on 0.88 of the extracted capacitance. The hold margin goes
from 0.1 to 0.15 ns.

The test enable tree now passes the inverters, but with groups of 8 one leaf
buffer still spanned gates far apart. Its groups are now 4 gates, on
``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - This run
   * - Setup slack, slow (ns)
     - 0.109
     - 0.065
   * - Hold slack, fast (ns)
     - 0.013
     - -0.063
   * - Test enable slew, worst (ns)
     - 1.22
     - 0.85
