Partition first sign-off
========================

The layout of run 002 went through a whole sign-off run
(``signoff run signoff/element_group.toml``). It was stopped after 55 minutes
in the extra DRC rules, once the faults below were known, so drc did not
finish.

Passed: placement, grid, structure, antenna, crossings, macros, equiv,
parasitics, corners, slack (36 of 36), clocks, constrained, exceptions, sdc,
routing and rtl.

Failed::

    FAIL  lvs   fail gds/macros: 2 macros differ from their own GDS files:
                RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist
    FAIL  electrical  fail slew/func/slow_1p08V_125C: 31 pins over; worst
                g_lane[0].u_corrector.g_stage_gate[1].u_gate.u_cell/SCE 1.176 ns (at most 0.6)
                fail port_buffers: 30 ports meet logic with no buffer or pad between
    ERROR bench, coverage, mutants, gatesim, power, ir: the bench does not build:
                Cannot find file containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'

The GDS merge read every memory's GDS into one layout by cell name, and the
three memories' files share cell names with different contents, so the last
file read changed the others' cells. The merge now copies each placed
master's own tree from its own file. The clock gates' test enable is driven
from ``scan_en | test_mode``, which the constraints hold constant, so the
repairs left its 1 ns edges alone. Placement now lifts the case analysis for
its electrical repair and reads the constraints again after it. Ports are
buffered with ``buffer_ports`` after the chains are stitched (201 inputs, 191
outputs).

The bench errors come from the sign-off configuration, whose ``[[macro]]``
list lacks the top's reference memory that the bench instantiates. That file
is not part of the layout flow and is left to its owner.
