Top from a clean build
======================

The flow was run from an empty build folder on a fresh clone of the
repository, as CI runs it: both levels from synthesis through finish, with the
partition's views written from its own final layout without the ECO of run 011.
The top closed where the runs of 012 and 015, built against the views of the
ECO'd partition in the working build, did not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Slew violations
     - Area (um2, %)
   * - place
     - 0.00 / 0
     -
     - 0
     - 6,364,602 (84)
   * - tree
     - 0.00 / 0
     - 0.10
     - 0
     - 6,374,351 (84)
   * - global route
     - 0.00 / 0
     - 0.09
     - 18
     - 6,398,105 (85)
   * - final, extracted
     - 0.00 / 0
     - 0.03
     - 10
     - 6,398,194 (85)

Detailed routing ended with no violation, no antenna and no wiring fault,
and every SRAM clock pin is 0.3 to 0.4 ns ahead of its capture flops. The
layout was taken into the working build and streamed again with the ECO'd
partition's GDS, which keeps the same abstract and pins, for the top's
sign-off run.

The difference between this run and run 015's unfenced attempt is the
partition's timing view: after the ECO its arcs changed enough that the top's
repair at global route packed the foot of the east column. We have not found
out which arcs. Until then the top is built against the views of the
partition before its ECO, which is what ``make`` does from a clean checkout.
