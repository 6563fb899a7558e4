Top ECO
=======

The ECO stage ran on the top of run 010 (second column). It changed 1,469
nets, so every signal net was routed again, and it wrote
``build/calib_engine/eco/``. It was not promoted.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Before
     - After
   * - Setup WNS / TNS, slow (ns)
     - -1.17 / -78.44
     - -1.46 / -94.11
   * - Hold WNS, fast (ns)
     - -0.02
     - 0.09
   * - Slew violations (functional / test nets free)
     - 270 / 366
     - 69 / 200
   * - Router violations, antennas
     - 0, 0
     - 0, 0

Hold and most of the slews were mended, but the full reroute lengthened the
register block's paths again. The top's setup misses come from the
placement of the register block (run 010) and were not expected to yield to
an ECO.
