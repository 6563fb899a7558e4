Release 1.4 build
=================

``make signoff`` was run once from a clean clone of commit ``fcc0172``
with an empty build folder and 8 threads. It built both levels from
synthesis to GDS with their views, ran the own checks and a whole sign-off
run of each level, then proved the top's netlist with every revision cell
moved and ran the damaged spare layouts. The hand-off views of both levels
(GDS, abstract, Liberty at three corners, netlist, SPEF at three corners and
the SDC of each mode with the long-life set-up) are in ``build/views`` of
this build. The build took 81 min 56 s, with a CI run beside it for its first 22 minutes.

Release 1.4 is a new base. Revision 2 of the register map is the RTL's own,
the revision byte of ``ID`` comes from tie cells that metal selects, and both
levels carry spare cells (*Avens-CAL element self-calibration engine*,
*Spare cells* and *Revision cells*). Outline, pins, pin order, pin layers
and the memories' places are those of release 1.3.

What it took
------------

The spares went in first on a copy of release 1.3's flow. Each change below
answers a miss that a trial build showed (trials in scratch build folders,
not kept).

- **Tie nets named like their cells.** The first partition named each tie
  net after its tie cell. Sign-off's netlist reader then stopped on a signal
  and a cell of one name, and flat timing read the SPEF's nodes of those nets
  as pins of the cells. The nets are now ``<tie>_out``.
- **Root nets of the partition's tree.** With the 51 spare flops among its
  sinks, the partition's tree built to 0.30 ns had a root net that spanned
  2 mm at 0.40 ns once routed. Built to 0.25 ns the builder buffers it. Two
  gated branches of 2.1 mm from an ``sg13g2_buf_8`` stayed at 0.42 ns, so a
  trunk now gets a driver of drive 8 from a span of 600 um and 16 from
  1,500 um.
- **ECO rounds.** The ECO counted the memories' outputs as capacitance
  misses, since the platform's views give them a limit of 6.4e-14 pF, and
  each round buffered all 128 of them, which cost the read paths up to
  0.05 ns. Those pins are left out, setup counts as a miss under the ECO's
  0.03 ns margin (a partition left at 0.000 ns missed by 0.001 ns at
  sign-off), and a third round is allowed. The partition came out at
  0.030 ns.
- **A trunk routed anew by the ECO.** A repair unwired one trunk of the
  partition, and routed alone among the signal wires it stepped 1.44 um along
  Metal3 beside a leaf buffer's pin. The signal wires within 1.5 um of the
  cells of a trunk that is still off its layers are now routed again after
  it. The same rule took the top's finish stage from 6 pieces to none.
- **West trim rooms.** At the top a trim room over a west subtree root lay
  on the pinned registers' slots, and the chain had no place. The room is
  now a column at the east end of the cell's row segment, in the nearest
  rows that hold the widest chain cell beside the registers and no other
  room. A chain cell against a register there found no access to its input,
  so the column keeps a gap from the registers, and a cell takes the next
  row where it fits.
- **The east reset release.** It resets 20 injection registers at the top
  of the east column and the beam's valid register at its foot. At their
  mean place it sat 2.3 mm from the latter, which missed recovery by 0.25 ns
  behind 30 buffers. Its target is now the middle of their box.
- **Spares at the top's memories and register block.** Grid groups in the
  rows under the chip-integral memories pushed their read capture registers
  away, and one read path came out 0.11 ns short. The top keeps a band of
  30 um along each memory's pin face free of spares (the partition keeps
  none: there the band moved the grid into the lanes and four read paths
  came out short). A ring of 90 um around the register block's anchor put
  groups among its own registers, and a decode path missed by 0.8 ns. The
  top's rings are 140 um wide.
- **The top's pins.** The first full build of the new base had the top's
  pins in their release 1.3 groups but 643 of them a track or more away,
  since the pin placer chooses within a group by the netlist, and the
  drop-in comparison failed. The top's pins are now placed one by one from
  release 1.3's abstract (``flow/calib_engine/pins.tcl``, written by
  ``scripts/pin_positions.py``). On that layout the reset release into the
  row registers missed recovery by 0.22 ns: the slew repair had cut the
  reset tree's ``sg13g2_buf_4`` branches up the east column into chains of
  two dozen small buffers. The top's reset trees are now built of
  ``sg13g2_buf_8``, and recovery came out at 0.47 ns.

Verdicts
--------

From the build's log (the whole runs are in ``runs/excerpts/031-partition-signoff.txt``
and ``031-top-signoff.txt``, the own checks in ``031-own-checks.txt``)::

    SIGNOFF PASS element_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The top's one open check is the mutant score, listed in ``signoff/pending``
with a reason that starts with 'tool:'. Lock is not applicable in a clean
clone, which has no copy of the locked limits beside it, and record is not
compared in a run that writes the figures. CI (``.ci/run`` with an empty
HOME on a clean clone of ``fcc0172``, beside this build) passed in 22 min 3 s;
its top equivalence check decided the two designs equivalent in 926 s of
its 1200 s budget.

