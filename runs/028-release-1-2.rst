Release 1.2 build
=================

``make signoff`` was run once from a clean clone of commit ``c2658d2`` with an
empty build folder and 8 threads: both levels from synthesis to GDS with their
ECO and the choice between the routed and the ECO'd layout, the views, the
project's own checks with the trunk listing of every stage that routes, and a
whole sign-off run of each level with ``--record``. The build took 32 min 6 s.
The RTL is that of release 1.1.

What changed since run 026
--------------------------

The 96 trunk pieces of release 1.1 came from cells placed after the trunks
were routed: trim chains legalized up to 250 um from their pins, antenna
diodes shut in under held trunks, and the fallback that then routed the
trunks free. Each trimmed pin now gets a room of rows at the tree stage, a
partition's clock pin just beyond its halo and a west subtree root in a
column over its cell. A chain runs along one row of its room in stage order,
each cell mirrored so that its input faces the stage before, its pins clear
of the grid's via stacks, with four sites between cells. The pin's antenna
diode goes into another row of the room, and signal wires on every layer
within 1.5 um of a new chain cell are routed again after the chain. Every
later legalization locks the start cells and keeps new cells off the trunks'
pins. The fallbacks are gone: a held-trunk route that finds a pin shut in
stops its stage and names the pin. Once the chains are final the rooms give
up their blockages, so that fill closes their gaps.

Reserving the rooms at placement, the first attempt, moved the pinned
registers beside the partition pins, and the tree that the builder then made
came out 0.3 ns later and 0.3 ns wider once routed (skew 0.99 ns). The rooms
now open after the tree is built. Trunk nets at the top get drivers of at
least fourfold drive, which brought the register block's gated branch back
into line. Sizing the trunk drivers for each net's extent instead removed
the branch's clock slews but cost 0.47 ns of recovery at the register block,
and sizing them in the ECO routed two trunks again off their rule (91
pieces), so neither stayed.

The ECO repairs only what misses: the slew repair sees only the violating
nets, a kept port buffer on such a net may be sized, and the nets that miss
setup or a limit are not kept. With nothing to repair the stage copies the
routed layout unchanged. The constraints document states the hold repair's
margins (*Constraints and the long-life set-up*).

Verdicts
--------

::

    SIGNOFF PASS element_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so both runs left ``lock`` out.
``signoff lock`` in the working copy of the same commit gave ``LOCK PASS`` (2
of 2 locked files equal). ``runs/excerpts/028-*.txt`` hold the check lines of
both runs and the own checks. The top's only open check is its mutant score,
25 of 30 again, with the same five survivors (listed, 'tool:').

Clock trunks by stage
---------------------

``make trunks-by-stage`` lists the trunks of each stage's database (pieces off
the rule):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Route (``route.odb``)
     - 0
     - 0
   * - Finish, after the clock trim (``routed/final.odb``)
     - 0
     - 1
   * - ECO (``eco/final.odb``)
     - 0
     - 1
   * - Final
     - 0
     - 1

The one piece is a 0.60 um Metal3 step, 1.28 um from its pin, on the net out
of the first stage of the second partition's trim chain, which the trim
routes again among routed wires. The three attempts above took the top from
7 to 4 to 1. It stays listed in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 026
     - Run 028
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top sign-off
     - OPEN: mutants
     - OPEN: mutants
   * - Partition setup / hold (ns)
     - 0.032 / 0.152
     - 0.013 / 0.151
   * - Top setup / hold (ns)
     - 0.000 / 0.005
     - 0.000 / 0.082
   * - Port skew, top (ns)
     - 0.276
     - 0.208
   * - Flat timing, func slow setup / fast hold (ns)
     - 0.032 / 0.005
     - 0.001 / 0.065
   * - Skew across the hierarchy, slow / fast (ns)
     - 0.582 / 0.275
     - 0.598 / 0.278
   * - Clock-trunk pieces, partition / top
     - 0 / 96
     - 0 / 1
   * - Top ECO
     - not taken (setup -1.29)
     - taken (setup 0.00, hold 0.08, 13 clock slews)
   * - Idle ratio, whole block
     - 12.67%
     - 12.51%
   * - IR drop, partition / top
     - 0.095% / 0.157%
     - 0.096% / 0.098%
   * - Top mutants
     - 83% (25 of 30)
     - 83% (25 of 30)

Layouts
-------

Both ECOs were taken, on the flow's extracted wires. The partition's went
from setup -0.35 and hold 0.05 ns routed to 0.01 and 0.15. The top's went
from setup -0.18 ns and 23 slew misses to 0.00 ns and 13, with hold 0.08 ns.
Its first round repaired 10 nets and changed 101, and 175 more lay over new
or moved cells. The 13 misses it leaves are clock pins of the register
block's gated branch, 0.36 to 0.44 ns against the constraints' 0.35 ns,
which the flow's timer flags and sign-off's electrical check passes. A
trial build of the same scripts before the last commit gave the same
figures at every stage up to the ECO.

Not run
-------

The ECO's "nothing to repair" path was not exercised on a release database,
since both levels had misses. ``scripts/bad_rtl_cases.sh`` and
``tests/cases/run_activity_cases.sh`` were not run again, since the RTL is
that of release 1.1 (run 027).
