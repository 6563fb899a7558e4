Top reset trees and port buffers
================================

The sample reset of the top (``rst_out_n`` of ``u_reset_sync``, 872 loads)
had been buffered by the repairs as chains up to 24 buffers deep across the
die. Reset nets with 64 loads or more are now rebuilt at placement as
balanced trees (fanout 8, a ``sg13g2_buf_16`` at the root), like the scan
enable. The worst recovery path went from -1.10 ns to -0.08 ns.

The next worst paths are writes and reads of the register block
(``u_control_registers.cfg_rows``, ``reg_rdata``), whose registers are spread
from the south strip up the east column:

.. code-block:: text

   u_control_registers.cfg_rows[43]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_2)    9.41   10.22   -0.81 (VIOLATED)
   u_control_registers.reg_rdata[3]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.58   10.20   -0.63 (VIOLATED)

Port buffers (``buffer_ports``, 465 inputs and 511 outputs at the top) and
a hold repair on extracted wires were added in the same round. The hold
repair routed its 2,889 changed nets incrementally, and the finish stage's
check found the result unusable. Detailed routing counted 2,407 violations,
and extraction found 1,249 faults of the layout and kept no parasitics (see
tools/logs/layout_messages.txt).

The incremental route had left cut shorts against the old wires. The hold
repair on extracted wires now runs only where hold fails, and then routes
every signal net again from a full global route.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run 004
     - Reset trees
     - Port buffers, hold repair
     - Same, hold repair routed incrementally
   * - Setup WNS / TNS, slow (ns)
     - -0.67 / -37.95
     - -0.81 / -33.10
     - -1.64 / -205.49
     - not extracted
   * - Hold WNS, fast (ns)
     - 0.02
     - -0.01
     - 0.10
     - not extracted
   * - Slew violations
     - 0
     - 72
     - 266
     - not extracted
   * - Router violations
     - 0
     - 0
     - 0
     - 2,407

The hold buffers of the third column sit on long nets of the east column
(``hold24400/A`` at 1.34 ns of slew) and the register-block paths lost
another 0.8 ns, so the unconditional hold repair did more harm than good at
the top.
