Top first sign-off
==================

The top of run 016, streamed with the partition of run 014, went through a
whole sign-off run (``signoff run signoff/calib_engine.toml --record``). The
verdict lines are in ``excerpts/017-top-signoff-first.txt``.

.. code-block:: text

   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.1567 ns,
                      u_register_bridge.reg_wdata[2]$_DFFE_PP_/Q to u_control_registers.cfg_rows[57]$_DFFE_PP1P_/D;
                      9 of 7542 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.03876 ns,
                      u_beam_integrator.b_wdata[0]$_DFFE_PP_/Q to ...u_integral_memory.u_macro/B_DIN[0]
   FAIL  electrical   slew/func/slow_1p08V_125C: 26 pins over; worst load_slew16080/A 1.568 ns (at most 0.6)
   FAIL  antenna      12 nets break an antenna rule: net12016 on Metal3 at g_group[0].u_group/mem_wdata[10] (ratio 213.11)
   FAIL  structure    16 latches and 25 unread inputs not listed under [[allow]]
   FAIL  equiv, rtl   8 of 1758 macro inputs differ: g_group[*].u_group/scan_in[*]
   ERROR drc, lvs, power, ir: macro element_group: there is no file build/element_group/element_group.gds
   OPEN  mutants      80% of 30 caught (at least 85), listed
   SIGNOFF FAIL calib_engine (not signed off): 18 passed

Three of the failures are faults of the configuration, not of the layout:
the partition's GDS is ``final.gds``, the lockup latches and the AHB inputs
that the register map does not decode need their ``[[allow]]`` entries, and
the partitions' ``scan_in`` pins are rewired by the chains like the top's
scan ports, so they go under ``[[inserted]]``. These are fixed for the next
run.

The rest belong to the layout. The setup miss is the register block again,
between the bridge and the row shadows (the sign-off timer sees 0.16 ns more
than the flow's extraction). The hold miss is on the chip-integral memory's
write data at the fast corner, and the antenna faults sit on wires into the
partitions' window and row pins, which the flow's antenna cells beside the
partition inputs did not cover. They are listed in ``signoff/pending``.