Before and after
----------------

Release 1.3's figures are those of run 030, on the ECO'd top. Run 031's come
from the build above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (release 1.3)
     - Run 031 (release 1.4)
   * - Partition setup, hold (sign-off)
     - 0.013, 0.151 ns
     - 0.030, 0.152 ns
   * - Top setup, recovery, hold (sign-off)
     - 0.000, 0.019, 0.080 ns
     - 0.000, 0.471, 0.058 ns
   * - Flat timing, internal setup and fast hold
     - 0.013, 0.062 ns
     - 0.030, 0.058 ns
   * - Sample skew across the hierarchy, slow and fast
     - 0.597, 0.278 ns
     - 0.655, 0.288 ns
   * - Idle ratio, whole block
     - 12.51% (14.01 of 112.02 mW)
     - 14.74% (16.88 of 114.50 mW)
   * - Clock trunks off the rule, partition and top
     - 0 and 1
     - 0 and 0
   * - Utilization of the free core, partition and top
     - 0.645 and 0.331 (block 0.691)
     - 0.669 and 0.330 (block 0.700)
   * - Standard-cell area, partition and top
     - 426,228 and 405,439 um2
     - 442,086 and 403,927 um2
   * - Cells at synthesis, partition and top
     - 25,063 and 11,991
     - 25,063 and 12,200
   * - Static IR drop, partition and top
     - 0.096% and 0.098%
     - 0.126% and 0.127%
   * - Clock pins over 0.35 ns in the flow's report (top)
     - 13, up to 0.44 ns
     - none
   * - Top mutants
     - 25 of 30
     - 25 of 30, the same survivors

The spares and revision 2 cost little timing. Setup at the partition gained
0.017 ns and the top's ports stay at 0.000 ns (a lockup latch that borrows).
Recovery at the top went from 0.019 to 0.471 ns, with the east release in
the middle of its registers and the reset trees built of ``sg13g2_buf_8``.
Hold at the top lost 0.022 ns at sign-off and 0.004 ns in flat timing, and
the sample clock's spread across the hierarchy grew by 0.058 ns at the slow
corner, still under its 0.7 ns. The idle ratio rose by 2.2 points: the 240
spare flops of the block (4 x 51 and 36) toggle their clock pins in idle as
every flop does, and the long trunks' larger drivers add to the clock's
share.

Spare cells
-----------

From the spare check (``make check-spares``)::

    Spare cells of element_group from build/element_group/final.odb
    Groups from build/element_group/reports/spares.rpt: 51, 867 spare instances

    region                        groups   gates   flops
    control code_generators            2      24       2
    control updater                    6      72       6
    core grid                         43     516      43

    type            control     core    total
    a21oi_1               8       43       51
    buf_2                 8       43       51
    buf_8                 8       43       51
    inv_2                16       86      102
    mux2_1                8       43       51
    nand2_1              16       86      102
    nor2_1               16       86      102
    o21ai_1               8       43       51
    sdfrbpq_1             8       43       51
    xor2_1                8       43       51

    Control units (median register position, usable spare gates within 200.0 um)
    unit               cells                    registers         x         y   gates
    updater            u_updater.*                    435   1405.20    247.59      94
    code_generators    g_code*                         48   2426.64     81.27      23

    figure                                                 measured  minimum
    usable spare gates within 200.0 um of a control unit        117       70
    usable spare gates and flops of element_group               663      663

    spare cells: PASS, element_group 663 usable spares, 117 gates near the control units

    Spare cells of calib_engine from build/calib_engine/final.odb
    Groups from build/calib_engine/reports/spares.rpt: 36, 612 spare instances

    region                        groups   gates   flops
    control control                    6      72       6
    control reference                  3      36       3
    core grid                         27     324      27

    type            control     core    total
    a21oi_1               9       27       36
    buf_2                 9       27       36
    buf_8                 9       27       36
    inv_2                18       54       72
    mux2_1                9       27       36
    nand2_1              18       54       72
    nor2_1               18       54       72
    o21ai_1               9       27       36
    sdfrbpq_1             9       27       36
    xor2_1                9       27       36

    Control units (median register position, usable spare gates within 200.0 um)
    unit               cells                    registers         x         y   gates
    register_block     u_control_registers.*          345   2693.52    198.45      72
    sequencer          u_sequencer.*                  346   2537.52     96.39      48
    reference_former   u_reference_former.*           516   1182.48    134.19      36

    figure                                                 measured  minimum
    usable spare gates within 200.0 um of a control unit        120       70
    usable spare gates and flops of calib_engine                468      468

    spare cells: PASS, calib_engine 468 usable spares, 120 gates near the control units

Revision cells
--------------

