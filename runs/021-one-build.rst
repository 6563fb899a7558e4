One build for both levels
=========================

Until this run the signed-off partition was the layout after a separate ECO
(run 011), while the top was built against the partition's views from before
that ECO, because the top built against the ECO'd views did not route (run
015). Both levels now run their ECO as a stage of the flow: the routed layout
goes to ``routed/``, the ECO repairs it on extracted wires and writes the
level's final database, DEF, netlist, SPEF and GDS, and the partition's views
are written from that final database. The top is built against those views.
Every figure below comes from a build of both levels from synthesis in one
build folder.

Why the top did not route against the ECO'd views
-------------------------------------------------

We wrote the partition's timing views from both its routed and its ECO'd
database and compared their arcs. At the slow corner the setup constraints of
the inputs grew by up to 0.46 ns (0.07 ns on average over 487 arcs) and the
hold constraints fell by up to 0.37 ns, while the outputs moved by less than
0.35 ns either way::

    setup_rising  ('bcast_subband[4]', 'clk_sample')  +0.20 ns at fast, +0.46 ns at slow
    hold_rising   ('bcast_subband[2]', 'clk_sample')  -0.26 ns at slow

The ECO repairs hold with the partition's margin of 0.15 ns against an
outside delay of 0 ns at every input, so it padded the input paths with
delay cells. Those paths then cost the top their delay: the broadcast and
window paths from the foot of the east column to the northern partitions
missed by 0.28 ns at the first global route, and their repair packed the
foot of the column. There the first global route's tightest area, from
(2750.4, 288.0) to (2779.2, 316.8) um, already took 103% of what detailed
routing can fill, and the route left 5,813 gcell edges over the adjusted
capacity by 13,677 tracks, all with free tracks (see
tools/logs/layout_messages.txt).

Two changes fix it. A top register drives every partition input, so nothing
reaches a pin before its clock-to-output of 0.12 ns at the fast corner, and
the partition's least outside delay is now 0.1 ns. Flat timing of the
hierarchy still times the crossing whole. The top places at a density of 0.60
instead of 0.70, which spreads the foot of the column.

Flow and sign-off disagreed
---------------------------

The first layout of this round that routed was judged by sign-off
(``--only slack,electrical,antenna``) much worse than by the flow: hold -0.075
against +0.05 ns, and a chip-integral memory hold in run 017. The capture
clock of the worst path arrived 0.23 ns later in sign-off. Sign-off extracts
with the technology LEF's via resistance of 20 ohms a cut, while the platform's
RC set-up, which the flow sourced after every load, writes 0.002 into the
database, so the flow's extraction saw almost no via resistance. The flow now
extracts with the LEF's figures. The estimates keep the platform's 2 ohms a
cut, because estimates that took 20 ohms overbuffered the top at global route
and left 1,242 slew misses after routing.

Two more gaps were closed. A session with both corners left out the fast
corner's further early derate of 3%, so it now applies it at both corners,
which judges hold at the slow corner slightly harder than sign-off does. The
repairs left the test nets alone because the constraints hold them constant,
while sign-off judges their edges: every electrical repair now lifts that case
analysis, and the trees' roots are kept as built after a setup repair had
sized one down to ``sg13g2_buf_1`` (1.57 ns in run 019).

Other faults found on the way
-----------------------------

- Setup repair removed the buffer of 28 top inputs. For ``ahb_hwdata[21]`` the
  buffer came from synthesis, and ``buffer_ports`` took it as the port's own.
  The one buffer on each port's net is now kept.
- The repair inside timing-driven placement put a buffer between the two
  stages of a synchronizer, which the scan stitching then refused. The nets
  between synchronizer stages are held.
- The lockup latches in front of the partitions' scan inputs pass data half a
  cycle late, so their paths missed setup in functional mode by 0.47 ns.
  Those paths carry nothing in functional mode (see the constraints notes) and
  are timed in shift mode alone.
- The top's ECO with the top's hold margin of 0.10 ns changed about 3,000
  nets, which took a full route, and left setup and slew worse than before
  it, also after a second round. It now repairs hold with a margin of 0.02 ns.

Figures
-------

Setup is at the slow corner and hold at the fast corner, on the flow's
extracted wires unless marked.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition after ECO
     - Top, first global route
     - Top routed
     - Top final
   * - Run 016 views (before), flow's own
     - 0.063 / -0.007 (sign-off)
     - 0.00 / 0.09
     - 0.00 / 0.03
     - not run
   * - ECO'd views as they were (b2)
     - 0.05 / 0.16
     - -0.28 / -0.14, overflow 1,010 tracks
     - not routed, 13,677 tracks over after repair
     - not run
   * - Input budget and density (b3, 2 ohm vias)
     - 0.03 / 0.16
     - -0.54 / -0.27, 199 tracks
     - -0.04 / 0.05
     - sign-off: -0.158 / -0.075
   * - 20 ohm extraction, top ECO in the flow (b3)
     - 0.02 / 0.17
     - -0.73 / -0.12
     - 0.00 / -0.04, 16 slews
     - -0.32 / 0.10, 48 slews (ECO margin 0.10)

Not run
-------

No whole sign-off run was made on these layouts. The clock trunks and the
skew across the hierarchy were not measured on them.
