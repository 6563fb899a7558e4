Top register fence
==================

The top was run again from synthesis for the RTL with the extra clock gates on
the held registers (11,059 cells, 3,184 of them registers), against the views
of the final partition. The worst setup paths of run 010 go from the bridge
(``u_register_bridge.reg_wdata``, ``reg_addr``) into the register block
(``u_control_registers.cfg_rows``, ``reg_rdata``), because the placer spreads
the block from the south strip up the east column. We tried to hold the block
in place with a placement region. No run of this round reached a routed
layout, so ``build/calib_engine/final.*`` is still the layout of run 010 and
the placement script is unchanged.

Region
------

A region is a ``dbRegion`` with a ``dbGroup`` of the fenced cells, made in the
placement script before global placement. The synthesized logic has lost its
module names, so only the registers and clock gates of the modules carry them
(584 cells for the register block, the bridge and the AHB slave). From the
second trial on, the combinational cells in front of those registers were
traced back to the next register, port or macro and fenced with them (2,057
more cells).

Note that the placer reads the region type ``INCLUSIVE`` as a fence in both
directions. We counted 2,899 fenced cells inside one region and no other
cell. Every cell that belongs in the boxes for its own reasons is pushed out,
so a box must cover only ground that nothing else needs. The types
``EXCLUSIVE`` and ``SUGGESTED`` could not be legalized on the strip (52,484
and 204 sites short).

Trials
------

Placement times with ideal clocks. The tree stage and global routing time
with the built tree, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement WNS / TNS (ns)
     - Later stages
     - Outcome
   * - West end and under the reference memory, registers only
     - -2.60 / -172.76
     -
     - read mux placed away from the registers
   * - Same, with their logic
     - -4.57 / -96.48
     -
     - reference former pushed out from under its memory
   * - Foot of the east column and 300 um under the second chip-integral
       memory, without the AHB slave
     - -0.98 / -14.50
     - tree -0.27 / -0.27, first global route -0.42 / -4.51
     - repair on global routes added 34,161 buffers, stopped
   * - Foot of the east column, held 40 um clear of the memory's pins
     - -0.58 / -7.84
     - tree -0.67 / -3.84, global route -3.53 / -2,057
     - beam inputs and clock root pushed out, stopped
   * - South strip east of the reference memory
     - not legal
     -
     - 204 sites short at legalization
   * - None (the flow as committed)
     - -0.03 / -0.03
     - tree 0.00 / 0, global route -1.04 / -57.07
     - detailed routing diverged, stopped
   * - None, foot of the east column capped at 55% density
     - -5.58 / -596.60
     - first global route -2.43 / -282.33
     - stopped
   * - West end of the strip only, with their logic
     - -0.80 / -8.48
     - tree -0.78 / -9.37
     - global routing failed

With the new netlist the flow as committed did not route either. The repair
on global routes packs the foot of the east column, where the clock root, the
beam inputs, the sequencer and the register block meet. The second global
route left 9,042 gcell edges over the adjusted capacity by 29,730 tracks, 74
of them with more wires than free tracks, and its tightest area was near
(2620.8, 216.0) um.

Detailed routing then went from 50,798 violations to 136,177 in its second
iteration, and 87% of them lay within 500 um of that corner (run 010 started
at 814). The worst paths at global routing were again the register block's,
from ``u_register_bridge.reg_addr[5]`` to ``u_control_registers.reg_rdata``
and from ``reg_wdata`` to ``cfg_rows`` (-1.04 ns).

The west end of the strip, where the floorplan puts the register interface,
is the one place that no other logic needs, and there the block met timing at
placement. But its wires then took the west column north, and global routing
found no way through, since 365 nets had to cross the edge of the area from
(0.0, 338.4) to (64.8, 770.4) um and the router counted 252 tracks across it.
The router's messages of these trials are in tools/logs/layout_messages.txt.

Note that every partition input that the block drives (``code_rows``,
``bcast_*``, ``mem_*``) is on the partitions' east edge, so from the west end
these wires must still cross the whole strip to the east column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - This round, no region
     - This round, west end
   * - Placement WNS / TNS, slow (ns)
     - 0.00 / 0
     - -0.03 / -0.03
     - -0.80 / -8.48
   * - Global route WNS / TNS, slow (ns)
     - -0.92 / -30.82
     - -1.04 / -57.07
     - failed
   * - Setup WNS / TNS, slow, extracted (ns)
     - -1.17 / -78.41
     - not routed
     - not routed
   * - Hold WNS, fast (ns)
     - -0.02 (extracted)
     - -0.01 (global route)
     - not reached
   * - Slew violations
     - 270 (extracted)
     - 443 (global route)
     - not reached
   * - Router violations
     - 0
     - 136,177 (stopped)
     - not reached

Open
----

Nothing of this round was extracted, signed off or streamed, and the ECO
stage was not run. The next round should give the register interface ground
of its own near the east column. One way is to stop the chip-integral pair
short of the east column, so that the strip's east end is left to the bridge
and the register block. The other is a pipeline stage in the bridge's write
and read paths, which is an RTL change. Either one needs the column's
routing checked at global routing before detailed routing starts.