From the revision check (``make check-revision-cells``)::

    Revision cells of calib_engine from build/calib_engine/final.odb (routed)
    REVISION in rtl/control_registers.sv: 8'h32, read through u_control_registers.reg_rdata

    bit  value  joined  net                                              registers apart_um   wires
    0    0      u_low   u_control_registers.u_revision.g_bit[0].low      1         1.92       Metal2 2.79 um, 1 x Via1_XY, 1 x Via1_YY
    1    1      u_high  u_control_registers.u_revision.g_bit[1].high     1         1.92       Metal2 0.84 um, Metal3 10.08 um, 2 x Via1_YY, 2 x Via2_YX
    2    0      u_low   u_control_registers.u_revision.g_bit[2].low      1         1.92       Metal2 2.31 um, 1 x Via1_XY, 1 x Via1_YY
    3    0      u_low   u_control_registers.u_revision.g_bit[3].low      1         1.92       Metal2 0.84 um, Metal3 5.28 um, 1 x Via1_XY, 1 x Via1_YY, 2 x Via2_YX
    4    1      u_high  u_control_registers.u_revision.g_bit[4].high     1         1.92       Metal2 0.79 um, Metal3 6.24 um, 2 x Via1_YY, 2 x Via2_YX
    5    1      u_high  u_control_registers.u_revision.g_bit[5].high     1         1.92       Metal2 4.62 um, 2 x Via1_YY
    6    0      u_low   u_control_registers.u_revision.g_bit[6].low      1         1.92       Metal2 2.31 um, 1 x Via1_XY, 1 x Via1_YY
    7    0      u_low   u_control_registers.u_revision.g_bit[7].low      1         1.92       Metal2 11.79 um, 1 x Via1_XY, 1 x Via1_YY

    revision cells: PASS, 8'h32 from 8 pairs, each bit read by its read-data register only

Each bit's net leaves its tie cell on Via1 to Metal2 and, for bits 1, 3 and
4, on to Metal3. A change of bit 0, 2, 5, 6 or 7 therefore touches the Via1
and Metal2 masks around its pair, a change of bit 1, 3 or 4 Via2 and Metal3
as well, and none touches a base layer.

From the proof of the moved cells (``make prove-revision-flip``)::

    flip_revision: 8 bits moved in build/calib_engine/revision_flip/final.v, REVISION 8'h32 to 8'hCD in build/calib_engine/revision_flip/rtl
    equivalence: calib_engine took 2492.44 s wall and 4509656 kB
    equivalence: EQUIVALENT, calib_engine exit 0

The equivalence check decided the moved netlist equivalent to the RTL with
the complement value in 2,492 s. It ran in functional mode (``scan_en`` held
at 0) with glitches on clocks and resets not looked for, and the partitions
and memories were compared at their pins. The checker's own verdict line is
in tools/logs/equivalence_031_revision_flip.txt.

The damaged spare and revision layouts (``make check-spare-cases``) gave 25
cases met of 25: every damaged copy failed its check on the damage it
carries, and both good layouts passed.

Drop-in
-------

``make check-drop-in`` against the build of run 030 (release 1.3's
partition, and its ECO'd top)::

    drop-in: PASS, element_group 2460.48 x 510.3 um, 440 pins on Metal3 Metal5 TopMetal1, 6 macros, 0 differences from run 030 build: element_group/element_group.lef
    drop-in: PASS, calib_engine 2818.56 x 2460.78 um, 1028 pins on Metal2 Metal3 Metal4 TopMetal2, 7 macros, 0 differences from run 030 build: calib_engine/calib_engine.lef

Pictures
--------

Spares (first highlight colour) and revision cells (second) on the routed
levels, drawn from this build by ``make doc/images/element_group_spares.png
doc/images/calib_engine_spares.png``.

.. image:: ../doc/images/element_group_spares.png
   :width: 600

.. image:: ../doc/images/calib_engine_spares.png
   :width: 420

What failed or went unchecked
-----------------------------

- The top's mutant score is 83% (25 of 30) against 85%, listed with a
  'tool:' reason; the draw and its five survivors are those of release 1.2.
  The control draw passes with 16 of 20. A new check in the bench's breaks
  run (two back-to-back periods with ``CHIP_DELAY`` lowered) now catches its
  survivor 100, a beam conflict that is never seen, and the specification
  states the cancellation rule that it tests, which only the RTL's comment
  gave before. Survivors 92 (the bridge's refusal) and 107 (the broadcast mu
  register loading at every header) were worked through and change nothing
  at the ports. Survivors 97 and 105 were not analysed.
- The idle ratio is 14.74% against 15%, and the sample clock's spread
  across the hierarchy 0.655 ns against 0.7 ns.
- The partition's pins are still placed by their groups; they match release
  1.3's because the partition's netlist is unchanged, and a changed netlist
  would move them as it moved the top's.
- The top's own equivalence proof in CI is judged by CI, not by this run.
