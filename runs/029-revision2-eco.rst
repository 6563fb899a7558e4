Revision 2 ECO, first build
===========================

Revision 2 clears a statistics counter on a write and reads 0x43414C32 from
``ID`` (*Avens-CAL interface*, *Revision 2: counter clear*). It was built as an
ECO on the routed top of release 1.2 (run 028), in the same build folder,
with ``make own-checks-revision2 signoff-revision2`` on commit ``0747952``.
The release's stages were not run again. It is not a release: its sign-off
fails.

What the ECO did
----------------

Synthesis of the patched RTL with the release's settings, and a proof
against the release synthesis, gave 52 changed register inputs, all in
``u_control_registers``: the 48 counter bits, ``reg_rdata[0]`` and ``[1]``,
``access_error`` and the enable of the counters' clock gate. 51 of them are
mended with one gate on the old logic, and the clock-gate enable's cone is
copied. A first version that copied every changed cone added 190 cells and
left setup at -0.42 ns, since the read-mux copies ran the length of the east
column. Every start cell is locked while the new cells are legalized, every
untouched net and the trunks are held, and only the touched nets and the
nets beside new cells are routed. Antenna jumpers on untouched nets, which
had rerouted 775 nets in an earlier trial, are no longer possible.

From the ECO's log::

    eco: cells_added 137
    eco: cells_removed 1
    eco: nets_rerouted 435
    eco: nets_unwired_touched 232
    eco: nets_unwired_near_new_cells 239
    eco: routing_rounds 3

Sign-off
--------

::

    SIGNOFF FAIL calib_engine (not signed off): 26 passed; failed: slack, electrical, goals, record; open: mutants; not applicable: lock, rebuilt, faults

The configuration is judged under the top's own name, so that the top's
pending rows apply. ``runs/excerpts/029-revision2-signoff.txt`` holds its
check lines.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 top (run 028)
     - Revision 2 (run 029)
   * - frozen: pins, outline, clock tree, placement
     - -
     - pass, 0 cells moved, 0 resized; ``_10035_`` removed (listed)
   * - Cells added / removed (goal at most 116 added)
     - -
     - 137 / 1, goal missed
   * - Nets rerouted (goal at most 444)
     - -
     - 447 at sign-off (435 by the ECO's count), goal missed
   * - equiv (ECO'd netlist against the patched synthesis), rtl
     - pass, pass
     - pass, pass
   * - Setup, func slow (ns)
     - 0.000
     - -0.244, ``reg_addr[2]`` to ``access_error``
   * - Recovery, func slow (ns)
     - met
     - -0.036, ``release_units_q[0]`` to ``cfg_rows[64]``
   * - Hold, fast (ns)
     - 0.082
     - 0.081
   * - Slews over 0.6 ns
     - 0
     - 4, at ``rebuffer7293`` and ``rebuffer7295``
   * - Skew, slow / fast (ns)
     - 0.598 / 0.278
     - 0.599 / 0.278
   * - Clock-trunk pieces off the rule
     - 1
     - 1, the same
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The new setup miss runs through held start cells into the patch's
``access_error`` gate, which legalization had moved up to 67 um to clear
routed wires. The goals were set from the patch's size before the run and
stay as they are.

Own checks
----------

The trunk listing, skew, flat timing, scan shift, the four-state check of the
patched RTL and the idle ratio ran on the ECO'd top; their lines are in
``runs/excerpts/029-revision2-own-checks.txt``. Flat timing fails with the
same setup miss as sign-off. Trunks (1 piece, the release's), skew, scan
shift through all 10 chains and the four-state check pass. The idle ratio
reads 12.51%, but the check fails on 330 loaded drivers without parasitics,
because it reads the release top's SPEF for the ECO'd netlist. The target
ran its checks one after another and stopped at flat timing, so scan, the
four-state check and the idle ratio were run by hand with the same commands;
it now runs every check before it fails.

Not done
--------

No picture of the ECO'd area was made. The hand-off views were written
(``make revision2-views``) but not checked against an integration. Release
1.3 waits for the setup, recovery and slew misses and both goals.
