Partition ECO
=============

The layout built with stronger port buffers (``sg13g2_buf_4``), the test
enable tree in groups of 4 and the hold margin of 0.15 ns left two small
misses at ``--only slack,electrical``::

    fail hold/func/fast_1p32V_m40C: -0.00665 ns (at least 0),
         mem_est_addr_q[0]$_DFF_P_/Q to g_pair[0].u_corr_memory.u_macro/A_ADDR[0]
    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer6626/A 0.6086 ns (at most 0.6)

The ECO stage (``make eco-element_group``) repaired slew, setup and hold on
the extracted wires of the routed database. It changed 1,801 nets, over the
limit of 500 for an incremental route, so every signal net was routed again.
It took 28 s and wrote ``build/element_group/eco/``, which
``make promote-eco-element_group`` copied over the final views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup slack, sign-off (ns)
     - 0.063
     - 0.096
   * - Hold slack, sign-off (ns)
     - -0.007
     - 0.114
   * - electrical items passed
     - 17 of 19
     - 19 of 19
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Area (um2)
     - 1,039,476
     - 1,046,604
   * - Memory clock pins outside 0.3 to 0.4 ns
     - 1 (0.263)
     - 1 (0.2996)
