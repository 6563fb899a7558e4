Release 1.3 build
=================

``make signoff`` was run once from a clean clone of commit ``d353061`` with an
empty build folder and 8 threads. It built release 1.2 as run 028 did, both
levels from synthesis to GDS with their views, own checks and sign-off, and
then the revision 2 ECO on the release's routed top, with its views, own
checks and sign-off. The build took 53 min 16 s. Release 1.3 is release 1.2
with this ECO (*Avens-CAL interface*, *Revision 2: counter clear*).

What changed since run 029
--------------------------

Run 029 rebuilt the error flag's new logic as a copy of 28 gates of the
patched synthesis, behind a net of the release that arrives at 8.4 ns, and
legalization spread those gates over 600 um. Setup into ``access_error``
missed by 0.244 ns, and the repairs took the added cells to 137.

The patch generator now times the release top's nets first. It reuses a net
of the layout only where the net's arrival, with 0.35 ns for each gate that
the patch puts behind it, stays within 9.0 ns, where the net's own paths keep
0.3 ns of slack for the new load, and where its driver lies within 700 um of
the registers that it is to feed. Where a changed register input only loses
ones (or only gains them), the generator looks for the difference as a
product or a sum of nets that the layout already has. The error flag's clear
became the product of six existing nets, among them the check stage's valid
flag, in two AND gates, and one NOR2B after the old logic. Each counter's
clear is drawn once and shared by its 16 bits, two as products of layout
nets and the third copied from the patched synthesis, and the clock gate's
enable takes the OR of the three clears. The patch has 61 cells, and the
repairs added 9. The match is found by simulation.
The first product also matched the unmapped word 0x0F, which sign-off's
equiv, rtl and gatesim checks caught on a trial layout (trials in the build
folder of run 028, not kept). The stimuli now add
every witness of a difference with one or two of its inputs flipped, and the
product found then was proved.

The layout script seeds each new cell where its wires are shortest, and an
inverter or buffer on a layout net beside that net's driver. It keeps in
place every release net under 0.15 ns of slack or over 75% of the slew
limit. The release met the reset release into the row registers by 1.5 ps at
sign-off (run 028), and on the trial layouts rerouted neighbours took 0.04 to
0.06 ns of it by coupling. The nets beside the paths under 0.05 ns therefore
keep their wires too, and the free tracks next to those paths are blocked
while the patch is routed. Cells of the release on a recovery or setup path
that still falls under 0.025 ns are sized up in place, only over fill, and
their nets are routed again.

ECO figures
-----------

From the ECO's log::

    eco: 2 cells of the release on missed paths sized up in place: _10005_ sg13g2_nor2_1 sg13g2_nor2_2, rebuffer6871 sg13g2_buf_4 sg13g2_buf_8
    eco: 1 cells of the release on missed paths sized up in place: rebuffer6877 sg13g2_buf_2 sg13g2_buf_4
    eco: cells_added 70
    eco: cells_removed 0
    eco: cells_resized 3
    eco: nets_rerouted 272
    eco: nets_unwired_touched 140
    eco: nets_unwired_near_new_cells 163
    eco: routing_rounds 3

.. list-table::
   :header-rows: 1

   * - Item
     - Run 029
     - Run 030
   * - Cells added (goal at most 116)
     - 137
     - 70, goal met
   * - Cells removed
     - 1 (``_10035_``)
     - 0
   * - Cells of the release sized up in place
     - 0
     - 3, on the reset release into the row registers
   * - Nets rerouted, sign-off's count (goal at most 444)
     - 447
     - 278 (272 by the ECO's count), goal met
   * - frozen: pins, outline, clock tree, placement
     - pass
     - pass, 0 changes of each
   * - Setup, func slow (ns)
     - -0.244
     - 0.000, a lockup latch that borrows, as in release 1.2
   * - Recovery, func slow (ns), release 1.2 at 0.0015
     - -0.036
     - 0.019
   * - Hold, fast (ns)
     - 0.081
     - 0.080
   * - Slews over 0.6 ns
     - 4
     - 0
   * - equiv (ECO'd netlist against the patched synthesis), rtl
     - pass, pass
     - pass, pass

Verdicts
--------

::

    SIGNOFF PASS element_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults

The lines are those of the partition, the release 1.2 top and the ECO'd top,
the last judged by ``signoff/calib_engine_revision2.toml`` under the top's
name, so that the top's pending rows apply. The clone has no locked limits
beside it, so every run left ``lock`` out. Release 1.2 came out as in run
028: the top's final DEF is the same file, and every figure of both levels
equals its row in ``runs/signoff.csv``.

The ECO's sign-off reaches the verdict of release 1.2's top. Its only open
check is the mutant score, 25 of 30 with the same five survivors, under the
top's listed 'tool:' row. ``runs/excerpts/030-*.txt`` hold the check lines of
the three runs and of the own checks.

Own checks of the ECO'd top
---------------------------

The trunk listing, skew, flat timing, scan shift, the four-state check of the
patched RTL and the idle ratio ran on the ECO'd top. All pass but the trunk
listing, which finds the release's one piece and no other (listed). Flat
timing gives the internal paths 0.013 ns at the slow corner (0.001 in release
1.2) and 0.062 ns of hold at the fast one (0.065), skew is 0.597 and 0.278 ns,
all 10 chains shift, and the idle ratio is 12.51% as in release 1.2, now read
with the ECO's own parasitics.

The picture shows the ECO's area, the south end of the east column, with the
patch's cells and repairs highlighted
(``doc/images/calib_engine_revision2_area.png``, ``make
doc/images/calib_engine_revision2_area.png``).

.. image:: ../doc/images/calib_engine_revision2_area.png
   :width: 480

Weaknesses
----------

The generator matches a product or a sum of layout nets by simulated values
only, so a wrong match is found by the equivalence proofs after the layout,
as the first one was. The limits of the net reuse (9.0 ns, 0.35 ns a gate,
0.3 ns of slack, 700 um) and the ECO's margins (0.05 ns for the tightest
paths, 0.025 ns for sizing) were set on these trials for this patch. The
sizing can only grow a cell over fill beside it, and most cells on the
reset release had none, so three of about 60 were sized.

Not done
--------

The hand-off views of the ECO'd top were written and copied (``make
revision2-views``) but not read into a chip-level run. Equivalence of the
ECO'd top in CI's own checker was not run; the sign-off command's equiv and
rtl checks prove it. The track blocking leaves one reported violation
between a wire and the router's own blockages in the first round, which is
gone once the blockages are removed. The final layout has none.
