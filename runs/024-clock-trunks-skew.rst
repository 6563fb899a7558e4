Clock trunks and skew
=====================

The trunk listing of runs 011 and 016 found 36 pieces off Metal4 and Metal5
at 0.40 um in the partition and 207 at the top, for three causes: Metal3 hops
where a trunk's Metal5 track met a strap, Metal2 and Metal3 pieces of up to
25 um at buffer pins, and a 0.20 um Metal4 run at the clock port, which was
drawn 0.20 um wide. The skew over every sample-clock pin was 1.035 ns at the
slow corner, against 0.7 ns.

Trunks
------

The specification now states once what a trunk segment is: every piece of
wire of a clock net whose loads all pass the clock on, from the clock port to
the inputs of the last branch buffers, the via stack down to a cell pin
excepted (its vias and the short steps of metal within 0.7 um of the pin).
The listing counts exactly that, which first raised the counts to 360 and
1,032 pieces, and it still fails on its bad case (a trunk net on Metal3, and
one at 0.20 um).

The fixes:

- the clock pins are drawn at the trunk rule's width, on Metal4 at the top
  and on Metal5 at the partitions;
- the trunk nets are routed alone on Metal4 and Metal5 before any other net,
  so that the router reaches their pins by via stacks;
- no trunk net keeps a size-1 driver, which reached 0.36 ns of slew on a
  257 um double-width net.

Routing the trunks at the end of the tree stage instead raised the top's
global-route overflow to 4,920 tracks, so they are routed just before the
detailed route.

Memory clock advance
--------------------

Every SRAM clock pin was advanced by a fixed 0.3 to 0.4 ns. It is now
advanced by what its read path needs at the slow corner with the long-life
derates, plus 0.08 ns, and never behind its capture flops. With no advance
the routed partition's read paths miss by up to 0.26 ns, mostly because the
late derate on the memory's own clock branch and the early derate on the
flops' branch do not cancel.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 011 and 016
     - Build b9 (run 023)
     - Build b11 (run 023)
   * - Trunk pieces off the rule, partition
     - 36 (360 by the new definition)
     - 3
     - 3
   * - Trunk pieces off the rule, top
     - 207 (1,032)
     - 10
     - 38
   * - Skew over every sample-clock pin, slow / fast (ns)
     - 1.035 / 0.438
     - 1.136 / 0.522
     - 1.151 / 0.538

Open
----

The skew at the slow corner grew. The partitions now sit at 2.49 to 3.24 ns
of insertion and the memories no longer set the minimum, but the top's own
registers spread from 2.87 to 3.79 ns, and the latest are the clock-gated row
copies up the east column, whose gated subtree comes out about 0.6 ns later
once routed than the tree stage estimated. Bounding the tree's skew at 0.3 ns
cost the top 0.5 ns of setup at the routed stage and was left out. The trunk
pieces left at the top are the router's narrowing to 0.20 um over the clock
port and short Metal2 and Metal3 pieces on trunk nets that the main detailed
route took again.
