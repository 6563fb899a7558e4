Top first route
===============

``calib_engine`` placed, tree, routing and finish against the views of the
routed partition of run 002. The ten chains traced clean (380 top registers
on each of chains 0 to 7 behind their partition chain, 74 and 72 on the
fabric chains). The tree balanced the partitions' pins at 0.80 ns against
their internal latency, so the top's own registers sit at about 3.0 ns
(the tree reported latencies from 0.85 to 2.93 ns).

The top memories are clocked behind clock gates whose outputs arrive at
2.79 ns, later than the 2.68 ns that the advance asks for, so no tap of the
gated tree could serve. Each memory clock chain now starts with a copy of
its gate (same enable and test enable), fed from the ungated tree. That gave
0.30 to 0.32 ns at the tree.

Global routing ended with 3,898 edges over the adjusted capacity and none
short of tracks, and detailed routing closed with no violation in 24 s. The
router took back its own hold repair on global routes, because the room it
made for the hold cells moved other cells and the worst setup slack went from
-0.480 to -0.631 ns (TNS -32.4 ns, area +4.7%). Its messages are in
tools/logs/layout_messages.txt.

On extracted wires hold was met, and setup failed on two kinds of path: the
recovery of the sample reset at the far north of the east column, through a
chain of 24 buffers (-1.10 ns at global route), and the memory window from
the register block to partitions 2 and 3 (``mem_addr``, -0.70 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree
     - Global route
     - Extracted
   * - Setup WNS / TNS, slow (ns)
     - -0.30 / -0.71
     - -1.07 / -52.35
     - -0.67 / -37.95
   * - Hold WNS, fast (ns)
     - 0.10
     - -0.43
     - 0.02
   * - Router violations, antennas
     -
     -
     - 0, 0

The reset nets are rebuilt as balanced trees in run 005.
