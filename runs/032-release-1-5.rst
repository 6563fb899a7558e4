Release 1.5: revision 3 in metal
================================

Release 1.5 is release 1.4's routed top with revision 3 of the register map
done in metal alone. ``STATUS[6]`` (``CANCEL_SEEN``) is set by a cancelled
period and cleared by the write that clears ``CANCELLED_COUNT``, and ``ID``
reads 0x43414C33 (*Avens-CAL interface*, *Cancel flag*). The partition and the
release top are built exactly as in release 1.4. The ECO script
(``eco/revision3.tcl``) then works on a copy of the top's routed database.

``make signoff`` was run once from a clean clone of commit ``30fb09b``
with an empty build folder and 8 threads (run 032). It built release 1.4
with its views, own checks and sign-off runs, the proof of the moved
revision cells (EQUIVALENT in 2538 s) and the damaged spare layouts (25 of
25 caught), with the same verdicts and the same figures as run 031
(``runs/signoff.csv`` unchanged). Its revision 3 sign-off run then stopped:
no target asked for the patched RTL's synthesis, which sign-off reads. That
was fixed in ``29a7c7f``, the clone was brought to that commit while the
build ran, and the revision 3 part (ECO, views, own checks, sign-off) ran
from it. The ECO gave the same DEF and netlist byte for byte. The whole
command ended with exit 0 after 2 h 2 min. The later commits change the run
records and documents only.

How the change was mapped
-------------------------

The RTL change is a patch on a copy of the release sources. To map it onto
the routed top, we simulate the routed netlist on random vectors, with the
address registers drawn around the ``STATUS`` and ``CANCELLED_COUNT`` words
(``eco/revision3_nets.py``). That finds every net that carries the counter's
clear, the cancel event and the ``STATUS`` word decode, and every input pin of
read-data bit 6's cone where the new field can join. The ECO times each
candidate on release 1.4's extracted wires at the slow corner with the
long-life derates, and takes a load only from a net with a free fanout
slot, all its wires on Metal3 or below, and slack for 0.3 ns plus 1 ps a
micron of detour.

