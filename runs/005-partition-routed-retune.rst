Partition memory clocks on routed wires
=======================================

From the tree to extracted wires the advance of the partition's memory
clocks grew by 0.04 to 0.08 ns, because routing adds more wire to the
registers' leaves than to the short memory drivers. The tree-stage retune
alone left nine pins just over the window::

    g_pair\[0\].u_corr_memory.u_macro/A_CLK   buf_2+buf_4  clknet_leaf_1_clk_sample  1.538  2.015  0.477 outside
    pins outside 0.3 to 0.4 ns: 9

Aiming lower at the tree (0.29 ns) only moved the spread down, since the
shift differs from pin to pin (0.27 to 0.42 ns, and the SRAM read path then
missed setup by 0.18 ns). The chains are now retuned again after detailed
routing, on extracted wires, in up to four rounds. Each round routes the
changed chain nets and their tap nets again, which takes about a second in
this block.

.. list-table::
   :header-rows: 1

   * - Memory clocks tuned at
     - Advance range (ns)
     - Pins outside 0.3 to 0.4
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - Tree only, aim 0.35
     - 0.37 to 0.48
     - 9
     - 0.16
     - 0.06
   * - Tree only, aim 0.29
     - 0.27 to 0.42
     - 6
     - -0.18
     - 0.07
   * - Tree and routed wires
     - 0.29 to 0.42
     - 5
     - 0.17
     - 0.05

The five pins left outside miss by 0.02 ns at most. A finer driver step
(a third stage or a load cell) would be needed to close them.
