Integration notes
=================

This page is for the chip integrator who places ``calib_engine`` between the
channelizer and the beamformer. The ports, the register map and the outcomes
of colliding requests are in the interface document (*Avens-CAL interface*),
and the arithmetic and schedule in the specification.

Hand-off views
--------------

``make gds views`` builds the GDS, the final netlist, the SPEF and the SDC of
each level, and the partition's abstract LEF and a Liberty view for each
corner, under ``build/<level>/`` (``final.gds``, ``final.v``,
``final.spef``, ``final.sdc``, ``element_group.lef``,
``element_group_{slow,typ,fast}.lib``). The SDC of each mode is committed
under ``constraints/``. The partition's Liberty views
are written one corner per session, from an SDC without the slow library's
driving cell, because a session with several corners loaded gives the fast
view the slow clock-to-output and hides hold misses at the top.

Clocks and resets
-----------------

``clk_sample`` (150 MHz) and ``clk_fabric`` (50 MHz) are asynchronous. The
only crossing is the register bridge, whose paths carry ``set_max_delay`` of
one sample period. ``rst_sample_n`` may be asserted and released at any time;
it is synchronized inside. ``rst_fabric_n`` must be released synchronously to
``clk_fabric`` with the same 9 ns budget as the bus, because it resets the
AHB slave directly so that the first transfer after the release is served.

A sample reset must follow every scan test, because shift leaves random data
in the SRAMs and the weight initialization only runs after a sample reset.

Traffic and calibration
-----------------------

The channelizer must deliver the 256 subbands of a frame on consecutive cycles
with ``elem_in_sof`` on subband 0. Any gap or misplaced start of frame cancels
the running measured period and restarts the counters, so it costs only the
periods that it touched. The beamformer's latency from ``corr_out`` to
``cal_beam`` goes into ``SUBBAND_DELAY``, and the front end's latency from
``inj_chip`` to the element samples, in frames, into ``CHIP_DELAY``.

Software should enable an anchor lane (``ANCHOR``) on a healthy element before
it sets ``CONTROL.UPDATE``, and should disable a failed element in
``LANE_ENABLE`` rather than leave it in the mean.

Power and scan
--------------

The block has one supply pair. The partitions carry their grid on Metal5 and
TopMetal1 and the top adds TopMetal2 straps, fed at the die edges. In shift
mode ``scan_en`` and ``test_mode`` are 1, and the ten chains run at 25 MHz.
