Top closure on the new die
==========================

The layouts of this record carry the half-rate sweep, the die of 6.936 mm2,
the register block's decode stage, the lockup latches in the RTL and the one
build of run 021. Each was built from synthesis in a build folder of its own
and judged by sign-off's ``--only slack,electrical,antenna`` (and ``equiv,rtl``
where the netlist changed), and by the project's flat timing, skew and trunk
checks.

Sign-off's corner capacitance
-----------------------------

Sign-off writes its SPEF once per corner with the capacitance unit scaled:
1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast corner::

    *C_UNIT 1.12 PF        (slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF        (fast_1p32V_m40C.spef)

With the same extraction but without the scaling, the flow read +0.21 ns on a
partition input path that sign-off read at -0.02 ns. Each extraction of the
flow now writes the same three copies, and every session reads the copy of
its corner. Flow and sign-off then agreed to within a few ps on both levels.

Broadcast to the northern partitions
------------------------------------

With the capacitance scaled, the top's broadcast and control paths from the
foot of the east column to the northern partitions missed by up to 0.39 ns
(``bcast_mode`` into the fourth partition). Two fixes were tried and left
out again:

- Moving the 522 registers that drive all four partitions into the east
  column beside the middle of the stack crowded the column there (7,203
  tracks over capacity at the first global route, setup -1.73 ns). Moving
  only the broadcast registers routed, but the ECO then broke setup at the
  top (-3.89 ns after its incremental route detoured around congestion).
- Writing the partition's views without the long-life derates, because the
  top derates the views' arcs again, closed the top's own timing, but flat
  timing of the hierarchy then found the same broadcast paths 0.33 ns short:
  a view's arc mixes the late data and the early clock inside the partition
  at one derate. The views keep their derates.

What closed the paths was the top's synthesis with the speed goal at high
effort, which also took the reference former's 16 x 18 multiply from -0.36 ns
to met, together with the clock trunk work of run 024.

Other faults found
------------------

- An exception to a partition pin does not hold once the partition is flat:
  flat timing found the functional-mode scan paths from the entry latches
  1.32 ns short. The exceptions now pass through the pins.
- The incremental ECO is sound while its repairs touch few nets; where they
  touched 2,358 nets at the top, its global route detoured around the
  congestion they made and setup fell to -7.15 ns. The ECO's hold margin of
  0.02 ns at the top keeps the touched nets few.

Figures
-------

Sign-off's figures, setup at the slow and hold at the fast corner, on each
build's final layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
     - Top electrical, antenna
     - Flat setup, slow func (ns)
   * - b5, unscaled capacitance in the flow
     - -0.024 / 0.160, fanout 9 on a clock net
     - 0 / 0.057
     - pass, 2 nets
     - not run
   * - b9, trunks routed first, views without derates
     - 0.008 / 0.162
     - 0 / 0.019
     - pass, pass
     - -0.327 (broadcast)
   * - b11, views with derates
     - 0.008 / 0.162
     - -0.004 / 0.026
     - pass, 1 net
     - -1.317 (scan exception)
