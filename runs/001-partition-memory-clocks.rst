Partition memory clocks at the tree
===================================

The ten SRAM clock pins of ``element_group`` are taken off the clock before
the tree is built and hung back on a tree net through a driver of their own,
so that each is clocked 0.3 to 0.4 ns ahead of the registers that capture
its DOUT. The tree itself (the tree builder's, clusters of 8) came out at 1.47
to 1.59 ns of latency and 7 levels.

With one buffer per pin the only taps within reach were leaf nets, and the
advance jumped between the levels of the tree::

    g_lane\[0\].u_weight_memory.u_macro/A_CLK from clknet_leaf_1_clk_sample by sg13g2_buf_4, advance 0.425
    g_lane\[0\].u_weight_memory.u_macro/A_CLK from clknet_leaf_7_clk_sample by sg13g2_buf_8, advance 0.276
    g_lane\[0\].u_weight_memory.u_macro/A_CLK from clknet_leaf_6_clk_sample by sg13g2_buf_16, advance 0.109

The driver size moved the advance by less than 0.04 ns, so no single buffer
closed the gap. Two-stage chains (``buf_2+buf_4``, ``inv_2+inv_4`` and the
like) fill it, and the retuning now tries taps and chains against the delays
that each pin measured. Two faults turned up on the way: a chain could pick
another pin's driver as its tap, and an instance and its output net shared a
name, which the netlist reader of the equivalence check refused. Both are
fixed (taps skip the memory drivers, nets end in ``_out``).

.. list-table::
   :header-rows: 1

   * - Drivers
     - Advance range (ns)
     - Pins outside 0.3 to 0.4
   * - One buffer
     - 0.26 to 0.46
     - 6 of 10
   * - Chains of one or two
     - 0.30 to 0.40
     - 0 of 10

These are placement estimates. The shift that routing adds is in run 006.
