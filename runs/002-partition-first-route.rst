Partition first route to GDS
============================

The first pass of ``element_group`` through the tree, routing and finish
stages, with scan stitched after global placement (two chains of 983
registers each after the area reduction in the RTL) and the memory clocks of
run 001.

Global routing left 22 to 80 gcell edges over the adjusted capacity and none
short of real tracks (see tools/logs/layout_messages.txt), so detailed
routing was started. It ended with no violation in 3.5 s. Antenna repair put
in 9 diodes and 57 jumpers on global routes, and ``check_antennas`` found none
after detailed routing.

Two faults of the flow were found here. The stages after the tree read the
constraints without ``clock_tree_built``, so global-route repair ran on ideal
clocks. And the finish stage extracted parasitics without reading them back,
so its report timed bare pins and showed a false hold miss into the SRAMs
(their DIN hold time grows to 1.03 ns on sharp edges)::

    g_lane[2].u_weight_memory.u_macro/B_DIN[3]   library hold time 1.03   slack -0.53 (VIOLATED)

Both stages now set ``clock_tree_built``, and the finish stage reads the
SPEF it wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without parasitics
     - With the extracted SPEF
   * - Setup WNS, slow (ns)
     - 0.28
     - 0.15
   * - Hold WNS, slow / fast (ns)
     - -0.53 / -0.20
     - 0.21 / 0.06
   * - Router violations, antennas
     - 0, 0
     - 0, 0