- **The event runs on Metal5.** Both nets that carry the cancel event (the
  sequencer's register and its buffer) have wires on Metal4 and Metal5, and a
  route of their own would change those masks. Outside a clear, bit 0 of
  ``CANCELLED_COUNT`` and its next value differ exactly in a cycle with an
  event, so a spare ``sg13g2_xor2_1`` gives the event from those two nets,
  which run on Metal3 or below.
- **A weak driver over a long wire.** The first mapping put every cell in the
  spare group nearest the read field's pin. The counter's next value, from an
  ``sg13g2_a21oi_1``, then ran 170 um to the XOR and broke the slew limit on
  three pins (0.60 ns). The state logic now goes to the group next to
  ``CANCELLED_COUNT``'s bit 0, and only the state bit's own wire, driven by
  the flop, crosses to the read field's group.
- **The flop's clock in the proof.** The first RTL patch kept the bit on the
  counters' gated clock, and the project's equivalence check of the ECO'd
  top ended undecided at its 1200 s budget, pairing the spare flop on its free
  leaf clock with a register on the gated one. The patched RTL now runs the
  bit on the free clock, which is what was built, and the check decides in
  under a minute. The behaviour is the same, since the counters' gate is open
  in every cycle with an event or a clear.

Spare map
---------

From ``reports/eco_changes.rpt`` of the ECO:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_control_05_sdfrbpq_1_0``
     - ``CANCEL_SEEN``, reset from leaf ``_01037__inverted_tree_1_27_out`` of
       ``CANCELLED_COUNT``'s reset tree, clock and scan enable as placed
   * - ``spare_control_05_xor2_1_0``
     - the counted event, bit 0 of ``CANCELLED_COUNT`` against its next value
   * - ``spare_control_05_o21ai_1_0``
     - next state, low: (state or event) and not clear
   * - ``spare_control_05_inv_2_0``
     - next state
   * - ``spare_control_04_inv_2_0``
     - the read term that the field joins, inverted
   * - ``spare_control_04_a21oi_1_0``
     - the read term with ``STATUS`` word and ``CANCEL_SEEN`` taken out of
       its complement, into ``_14088_/A`` (1.508 ns of slack before, the
       most of the seven pins that take the field)

The flop joins top chain 4 between ``u_control_registers.cancelled_count[8]``
and ``beam_valid_q``, 94.6 um of detour, and revision bit 0 moves to its
tie-high cell. The spare check lists the six as used and holds the rest to
462 usable spares (468 less 6), with 115 gates near the control units.

Nets against sign-off's count
-----------------------------

The ECO logs every net whose pins changed with its loads before and after
(``reports/eco_changes.rpt``). The goal was set from the plan's list before
the layout ran: 23 at most, with four tie nets for each of the two groups.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Loads before and after
   * - New nets of the patch
     - 6
     - the state bit 3, the others 1
   * - Tie nets that used spares left
     - 6 (two of group 04's four, all four of group 05's)
     - fewer loads each
   * - Revision bit 0, both cells' nets
     - 2
     - tie-low 1 to 0, tie-high 0 to 1
   * - Scan link that the flop splits (``cancelled_count[8]``)
     - 1
     - 4 and 4
   * - Nets that gain or trade a load
     - 6: clear ``_02996_``, counter bit 0 and its next value ``_06046_``,
       word decode ``net8155``, the reset leaf, the read term ``_04905_``
     - 6 to 7, 6 to 7 and 1 to 2, 3 to 4, 7 to 8, 1 to 1
   * - Total
     - 21
     - every net at 8 loads or fewer

Sign-off counts 21 nets rerouted, the same nets: the ECO found 21 whose wires
changed and none other, and none with a change from Via3 up.

The frozen check
----------------

From the revision 3 sign-off run, its check line and, condensed, the items
and figures of its report (``runs/excerpts/032-revision3-signoff.txt``)::

    PASS  frozen       13 of 13 items passed
    base_layers 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0
    layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    nets_rerouted 21 (at most 23)

Masks that change
-----------------

The GDS files of release 1.4's top and release 1.5's top, compared layer by
layer (``make compare-gds-revision3``, ``scripts/gds_layers.py``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes differing
     - XOR area (um2)
   * - Metal1.drawing (8/0)
     - 67
     - 5.64
   * - Via1.drawing (19/0)
     - 45
     - 1.35
   * - Metal2.drawing (10/0)
     - 347
     - 149.82
   * - Via2.drawing (29/0)
     - 106
     - 3.83
   * - Metal3.drawing (30/0)
     - 197
     - 144.24

The other 35 layers have no differing shape, the front-end layers, Via3 and
everything above it included. These five masks are the order list for a
chip team; sign-off's frozen check is what judges the change.

Verdicts
--------

From the build's log (``runs/excerpts/032-release-signoff.txt``,
``032-revision3-signoff.txt``, ``032-own-checks.txt`` and ``032-eco.txt``)::

    SIGNOFF PASS element_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN calib_engine (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults

The third line is the revision 3 top. Its one open check is the mutant score,
on the row of ``signoff/pending`` that the release top has, and no row was
added. Its equiv check proves the ECO'd netlist against the patched RTL's
synthesis and its rtl check against the patched RTL; both pass. The
project's own proof, the one that CI runs, decided the ECO'd top against the
patched RTL in 60 s (below). Setup 0.000 ns (a port into a borrowing lockup
latch), hold 0.058 ns, recovery 0.471 ns, IR drop 0.127%, port skew 0.279 ns
and 196.1 mW on the workload, as release 1.4.

New paths
---------

Setup at the slow corner and hold over both corners, on the flow's
extraction of the routed layout (``reports/eco_paths.rpt``), against run
031's figures for the nets that took a load:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, run 031
     - Setup, run 032
     - Hold, run 031
     - Hold, run 032
   * - Clear ``_02996_`` (driver)
     - 0.792
     - 0.618
     - 1.457
     - 1.495
   * - Counter's next value ``_06046_`` (driver)
     - 1.333
     - 0.618
     - 0.727
     - 1.002
   * - Counter bit 0 (driver)
     - 2.629
     - 2.480
     - 0.616
     - 0.716
   * - ``STATUS`` word decode ``net8155`` (driver)
     - 0.960
     - 0.712
     - 1.823
     - 2.059
   * - Read term ``_04905_`` into ``_14088_/A``
     - 1.508
     - 0.851
     - 1.053
     - 1.279
   * - Reset leaf (driver)
     - 3.314
     - 3.215
     - 2.271
     - 2.350
   * - Scan link ``cancelled_count[8]`` (driver)
     - 3.929
     - 3.908
     - 0.382
     - 0.395
   * - ``CANCEL_SEEN`` data input
     - -
     - 0.618
     - -
     - 0.871
   * - ``CANCEL_SEEN`` scan input
     - -
     - 5.617
     - -
     - 0.395
   * - Next chain flop's scan input (``beam_valid_q``)
     - -
     - 5.479
     - -
     - 0.700

Every path of the change keeps 0.6 ns of setup or more. The top's worst
figures are those of release 1.4: setup 0.000 ns at a port into a borrowing
lockup latch, 0.030 ns on internal paths (flat timing), hold 0.058 ns at the
fast corner, and recovery 0.471 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 031 (release 1.4)
     - Run 032 (release 1.5)
   * - Scan shift through every chain
     - 10 chains pass
     - 10 chains pass, chain 4 one flop longer, the new flop's reset pin
       high through all 2,770 cycles
   * - Four-state run, no unknown control output after reset
     - pass
     - pass on the patched RTL
   * - Flat timing, internal setup slow, hold fast
     - 0.030, 0.058 ns
     - 0.030, 0.058 ns
   * - Sample skew across the hierarchy, slow and fast
     - 0.655, 0.288 ns
     - 0.655, 0.288 ns
   * - Idle ratio, whole block
     - 14.74% (16.876 of 114.503 mW)
     - 14.74% (16.876 of 114.503 mW)
   * - Clock trunks off the rule
     - 0
     - 0, at the start and after the ECO
   * - Revision check
     - 8'h32
     - 8'h33, each bit read by its read-data register only
   * - Spare check
     - 468 usable
     - 6 used, 462 usable
   * - Drop-in against the start's abstract and macros
     - PASS
     - PASS, 0 differences
   * - Bench of the patched copy (``make test-revision3``)
     - -
     - 10 runs pass
   * - Bad revision 3 RTL (``make check-revision3-cases``)
     - -
     - 16 of 16: the bench passes on the patched copy, fails on release
       1.4's RTL, and fails its listed runs on each of five faults (event
       ignored, clear losing the race, no sample reset, a fabric reset that
       clears the bit, wrong ID); run on the working build of the final RTL
       patch, outside ``make signoff``

The scan watch fails, as it must, on the new flop's scan input and on the
output of the region's release flop ``release_units_q[0]``, which toggles in
shift (``make check-scan-watch-cases``): a reset from that flop, which the
plan first named, would have cleared the new bit while the chains shift,
and neither the equivalence proof nor the four-state run would have shown it.

CI
--

CI (``.ci/run`` with an empty HOME on a clean clone of ``ca2fb69``, beside
the release build) passed in 24 min 17 s, both streams exit 0. Times are
from the start of the run, read from the build folder's files.

.. list-table::
   :header-rows: 1

   * - Stream
     - Part
     - Ends at
   * - Layout
     - Flow of both levels through routing, ECO and finish
     - 6 min 24 s
   * - Layout
     - Floorplan check, early sign-off of both levels, router gates
     - 7 min 4 s
   * - Layout
     - Revision 3 ECO on the top that CI routed (7 s), its router gate
     - 7 min 11 s
   * - Layout
     - Partition proof (24 s), then the top's proof: the revision 3 top
       against the patched RTL, EQUIVALENT in 60 s of its 1200 s budget
     - 9 min 0 s
   * - Layout
     - Bench of the patched copy, 10 runs (``make test-revision3``)
     - 19 min 44 s
   * - Function
     - Model, set-up check, RTL checks, bench, then the sign-off command's
       bench, coverage and mutants of the partition
     - 15 min 22 s
   * - Function
     - The same for the top
     - 24 min 17 s

CI of ``242db41``, with the revision 3 bench still in the function stream,
took 29 min 2 s; that bench moved to the layout stream, which had ended
first.

Not checked or open
-------------------

- The top stays SIGNOFF OPEN on its mutant score, 83% (25 of 30), with the
  same five survivors on the patched RTL and the same four in the control
  draw. Tried again with the sign-off command's version 1.6d: the four
  proofs still stop at its CPU limit, so the row stays with its 'tool:'
  reason.
- The spare map holds for this netlist only: another release top would need
  the net search and the choice made again, which the scripts do, but the
  figures above would change.
- The figures of the new paths are the flow's timer on the flow's
  extraction. Sign-off times the whole top on its own extraction and does
  not report these paths one by one; its worst figures are those above.
- The scan check and the spare check gained inputs for this change (a
  watched pin, and the list of used spares). Without them they run as in
  release 1.4.
