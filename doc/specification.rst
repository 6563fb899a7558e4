Avens-CAL element self-calibration engine
=========================================

Avens-CAL sits between the channelizer and the digital beamformer of a
16-element satcom receive tile. It multiplies every subband sample of every
element by a per-element, per-subband complex weight, and it keeps those
weights equalized while the tile runs. Each element's front end injects a weak
tone keyed by the element's own length-32 Walsh row. The beamformer returns a
calibration beam, the sum over elements. We integrate that beam per chip and
subband, despread it with every element's code to get each element's
response, and move each element's weights toward the array-mean response.

The block is built on IHP SG13G2 and runs at 150 MHz at the slow corner
(1.08 V, 125 °C) with an 8% aging derate on top of 5% OCV. Ports and registers
are defined in the interface document (*Avens-CAL interface*). This document
gives the arithmetic, the calibration schedule, resets, the floorplan, the
clocking and the budgets.

Hierarchy
---------

The top level ``calib_engine`` holds the port registers, four instances of the
hardened partition ``element_group`` and the top units. ``LANES`` is the
sizing parameter (4, range 2 to 4). Partition ``p`` serves the elements
``LANES*p`` to ``LANES*p + LANES - 1``.

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``calib_engine``
     - top
     - Port registers, four ``element_group`` instances, top units
   * - ``beam_integrator``
     - top
     - Beam read-modify-write into the chip-integral pair, broadcast readout
   * - ``reference_former``
     - top
     - Code-sum despreading into the reference memory, reference readout in
       the sweep
   * - ``sequencer``
     - top
     - Subband, frame, chip and period counters, loop delays, guard, sweep
       scheduling
   * - ``ahb_slave``
     - top, fabric clock
     - AHB-Lite protocol, wait states and error responses
   * - ``register_bridge``
     - top, both clocks
     - Four-phase crossing of one access at a time
   * - ``control_registers``
     - top, sample clock
     - Register map, status, memory window to the partitions
   * - ``revision_id``
     - top
     - Revision field of ``ID``, from tie cells that metal selects
   * - ``element_group``
     - partition, four copies
     - ``LANES`` lanes, code generators, one LMS updater, partition registers
   * - ``lane_corrector``
     - partition
     - Complex multiply 12+12 by 16+16, round, saturate
   * - ``lane_despreader``
     - partition
     - Signed accumulation of chip integrals into the lane's estimate
   * - ``code_generator``
     - partition
     - Walsh chip sign for injection and for despreading
   * - ``lms_updater``
     - partition
     - Complex weight update, one every two cycles
   * - ``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_256x32``,
       ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both
     - Wrappers around kit macros and cells

Number formats
--------------

Every complex word is stored with the real part in the upper half. All values
are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Element sample ``x``
     - 12+12 bits, integer
     - ``{I, Q}`` in 24 bits
   * - Weight ``w``
     - 16+16 bits, 14 fraction bits
     - unity is ``0x4000_0000`` (1.0 + 0j)
   * - Corrected sample ``y``
     - 14+14 bits, integer
     - ``{I, Q}`` in 28 bits
   * - Beam sample ``b``
     - 16+16 bits, integer
     - ``cal_beam_data = {I, Q}``
   * - Chip integral ``g``
     - 16+16 bits, saturating
     - chip-integral memories
   * - Estimate ``e_k`` and reference ``r``
     - 16+16 bits, wrap-around
     - correlation and reference memories

Two rounding rules are used. ``rnd(v, k)`` is round half up,
``floor((v + 2^(k-1)) / 2^k)`` for ``k >= 1`` and ``v`` for ``k = 0``.
``rne(v, k)`` rounds to nearest with ties to even. ``sat_n`` clamps to the
range of an ``n``-bit signed number and ``wrap_n`` keeps the low ``n`` bits as
a signed number. ``>>>`` is an arithmetic shift, which rounds toward minus
infinity.

Corrector
---------

Each lane reads its weight for the sample's subband and computes, for every
valid sample:

.. code-block:: text

   yi = sat14(rnd(xi*wr - xq*wi, 13))
   yq = sat14(rnd(xi*wi + xq*wr, 13))

At unity weight the output is twice the input, so the 14-bit output keeps one
bit of gain headroom and one fraction bit.

The corrected frame leaves on the east side exactly 8 cycles after it entered
on the west side, on every lane. Corrected-output valid stays low until all
four partitions have finished their weight initialization. Each sample uses the
weight stored before the clock edge that ends its port-A read, also when port B
writes that weight in the same cycle (see *Memories*).

.. list-table:: Corrector pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 1
     - Input register
     - Top, west column
   * - 2
     - Partition input register. The weight address is formed from the
       valid and start of frame of cycle 1 and presented to port A at this
       edge.
     - Partition west edge
   * - 3
     - Lane register, weight captured at DOUT
     - At the lane's weight memory
   * - 4
     - Complex multiply, products summed in one stage
     - Lane
   * - 5
     - Round and saturate
     - Lane
   * - 6
     - Lane output register
     - Lane
   * - 7
     - Partition output register
     - Partition east edge
   * - 8
     - Output register
     - Top, east column

Subband positions
-----------------

A frame starts at a sample whose ``elem_in_valid`` and ``elem_in_sof`` are
both 1. The subband index counts valid samples from 0 at that sample. The
weight address is the subband index. Traffic is *in place* while every cycle
carries a valid sample and ``elem_in_sof`` is 1 exactly at subband 0, once
every 256 cycles. Until the first start of frame after a sample reset, valid
samples count subbands up from 0, as if a frame had started at the first of
them.

Calibration schedule
--------------------

Calibration runs in code periods of 32 chips. A chip lasts ``N`` frames
(register ``CHIP_FRAMES``, at least 2). The injection chip of element ``k`` in
chip ``c`` is

.. code-block:: text

   inj_chip[k] = parity(ROW_k & c)        (0 means +1, 1 means -1)

where ``ROW_k`` is the element's Walsh row (1 to 31, default ``k + 1``). Row 0,
and a row already held by another element, are refused. We write
``s_k(c) = 1 - 2*inj_chip[k]`` for the sign.

Periods, measured and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A period starts at any valid start of frame that comes while
``CONTROL.INJECT`` is 1 and no period is running, in place or not. The frame
that starts it is frame 0 of chip 0.
Chip ``c`` covers the period's frames ``c*N`` to ``c*N + N - 1`` at the element
input. After frame ``32*N - 1`` the next start of frame starts the next period
without a gap.

Every period is either *measured* or *update*. A new period is an update period
if a sweep is owed, and a measured period otherwise. A sweep becomes owed when
a measured period's 32 chips have entered without a break while
``CONTROL.UPDATE`` is 1. It stops being owed when that period is cancelled, or
when its sweep finishes. A start of frame that cancels the measured period
whose sweep is owed starts a measured period. So measured and update periods
alternate in steady traffic, and the weights are constant through every
measured period.

Register copies
~~~~~~~~~~~~~~~

The calibration registers (rows, ``CHIP_FRAMES``, ``GUARD``, ``SUBBAND_DELAY``,
``CHIP_DELAY``, ``SHIFTS``, ``MU``, ``LANE_ENABLE`` and ``ANCHOR``) are written
to shadows. Every period start copies the shadows into a working set, and that
set follows the period through injection, integration, broadcast and sweep. A
write never changes a period that has already started. ``CONTROL`` takes
effect at once.

Beam alignment
~~~~~~~~~~~~~~

``SUBBAND_DELAY`` (SD) is the beamformer's latency in cycles. If the
beamformer takes the corrected sample of frame ``f`` and subband ``s`` from
``corr_out`` at clock edge ``t``, the block takes the matching beam sample
from ``cal_beam_data`` at edge ``t + SD``. For an element sample taken at edge
``n`` that is edge ``n + 8 + SD``, so ``SD = 0`` stands for a beamformer that
returns the beam in the same cycle. ``CHIP_DELAY`` (CD, 1 to 15) is the front end's latency in frames:
the beam of period frame ``f`` carries the injection chip of frame ``f - CD``.
``inj_chip`` changes at most 8 cycles after the start of frame of the chip's
first frame has been taken into the input register, and is stable for the rest
of the chip. A front end that takes ``inj_chip`` once per frame, at least 16
cycles into the frame, and applies it ``CD`` frames later, matches this
alignment.

Chip integration
~~~~~~~~~~~~~~~~

Chip ``c`` of a measured period integrates the beam of the period frames
``c*N + CD + j`` for ``j = GUARD`` to ``N - 1``. ``GUARD`` drops the first
frames of every chip while the front end settles, and ``GUARD >= N`` is
refused. For every subband ``s``, with ``INT_SHIFT`` from ``SHIFTS``:

.. code-block:: text

   first integrated frame:  g(s) = b(s) >>> INT_SHIFT
   later frames:            g(s) = sat16(g(s) + (b(s) >>> INT_SHIFT))

for I and Q alike. The two chip-integral memories alternate, so one integrates
chip ``c`` while the other is read out for chip ``c - 1``.

Broadcast and despreading
~~~~~~~~~~~~~~~~~~~~~~~~~

A finished chip is broadcast to the four partitions, one subband every other
cycle, 512 cycles a chip, in subband order. Each lane ``k`` takes, with
``PRE_SHIFT`` from ``SHIFTS`` and ``a = g(s) >>> PRE_SHIFT``:

.. code-block:: text

   chip 0:     e_k(s) = wrap16(s_k(0) * a)
   chip c>0:   e_k(s) = wrap16(e_k(s) + s_k(c) * a)

for I and Q alike. The estimate wraps instead of saturating, because partial
sums over a code period can reach 16 times the final value before the other
codes cancel. ``PRE_SHIFT`` must be chosen so that every final estimate fits
in 16+16 bits. The first chip writes without reading, so the memories need no
clear pass. Despreading runs in every lane, enabled or not.

Every broadcast input of a partition (``bcast_data``, ``bcast_valid``,
``bcast_mode``, ``bcast_first``, ``bcast_subband``, ``bcast_chip``,
``bcast_preshift``, ``bcast_mu`` and ``bcast_hold``) is taken by a register
at the partition's pins, the broadcast input register, and the reference
former has a matching register at its inputs. The path from the top's
broadcast registers at the foot of the east column to each partition, about
2 mm, is then register to register, and no memory enable in a partition
depends on that wire. The fields that matter only with a word (all but
``bcast_valid`` and ``bcast_chip``) are clocked only in cycles with
``bcast_valid`` at the pin, through a clock gate beside the pins, so that they
take no clock in idle. Two clock-gate enables in a partition come from pins
without a register: that gate's, from ``bcast_valid``, and the code rows'
gate, from ``code_period_start`` (with the registered ``code_sign_load``). The
word fields' gate is placed in line with its pin. A gate takes its enable
ahead of the flops that it clocks, so both pins are covered by the
partition's input budgets (see *Budgets*) and by the top's timing through the
partition's views.

A word is *on the bus* in the cycle in which it is in the broadcast input
registers, one cycle after it was at the partition pins. Cycle numbers from
here on count clock cycles in that sense, and the reference former sees each
word in the same cycle as the partitions. A memory access in cycle ``c`` has
its enable high during ``c`` and takes place at the clock edge that ends
``c``. The first word of a chip is on the bus 11 cycles after the chip's last
beam sample was in the beam register (at the pins 10 cycles after), and the
words follow exactly two cycles apart, so the last one comes 521 cycles after
that sample. At ``CHIP_FRAMES = 2`` the chips therefore follow each other on
the bus without a gap.

The sequencer makes up for the input register by reading a finished chip's
integrals one cycle sooner, five cycles after the chip's done pulse, so that
every word reaches the partitions' logic in the same cycle, relative to the
beam, as it would on a bus without the register. We chose that over letting
the partitions see the bus one cycle later, because the despreading and the
sweep then keep every cycle stated for them, at the partitions and at the
element ports. The chip-integral memory has the slack for this. Subband
``s`` of a chip is read 257 + ``s`` cycles after its own last integration
write, and at ``CHIP_FRAMES = 2`` and ``GUARD = 0`` it is read 511 - ``s``
cycles before the chip two places on first writes the same word, so the
earlier read only widens the second bound.

The header of a chip (``bcast_chip``, ``bcast_preshift`` and, in integral
mode, ``bcast_first``) changes in a cycle without a word, at least one cycle
before the chip's first word, and holds until its last word. When the bus is
free it leads the first word by seven cycles. At ``CHIP_FRAMES = 2`` the lead
is one cycle, because the header of chip ``c + 1`` changes in the cycle after
the last word of chip ``c``. Each partition forms its lanes' chip signs
(``code_sign``) from the registered ``bcast_chip`` one cycle later, so at the
one-cycle lead the signs are ready exactly in the cycle of the first word.
The partition takes them with each word (``bcast_sign_q``), and so does the
reference former (``sign_q``). The input register delays the header and the
words alike, so the lead on the bus is the same as at the pins.

``code_sign_load`` comes with chip 0's header and loads the despreading copy
of the rows from the injection copy. It is registered at the pins like the
header, so the copy changes at the same place relative to the registered chip
index as at the pins, and the enable of the rows' clock gate starts from a
local flop. Its cycle does not matter to the arithmetic, because every row's
sign in chip 0 is +1 and the header of chip 1 comes more than 500 cycles
later. ``code_period_start`` and ``code_chip`` belong to the injection side
and are not registered, because their timing sets that of ``inj_chip`` (see
*Beam alignment*).

For a word on the bus in cycle ``b``, each correlation memory reads the two
estimates of the subband in cycle ``b`` and writes the two sums in cycle
``b + 3``. Reads and writes thus fall in alternate cycles and never meet.
Posted estimate reads take the cycles with neither, so at ``CHIP_FRAMES = 2``
no cycle is free for them while chips are broadcast.

Reference
~~~~~~~~~

The top despreads the same broadcast into the array-mean response. Let ``L``
be the set of enabled lanes (``LANE_ENABLE``), ``n = |L|``, ``S(c)`` the sum of
``s_k(c)`` over ``L``, and ``R(n) = round(65536 / n)``. Each chip's term is
divided before it is accumulated, so the 16-bit accumulator never holds the
sum of 16 estimates:

.. code-block:: text

   t(s)        = rne(S(c) * a * R(n), 16)
   chip 0:     r(s) = wrap16(t(s))
   chip c>0:   r(s) = wrap16(r(s) + t(s))

.. list-table:: R(n)
   :header-rows: 1

   * - n
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - R(n)
     - 65536
     - 32768
     - 21845
     - 16384
     - 13107
     - 10923
     - 9362
     - 8192
   * - n
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - R(n)
     - 7282
     - 6554
     - 5958
     - 5461
     - 5041
     - 4681
     - 4369
     - 4096

Ties to even keep the rounding of the mean unbiased. With all 16 lanes enabled
``R = 4096`` and ``t = rne(S*a, 4)``.

The reference memory is single-port as well. For an integral word on the bus
in cycle ``b`` it reads ``r(s)`` in cycle ``b + 4`` and writes the new sum in
cycle ``b + 7``, so its reads and writes also fall in alternate cycles. Chip 0
writes without reading. Posted reference reads take the cycles with neither.
The reference former delays the period's lane enables by three cycles, to
match the three registers that the chip signs pass (the partition's broadcast
input register and code generator, and the former's own sign register), so
``S`` and ``n`` change together when a period's chip 0 begins.

LMS sweep
~~~~~~~~~

The sweep starts when chip 31 of a measured period has been despread, and it
runs in the update period that follows, when nothing is despread. For lane
``k`` and subband ``m`` it takes ``e = e_k(m)``, ``r = r(m)`` and
``w = w_k(m)`` and writes

.. code-block:: text

   d  = r - e                                   (17+17 bits)
   p  = conj(r) * d                             pr = rr*dr + ri*di, pi = rr*di - ri*dr
   q  = sat18(rnd(p, MU))                       per part
   dw = rnd(w * q, 14)                          complex product, per part
   w' = sat16(w + dw)                           per part

That is ``w' = w + 2^-(MU+14) * w * conj(r) * (r - e)`` with ``w`` in raw
units. The ``conj(r)`` term keeps the array's common gain, because the errors
``r - e`` sum to zero over the lanes. The loop gain per sweep is about
``2^-(MU+14) * |r|^2``, and we choose ``MU`` so that it is near 1/16 (for
``|r| = 4096``, ``MU = 14``). ``MU`` is taken from the period's working set at
the start of the sweep. Keep ``|r|`` in the thousands with the shifts: at
``|r|`` near 1,024 the estimate noise is too small to spread the ties of the
mean's rounding, and the common gain drifted 5.8% in 4,000 sweeps in the
reference model at 30 dB.

A lane that is disabled in ``LANE_ENABLE``, or is the anchor lane while
``ANCHOR.ENABLE`` is 1, keeps its weights. A disabled lane is also left out of
``S`` and ``n``, so one dead front end does not pull the good elements down.
The anchor lane stays in the mean, so the array's common response settles at
the anchor's response and rounding cannot walk it away.

The anchor must be enabled in operation. ``R(n)`` is not exact for ``n`` of 6,
10, 12 and 14, so exact halves of ``S*a/n`` always round the same way there,
and without the anchor the common response fell to 0.84 of its start in
10,000 sweeps at ``n = 12`` in the reference model. With the anchor, a large
initial spread converges more slowly (650 sweeps to 1% at 16 lanes, against
65 without it), because the common response also moves to the anchor's.

Sweep schedule
~~~~~~~~~~~~~~

The reference reaches the partitions on the broadcast bus, which is otherwise
idle during the sweep. We call ``T0`` the cycle in which its first word is on
the bus. ``T0`` comes 32 cycles after the last word of chip 31,
``bcast_mode`` turns to reference at the partition pins 17 cycles before
``T0``, and ``r(m)`` is on the bus in cycle ``T0 + 8m``. The 256 words take 2,048 cycles.

Each word starts four slots of two cycles, one for each lane in the order 0 to
3. The slot of a lane that the partition does not have stays empty, so the
schedule is the same at every ``LANES``. The updater forms each complex
product over the two cycles of its slot with two multipliers, the real part
first, and for the imaginary part the same operand registers are swapped. It
makes one update every two cycles with four multipliers, and its results are
those of the arithmetic above, bit for bit. Every access of lane ``k`` for
subband ``m`` is in the table below. For lane 1 and subband 2, for example,
the weight is read in cycle ``T0 + 22`` and written in cycle ``T0 + 28``.

.. list-table:: Sweep accesses for lane ``k`` and subband ``m``
   :header-rows: 1

   * - Cycle
     - Access
   * - ``T0 + 8m - 4``
     - Reference memory read of ``r(m)`` at the top
   * - ``T0 + 8m``
     - ``r(m)`` on the bus. Correlation memory read of ``e(m)`` of both lanes
       of each pair
   * - ``T0 + 8m + 1``
     - The updater copies ``r(m)`` from the partition's broadcast register
       and holds it until the end of ``T0 + 8m + 9``
   * - ``T0 + 8m + 2 + 2k``
     - The updater takes ``e_k(m)`` from the capture register at the
       correlation memory's pins and ``r(m)`` from its copy, at the end of
       the cycle
   * - ``T0 + 8m + 4 + 2k``
     - Port-B read of ``w_k(m)``
   * - ``T0 + 8m + 6 + 2k``
     - The updater takes ``w_k(m)`` from the capture register at port B's
       pins, at the end of the cycle
   * - ``T0 + 8m + 10 + 2k``
     - Port-B write of the new ``w_k(m)``, unless the lane is held
   * - ``T0 + 8m + 11 + 2k``
     - The same write, if port A read the same address in ``T0 + 8m + 10 + 2k``
       and its previous read was of another address

Port B of lane ``k``'s weight memory is therefore read once every eight
cycles, in cycle ``R = T0 + 8m + 4 + 2k``, and written six cycles after each
read. The write, and a write that waited a cycle, land in the two cycles
before the lane's next read at ``R + 8`` and never meet it. The cycles
``R + 1`` to ``R + 5``, and ``R + 7`` when the write did not wait, are free for
the register window (``R + 6`` as well in a held lane). So is every cycle
before the lane's first read at ``T0 + 4 + 2k`` and after its last write at
``T0 + 2050 + 2k``, or one cycle later if that write waited. The last write of
a sweep is that of lane ``LANES - 1`` for subband 255, in cycle
``T0 + 2050 + 2*(LANES - 1)`` or one cycle later, which is ``T0 + 2056`` or
``T0 + 2057`` at ``LANES = 4``. The sweep uses port B only, so the correctors
keep their 16 samples per cycle and their latency of 8 while it runs.

A window write of ``w_k(m)`` that reaches port B in ``R + 1`` to ``R + 5``
falls between the sweep's read and its write of that weight. The sweep then
writes the update of the old weight over it, and the window's value is lost.
For lane 1 and subband 2 that is a window write in ``T0 + 23`` to
``T0 + 27``. A window write before ``R`` is updated by the sweep like any
stored weight, and one after the sweep's write stands. A window read in
``R + 1`` reloads the port-B capture register at the end of ``R + 2``, the same
edge at which the updater takes ``w_k(m)`` from it, so the updater still gets
the word of its own read.

A posted estimate read reloads the same capture registers at the end of the
cycle after its memory read, and the updater takes the estimates of the read
in cycle ``T0 + 8m`` until the end of cycle ``T0 + 8m + 8``. Posted estimate
reads are therefore held off in the six cycles after each sweep read. From
``T0`` the correlation memories are free for them only in the cycles
``T0 + 8m + 7``, and from ``T0 + 2047`` on they stay free until the next
broadcast of integrals. The sweep reads the reference memory in one cycle of
eight, and posted reference reads take any of the other seven.

``SWEEP_BUSY`` rises in cycle ``T0 - 32``, the cycle in which the last word
of chip 31 is on the bus. The sweep ends in cycle ``T0 + 2104``, 64 cycles
after the last reference word and, at ``LANES = 4``, 47 cycles after the last
write in any partition. From that cycle on ``SWEEP_BUSY`` reads 0, the sweep
is no longer owed and ``bcast_mode`` is back at integral at the partition
pins. A period's type is decided in the cycle in which its first start of
frame is in the input register. A start of frame there in cycle ``T0 + 2104``
or later starts a measured period, and one in ``T0 + 2103`` starts an update
period.

The sweep has to end within the update period that follows its measured
period. Otherwise the sweep would still be owed when the next period starts,
and that period would be another update period. Let ``U`` be the cycle in
which the update period's first sample is in the input register. With
``CHIP_DELAY`` and ``SUBBAND_DELAY`` of the measured period, chip 31's last
beam sample is in the beam register in cycle ``U + 256*CD + SD + 7``, so:

.. code-block:: text

   end of sweep = U + 256*CD + SD + 7 + 521 + 32 + 2104
                = U + 256*CD + SD + 2664
               <= U + 6759                  (CD = 15, SD = 255)

The update period lasts 32 chips of ``N`` frames of 256 cycles, which is
``8192*N`` cycles and 16,384 cycles at the smallest ``N`` of 2. Even with the
longest delays the sweep ends 9,625 cycles before the next period starts, at
41% of the shortest update period, and every frame added to ``N`` adds 8,192
cycles of margin.

Cancellation
~~~~~~~~~~~~

A *break* is any of: a cycle without ``elem_in_valid`` while a period runs, a
start of frame off its 256-cycle place, a missing start of frame at subband 0,
or ``CONTROL.INJECT`` cleared. A measured period is cancelled if a break occurs
between its start and the integration of its chip 31 at the beam side, or if
``cal_beam_valid`` is 0 for any beam sample that it integrates. A cancelled
period is counted in ``CANCELLED_COUNT`` and is never swept; its broadcast and
despreading stop. A measured period is also cancelled, when its beam would
start, if the previous period's beam has not yet taken its last sample. That
happens only when ``CHIP_DELAY`` or ``SUBBAND_DELAY`` is lowered between two
periods, and it keeps the two periods' integrals from mixing; the previous
period runs on to its end. Only a measured previous period counts here,
because an update period takes no beam. A cancellation by ``cal_beam_valid``
or by the overlap is not a break. The period runs on at the element input to
its end. The word at the partition pins in the cycle in which the
break is seen is still despread, one cycle later on the bus, and no later word
reaches the pins. Only posted reads of the cancelled period can see where the
estimates were cut, and the next chip 0 writes every word again.

A break ends the running period. The counters then restart from the next
valid start of frame, and a new period starts there if ``INJECT`` is 1. A
start of frame that is off its place is itself the start of the new period, so
a gap of any length, with injection on or off, costs only the periods that it
touched.

Once chip 31 has been integrated, the broadcast of the last chip and the sweep
run to their end whatever the traffic does. That takes 2,657 cycles from
chip 31's last beam sample: 521 to the chip's last word, 32 to ``T0`` and
2,104 to the end of the sweep. A period that starts before the sweep has ended
is an update period, because the sweep is still owed, so a sweep never meets a
broadcast of integrals.

Idle
~~~~

Idle means no valid samples, ``INJECT`` at 0 and no broadcast or sweep
running. Traffic that stops after chip 31 of a measured period has been
integrated leaves that chip's broadcast running for up to 521 cycles, followed
by the sweep if one is owed, up to 2,657 cycles in all. ``SWEEP_BUSY`` reads 1
from the chip's last word to the end of the sweep, so an idle window for a
power measurement starts after it has fallen and the broadcast has ended. The
lane datapaths, the despreaders, the updater and the integrator are each
behind a clock gate, and an SRAM is enabled only in a cycle that accesses it.
In idle only the clock trunk to the gates, the sequencer's counters and the
register interface toggle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Port use
     - Word
   * - Weights
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``LANES`` per partition
     - A: corrector read, every valid cycle. B: init, updater read and write
       (each once in eight cycles in the sweep), window access
     - ``{wr, wi}``
   * - Correlation
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``ceil(LANES/2)`` per partition
     - Read in the broadcast cycle, write three cycles later, sweep reads
       once in eight cycles, posted window reads
     - lane ``2j`` in [31:0], lane ``2j+1`` in [63:32]
   * - Chip integrals
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2, top
     - A: read, B: write
     - ``{gi, gq}``
   * - Reference
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1, top
     - Read four cycles after the broadcast cycle, write three cycles later,
       sweep reads once in eight cycles, posted window reads
     - ``{ri, rq}``

At ``LANES = 4`` the design has 27 macros. The two-port macro has no collision
handling, so a port-B write never meets a port-A read of the same address in
one cycle. Such a write is held back, and the read returns the old word. An
updater write then goes one cycle later from a retry register. A window write
stays pending and takes the next cycle that the updater leaves free, so it
never lands on an updater slot. The updater writes a weight six cycles after
reading it and reads the lane's next weight eight cycles after, so its writes,
and a write delayed by a collision, never land on a read slot.

Where port A's previous read was of the same address and nothing has written
it since, a port-B write to that address is not held: it goes ahead, port A
skips its read, because DOUT still holds the word of the previous read, and
the sample takes that word, which is the old weight. Port A repeats an
address only at address 0: after a start of frame, after a wrap from subband
255 to 0 that a start of frame follows, or after a start of frame followed
only by invalid cycles. For example, with starts of frame in ``T0 + 9``,
``T0 + 10`` and ``T0 + 11``, lane 0's sweep write of ``w_0(0)`` is due in
``T0 + 10``, where port A repeats the read of ``T0 + 9``, so it is written in
``T0 + 10``, and the samples of ``T0 + 10`` and ``T0 + 11`` use the old and the
new ``w_0(0)``. With the first start of frame in ``T0 + 10``, the write is held
in ``T0 + 10`` and written in ``T0 + 11``, and both samples use the old
``w_0(0)``. An updater write therefore waits for port A one cycle at most.

The read clock-to-output is up to 5.45 ns at the slow corner, or 6.18 ns with
the derates, so every DOUT bit is captured by a flop at its pin with no logic
in between. The DLY pins are tied to 1, every byte mask to all ones and the
BIST inputs inactive.

Once the weights are initialized, the register window reaches a weight through
port B in any cycle that the updater leaves free (see *Sweep schedule*).
Estimates and the reference are read by posted reads, each in a cycle in which
its memory has no despread or sweep access and, for the correlation memories,
no hold-off of the sweep. The partitions' replies are registered at the top as
one 32-bit word for weight accesses and one for posted estimate reads. Only
one access of each kind is open at a time, so the top registers only the word
whose acknowledge is high.

SRAM contents are undefined at power-up. Each partition writes unity weights
in 256 cycles from its own reset release, with port A idle, and then reports a
registered init-done to the top. Integrals, estimates and the reference need
no clearing, because the first write of each chip or period overwrites them,
and a cancelled period is never swept. Scan shift leaves random data in the
SRAMs, so a sample reset follows any scan test.

Memory and clock-gate activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle limit rests on two rules. An SRAM port is enabled only in a cycle in
which it is accessed, and a clock gate passes a pulse only in a cycle in which
a register behind it loads. The tables below give those cycles for every SRAM
port and every clock gate. In every other cycle the port's enable is low and
the gated clock is stopped.

Cycles are counted as in *Broadcast and despreading*. ``b`` is a cycle in
which a word is on the broadcast bus, where the partitions and the reference
former take it, and ``a`` the cycle in which the same word is at the partition
pins. Everything behind the partition pins is stated against ``b``, and the
top's readout, sweep reads and broadcast register against ``a``. ``n`` is a
cycle in which a sample is valid at a partition's input (``lane_in_valid``),
and ``T0`` the first reference word of a sweep (see *Sweep schedule*). A gate
passes a pulse in cycle ``c`` when its enable is high during ``c``, and the
clock edge that ends ``c`` then reaches its registers. For example, the
integral word of subband 5 of chip 3 was read from its chip-integral memory in
``a - 3``. In every partition the correlation memories read the two estimates
of subband 5 in ``b``, the capture registers at their pins load in ``b + 1``,
the despreaders in ``b + 2``, and the memories write the sums in ``b + 3``. The
top reads ``r(5)`` in ``b + 4`` and writes it in ``b + 7``.

At the macro pins, a port in any cycle is idle, reads (``MEN`` and ``REN``
high) or writes (``MEN`` and ``WEN`` high), and never raises ``REN`` and
``WEN`` together. Port A of the weight and chip-integral memories only reads,
and port B of the chip-integral memories only writes. In ``func`` mode the test
enable of every clock gate is low.

.. list-table:: SRAM ports
   :header-rows: 1

   * - Port
     - Enabled in
   * - Weights of lane ``k``, port A
     - Every cycle ``n`` after init-done, as a read. The exception is a cycle
       in which port B writes the address that port A read last and port A
       skips its read (see *Memories*). Samples before init-done get no read.
   * - Weights of lane ``k``, port B
     - Each of the 256 cycles of the unity pass after a reset, as a write. In
       the sweep, a read in ``R = T0 + 8m + 4 + 2k`` and a write in ``R + 6``,
       or in ``R + 7`` after a port-A collision. A held lane is read but not
       written. A window access takes one cycle that the updater leaves free.
       A window write that port A holds back (see *Memories*) enables nothing
       in that cycle.
   * - Correlation memory of lanes ``2j`` and ``2j + 1``
     - A read in ``b`` for a reference word and for an integral word of chip 1
       to 31. A write in ``b + 3`` for every integral word. One read for each
       posted estimate read of the pair's lanes, in a cycle with neither and
       outside the sweep's hold-off.
   * - Chip-integral memory, port A
     - A read in ``t + 1`` for each integrated beam sample that is in the beam
       register in cycle ``t``, except in the first integrated frame of a chip.
       A read in ``a - 3`` for each integral word of the chip that the memory
       holds.
   * - Chip-integral memory, port B
     - A write in ``t + 5`` for each integrated beam sample, four cycles after
       its read where it has one.
   * - Reference
     - A read in ``b + 4`` for an integral word of chip 1 to 31, and a write in
       ``b + 7`` for every integral word. A read in ``a - 3`` for each
       reference word. One read for each posted reference read, in a cycle
       with none of these.

The three top memories are clocked through the gates of the beam integrator
and the reference former, so each of their accesses also lies inside an
opening of that gate.

.. list-table:: Clock gates of a partition
   :header-rows: 1

   * - Gate
     - Passes a pulse in
   * - ``u_input_gate``
     - ``n``
   * - ``g_lane[k].u_corrector.g_stage_gate[s]``, ``s`` = 0 to 3
     - ``n + 1 + s`` for each sample after init-done, in every lane alike
   * - ``u_output_gate``
     - ``n + 5`` for each sample after init-done
   * - ``u_bcast_in_gate``
     - ``a``, the cycle in which a word is at the pins
   * - ``u_bcast_gate``
     - ``b``
   * - ``g_capture_gate[j]``
     - The cycle after each read of correlation memory ``j``
   * - ``u_despread_gate``
     - ``b + 2`` for each integral word, the cycle before its correlation
       write
   * - ``u_est_gate``
     - Two cycles after each posted estimate read
   * - ``g_weight_capture[k]``
     - The cycle after each port-B read of lane ``k``
   * - ``u_win_gate``
     - Two cycles after each window read at port B
   * - ``u_row_gate``
     - Cycles with ``code_period_start`` or ``code_sign_load`` at the
       partition pins
   * - ``u_updater.u_operand_gate``
     - ``b + 2``, ``b + 4``, ``b + 6`` and ``b + 8`` for a reference word, the
       slot starts of lanes 0 to 3. A slot of a lane that the partition does not
       have passes no pulse.
   * - Other gates of ``u_updater``
     - After each slot start, ``u_read_tag_gate`` 2 cycles later, in the cycle
       of the slot's port-B read, ``u_weight_gate`` 4 cycles later,
       ``u_write_tag_gate`` and ``u_real_gate`` 6 cycles later and
       ``u_imaginary_gate`` 7 cycles later
   * - ``u_updater.u_datapath_gate``
     - ``b + 1`` to ``b + 16`` for each reference word

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Gate
     - Passes a pulse in
   * - ``g_west[p].u_west_gate``
     - Cycles with ``elem_in_valid`` at the port, one cycle before ``n``
   * - ``g_east[p].u_east_gate``
     - ``n + 6`` for every sample of partition ``p``
   * - ``u_beam_gate``
     - Cycles with ``cal_beam_valid`` at the port
   * - ``u_bcast_gate``
     - ``a - 1``, and the cycle before a word that a cancellation drops
   * - ``u_rows_gate``
     - The cycle after each register acknowledge, and during a sample reset
   * - ``u_request_gate``, ``u_reply_gate``
     - Cycles in which a window or estimate request leaves the register map,
       and cycles with a window or estimate acknowledge from a partition
   * - ``u_beam_integrator.u_gate``
     - Every cycle with an integrated beam sample in the beam register or a
       readout read issued, and the 7 cycles after the last. Each opening lasts
       at least 8 cycles.
   * - ``u_beam_integrator.g_memory[m].u_capture_gate``
     - The cycle after each port-A read of memory ``m``
   * - ``u_reference_former.u_gate``
     - Every cycle in which a chip's broadcast or the sweep is in progress, a
       word is on the bus, a sweep read is issued or a posted reference read
       waits, and the 15 cycles after the last. Each opening lasts at least 16
       cycles.
   * - ``u_reference_former.u_capture_gate``
     - The cycle after each reference read
   * - ``u_reference_former.u_return_gate``
     - Two cycles after each posted reference read
   * - Gates of ``u_sequencer``
     - Those of the counters, copies and readout while their part of the
       schedule runs (a period, the beam delay, a chip at the beam side, a
       readout, a pending chip or the sweep), and the stage gate in ``a - 1``.
       All of them pass pulses during a sample reset.
   * - Gates of ``u_control_registers``
     - Cycles of a register access, of a pending window request and of a
       counter pulse, and during a sample reset
   * - Gates of ``u_register_bridge``
     - Cycles in which a request or an acknowledge level is up on their side.
       ``u_request_gate`` and ``u_capture_gate`` are on ``clk_fabric``.

Where the layout copies a gate in front of an SRAM clock pin, the copy has the
enable of the gate that it copies. In idle with no register access, no SRAM
port is enabled and no clock gate passes a pulse.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - Sample
     - ``clk_sample``
     - 6.667 ns
     - 40 ns
     - 0.2 / 0.05 ns
   * - Fabric
     - ``clk_fabric``
     - 20 ns, asynchronous to the sample clock
     - 40 ns
     - 0.6 / 0.05 ns

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and
``test_mode`` are 1, every clock gate is open and every reset is held
inactive. The scan chains are ten at the top: chains 0 to 7 each pass through
one partition chain and then part of the top's sample-domain flops, and chains
8 and 9 hold the fabric-domain flops. Each partition has two chains. A lockup
latch sits where a chain enters and where it leaves a partition, because the
skew across the hierarchy (up to 0.7 ns) exceeds what a direct flop-to-flop
shift path holds. A lockup latch holds only when it is clocked from the
launching side of the skew. The entry latch is therefore at the top
(``g_scan[c].u_entry_latch``), clocked by the top's clock, and the exit latch
is inside the partition at the end of each chain
(``g_chain_end[c].u_lockup``), clocked from the leaf of the chain's last flop.
The partition's ``scan_out[c]`` is that latch's output, and the top's first
flop of the chain takes it directly. The latch is open while the clock is
low, so its output changes half a shift cycle after the last flop's edge. No
chain ends on a synchronizer's first stage.

``rst_sample_n`` is the main reset. It is asserted asynchronously and released
through a ``reset_sync`` in the sample domain, whose output drives only one
release flop for each region of the die. A release flop is cleared at once
when the synchronizer asserts the reset and loads 1 at the next edge after it
releases it. Every register of the region takes its asynchronous reset from
that flop, so the recovery paths stay inside the region and none crosses the
die. Only the synchronizer's own output crosses it. The layout carries it to
the release flops on a trunk of ``sg13g2_buf_8`` repeaters every 300 um, along
the south strip and up each column, which the timing repairs leave as built.
The table gives the edge after which each region is out of reset. Edge 1
is the first rising edge of ``clk_sample`` at which ``rst_sample_n`` is high,
and a region that is out of reset after edge ``k`` has its first active edge
at ``k + 1``.

.. list-table:: Release of the sample reset
   :header-rows: 1

   * - Region
     - Release flop
     - Registers
     - Out of reset after edge
   * - Synchronizer
     - ``u_reset_sync``
     - every release flop below
     - 2
   * - West column
     - ``release_west_q[p]``, beside partition ``p``'s west pins, and
       ``release_west_q[4]`` beside the sequencer's input copies
     - ``elem_valid_q[p]``, ``elem_sof_q[p]``; ``seq_valid_q``, ``seq_sof_q``
     - 3
   * - East column and beam input
     - ``release_east_q``
     - ``beam_valid_q``, ``corr_valid_q``, ``corr_sof_q``, ``inj_chip_q``,
       ``inj_enable_q``
     - 3
   * - Top units
     - ``release_units_q[0]`` to ``[4]``, one for each unit
     - register block and the sample half of the bridge (0), sequencer (1),
       beam integrator (2), reference former (3), window request, reply,
       init-done and weighted registers (4)
     - 3
   * - Partitions
     - ``group_rst_q[p]``, then the partition's own ``reset_sync``
     - every register of the partition
     - 5

Every region of the top therefore leaves reset at the same edge, and the
partitions two edges later. Each partition's weights are written to unity at
edges 6 to 261, and init-done is set at the top after edge 262. No period
can start before the partitions are out of reset, because ``INJECT`` resets
to 0 and the sample half of the bridge takes no access before edge 19.
Corrected-output valid stays low, and weight accesses end with ERROR, for the
256-cycle initialization (see *Memories*). A partition is reset only together
with the top, and every region is out of reset before the bridge takes its
first access, so no window request can reach a partition in reset.

The broadcast input registers of the partitions and the reference former
clear their copies of ``bcast_valid`` (and, in the partitions, of
``bcast_chip`` and ``code_sign_load``) with the sample reset. The other fields
of the rank have no reset. They keep the last word until the next word loads
them, and nothing reads them without a word. The fabric reset does not touch
the rank. In shift mode
``test_mode`` holds the reset of every region inactive, as it does the
synchronizer's output.

``rst_fabric_n`` is asserted asynchronously and released synchronously to
``clk_fabric`` by the system, and it resets ``ahb_slave`` and the request half
of the bridge directly. The slave therefore answers from the first cycle after
the release, and no transfer is accepted while the logic behind the port is in
reset. Its release is timed against ``clk_fabric``.

The register map lives in the sample domain. The fabric side holds only the
AHB protocol and the request half of the bridge. An access crosses as a
four-phase handshake: the fabric side raises a request level with address,
write data and direction held stable, the sample side carries out the access
and raises an acknowledge level with the read data and response held stable,
and both levels then return to zero. Both levels reset to zero, the address
and data flops have no reset, and a new request is raised only while the
synchronized acknowledge is 0, so a reset on either side never creates or
repeats an access. After its reset the sample half answers a request that it
has not seen fall with ERROR and does not carry it out. The fabric side reads
one synchronized sample-ready level; while it is 0, every access ends with
ERROR and is not carried out, and an access in flight when it falls ends with
ERROR. Crossing paths get ``set_max_delay`` of one sample period.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_sample_n`` alone
     - Every register of the sample domain returns to its default and each
       region leaves reset at the edge given in *Clocks, resets and modes*,
       every period ends without being counted, the weights are written to
       unity again, corrected-output valid drops until init-done, and the fabric
       side answers ERROR from the time it sees sample-ready fall until the
       sample side is back. An access whose data phase ends more than
       three ``clk_fabric`` cycles after ``rst_sample_n`` is asserted ends
       with ERROR, also when it had been carried out before the reset. One
       that ends earlier may end with OKAY, and the reset undoes it.
   * - ``rst_fabric_n`` alone
     - The AHB slave and the request half return to idle. Configuration,
       weights and calibration are untouched. An access that had already
       reached the sample side is carried out there, and its response is lost.

Floorplan
---------

The four partitions are horizontal slabs stacked from south to north, all in
R0, each spanning the width between the top's west and east columns. The
element traffic of a partition enters at its west edge, runs along the logic
band in the middle of the slab and leaves at its east edge, so it never crosses
an SRAM row at the top, and inside a partition it runs parallel to the rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West column (top)
     - Input registers, beside their partition's pins
   * - Partitions P0 to P3
     - SRAM rows at the north and south edges, logic band between them
   * - Channels between partitions
     - Power straps, placement blocked, at most 40 um
   * - East column (top)
     - Output registers, broadcast and window distribution, injection
       registers at the north end
   * - South strip (top)
     - Register interface and bridge at the west, reference former in the
       middle, beam integrator at the east, top SRAMs along its north side

In a partition the north row holds W0, C0 and W1 from west to east with their
pins facing south (R0). The south row holds W2, C1 and W3 facing north (MX).
Lanes 0 and 2 sit at the west end under their weight memories, lanes 1 and 3
at the east end, and the despreaders and the updater in the middle between the
correlation memories. Every top-facing pin of a partition is on its east edge.

Registers at the level's edges are placed by query, before global placement,
at sites that follow from the data flow, and they stay there. Left to the
placer they moved with every small change of the netlist, and the broadcast
paths swung from 0 to -0.76 ns with them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Site
   * - West input registers and the sequencer's input copies
     - West column, at the height of the partition pin or port they serve
   * - East output registers, beam input registers
     - Register side of the east column, at the height of their pins
   * - Injection registers
     - Top rows of the east column, under their north port
   * - Broadcast sources (the sequencer's ``bcast_*`` registers and
       ``bcast_data_q``) and the window reply registers
     - A block two registers wide at the foot of the east column's bus lane,
       in the order of the partition pins they serve
   * - West and east release flops
     - Among the registers that each resets
   * - A partition's broadcast input registers and the word fields' gate
     - In line with their pins, moved there after global placement

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with Metal5 straps over the SRAMs' Metal4 supply pins. The top
routes signals on Metal1 to Metal5 and adds TopMetal2 straps for supply. The
IR-drop limit of 2.5% per rail is split into 1.5% inside a partition and 1.0%
in the top grid, because the two drops add.

The top's pins are those of release 1.3, placed one by one from
``flow/calib_engine/pins.tcl``, which ``make freeze-pins`` writes from a
release's hand-off abstract. The pin placer places pins within their groups
by the netlist, so without that file a new netlist moves them. The
partition's pins are still placed by their groups, and ``make check-drop-in``
compares both levels' abstracts and macro places with an earlier release.

Clock tree
----------

The sample clock enters at the south strip. The top's trunk runs up the east
column and balances the four partition clock pins, the two top columns and the
strip. Each partition's trunk runs west along its band. Trunks are on Metal4
and Metal5 at twice the minimum width (0.40 um), and the clock gates sit just
below the trunk. The top's clock port is drawn on Metal4 and each partition's
clock pin on Metal5, both 0.40 um wide, so that the trunk starts at full width.

A trunk net is a clock net whose loads all pass the clock on (buffers,
inverters, clock gates and partition clock pins), from the clock port to the
inputs of the last branch buffers. A driver chain that serves one SRAM alone
belongs to that SRAM's leaf. Every piece of wire of a trunk net is a trunk
segment and must lie on Metal4 or Metal5 at 0.40 um. The only exception is the
via stack down to a cell pin, which counts its vias and the short steps of
metal between them that stay within 0.7 um of the pin. The router takes such
a step where a pin's access point is off the trunk track, and it narrows the
wire over the pin. The trunks are routed alone on their own layers before all
other nets, so that the router reaches their pins by via stacks, and they keep
their wires, as special nets, through every later route. Each clock port's
root buffer sits in line with its pin.

The tree stage at the top prices the trunks as extraction does. The platform's
figures give Metal4 and Metal5 0.63 to 0.68 ohm/um and each via cut 2 ohms,
while extraction reads 0.44 ohm/um at double width and the LEF's 20 ohms a
cut, and a routed trunk changes layer about 30 times a millimetre. The tree
stage therefore takes 1.04 ohm/um, 0.112 fF/um and 20 ohms a cut on those
layers. With the platform's figures the gated row copies up the east column
came out 0.6 ns later once routed than the tree had planned. The tree builder
balances each partition clock pin against the insertion delay that the
partition's timing view gives. Each partition pin, and the subtree root that
serves only the west column, then gets a short buffer chain, and a clock stage
on the routed database changes any chain whose pin is more than 0.05 ns off
the middle of the top's registers, counting the view's insertion with the
late derate.

Every SRAM clock pin is clocked ahead of its DOUT capture flops by what its
read path needs at the slow corner with the long-life derates, plus 0.08 ns,
and never behind them. With no advance the read paths of the routed partition
miss by up to 0.26 ns, mostly because the late derate on the memory's own
clock branch and the early derate on the flops' branch do not cancel. Any
more advance only widens the skew. Skew is measured over every sample-domain
clock pin, SRAMs included, and held to 0.7 ns across the hierarchy by flat
timing.

Spare cells
-----------

Both levels carry spare cells, so that a small fix after the base layers have
been made can be done in metal alone. The spares come in groups, and every
group is the same row of 13 spare cells and four tie cells, 58.08 um long and
219.5 um2 in area.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Typical use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - Inverting an enable, a select or a reset
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Gating a term, qualifying a decode
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - A decode term and its qualifier in one cell, a priority between two
       conditions
   * - ``sg13g2_mux2_1``
     - 1
     - Choosing a register's next value or a read field
   * - ``sg13g2_xor2_1``
     - 1
     - A compare or a parity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - Delay on a hold path, drive for a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - A state bit or a pipeline stage (scan flop with reset)
   * - ``sg13g2_tielo``
     - 4
     - Tie of the group's inputs

The mix follows the fixes we expect, which are small changes of control logic
like revision 2 of the register map. The revision 2 ECO drew its clears as
AND and NOR gates on nets that the layout already had (run 030), so two-input
and compound gates make up most of a group. The mux, the XOR and the flop
cover a changed field, a compare and a new state bit, and the two buffers
cover hold and drive.

Every input of a group is tied low, 26 in all, including the flop's data,
scan data and reset. Each tie takes at most seven of them (7, 7, 7 and 5),
under the kit's fanout limit of 8. Every output is left open. With all inputs
low the gates hold constant outputs and the flop is held in reset.

Count
~~~~~

The spares are sized from the one fix we have made. Revision 2 as a layout ECO
added 70 cells at the top, 61 for the change itself and 9 in repairs (run
030). Each level's control region therefore holds at least 70 usable spare
gates within about 200 um of its control units, so that a fix of that size
finds its cells close to the logic it changes. A group has 12 gates, so that takes six groups, and each level
gets a ring of groups around an anchor for each of its control regions.

.. list-table:: Control anchors
   :header-rows: 1
   :widths: 16 38 26 10

   * - Level
     - Anchor
     - Units served
     - Groups
   * - Top
     - 60 um east of the bus lane's foot, 150 um above the core's south edge
     - register block, sequencer
     - 6
   * - Top
     - 60 um below the middle of the reference memory's south edge
     - reference former
     - 3
   * - Partition
     - Middle of the band between the memory rows, at mid-width
     - updater
     - 6
   * - Partition
     - 60 um west of the mean position of the ``code_*`` pins
     - code generators
     - 2

The groups of a ring are spread evenly around a circle, each at the free row
site nearest to its point. The circle's radius is 90 um in the partition and
140 um at the top, where a ring of 90 um put groups among the register
block's own registers and its decode paths came out short. That gives 108
gates and 9 flops around the control units of the top, and 96 gates and 8
flops in the partition.

The rest of each level's core gets a square grid of groups for fixes
elsewhere. The pitch starts at the square root of the core area over the
number of groups wanted, and shrinks by 3% at a time until the grid holds at
least 43 groups in the partition and 27 at the top. A grid with more than
that loses the groups nearest a neighbour until it holds exactly that many.
A grid point gets no group if the nearest free room is more than half a
pitch away, which is the case inside macros, channels and the bus lane, or
if it lies within the ring radius and half a pitch of an anchor. At the top
the columns beside the partitions and the strip's corner under the west
column are kept free as well, since they hold the pinned registers and the
rooms of the clock trim chains, and so is a band of 30 um along each
memory's pin face, where its read capture registers sit. The top's grid
groups therefore lie in the south strip.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Groups (control, grid)
     - Gates
     - Flops
     - Ties
     - Area
     - Share of the level's cells
   * - ``element_group``
     - 51 (8, 43)
     - 612
     - 51
     - 204
     - 0.011 mm2
     - 663 of 33,377, 2.0%
   * - ``calib_engine``
     - 36 (9, 27)
     - 432
     - 36
     - 144
     - 0.008 mm2
     - 468 of 23,600, 2.0%

The share counts the spare gates and flops against the placed cells of
release 1.3 (run 030), without fill and antenna diodes. The spares add
0.053 mm2 to the block, four partitions and the top, inside the same outline.

Placement
~~~~~~~~~

The groups are placed and fixed before global placement, right after the tie
repair. Each keeps 2.88 um clear, along its row, of every fixed standard cell
and every other group, and no two groups stand beside each other in adjacent
rows. The placer then builds the logic around
them, so no tight path (the top's reset release, the row registers, the
access error path) gets a neighbour added after it has been placed. The
gates, the ties and the tie nets are held (dont-touch) through every repair
and ECO. The flops are left out of that hold, so that the tree builder can
connect their clock pins.

The spare flops are scan flops like every other flop of the design. Each is
clocked by the ``clk_sample`` tree and takes its scan enable from
``scan_en``, with data, scan data and reset tied low. A plain flop, a tied
scan enable or a tied clock pin each fails a check of the layout or of
sign-off (*Design review*, R1). The flops take the clock ungated, so their
clock pins toggle in idle as well and add to the idle power.

The spare flops join no scan chain. Held in reset, a spare flop would shift
only zeros into the rest of its chain, and with its output open it would
add a stage that tests nothing. A fix that uses one stitches it into the
chain where it is used. It takes its reset from a net of the reset tree that
its neighbours use, after the ``test_mode`` term, never from the release flop
of its region. A new bit of the register block, for example, takes a net of
the ``units_rst_n[0]`` tree, which already resets ``cancelled_count``. The
release flops are scan flops themselves, and the ``test_mode`` term comes
after them, so in shift every 0 that passes a release flop would clear a
flop reset from its output. The equivalence proof and the four-state run both
work in functional mode and would not see that (*Design review*, E1).

The spare check (``scripts/spare_check.tcl``) holds the final layout to this
section. It counts a spare as usable when it stands in its group's row as the
right cell, is fixed and, if a gate or a tie, held, has every input tied,
clocked or enabled as above, and has no load on its output. It fails under 70 usable gates
within 200 um of the median register position of the control units, or under
663 usable spare gates and flops in the partition and 468 at the top.

Revision cells
--------------

The low byte of ``ID`` is the revision field, and it is set by metal. For each
bit, ``revision_id`` holds a tie-high cell (``sg13g2_tiehi``, ``u_high``) and a
tie-low cell (``sg13g2_tielo``, ``u_low``) of its own. The bit's net is joined
to the cell that gives its value, and the other cell drives nothing. For 0x32,
bits 1, 4 and 5 are joined to their ``u_high`` and the other five to their
``u_low``. The value is stated once in the RTL, as ``REVISION`` in the register
block, and reaches the cells through the wrapper's ``VALUE`` parameter.

Synthesis and the layout's repairs treat a tie cell as a constant. Both cells
and both nets of every bit are therefore kept through synthesis and held
(dont-touch) through the layout's tie repair, so that the ID read is built on
the cells and no other constant joins a revision net (*Design review*, R2).
The placer puts each joined cell beside the ID read logic in the register
block's area. After global placement the flow places the idle twin right
beside it in the same row.

A change of the value moves the wire of each changing bit from one twin to
the other, with no new cell. Revision 3 (0x33), for example, changes bit 0
alone, whose net moves from ``g_bit[0].u_low`` to ``g_bit[0].u_high``. That is
a metal-only change, which touches the first metal and via masks around the
pair. Which layers it takes depends on how the router reached the pair, so the
revision check lists them for every bit from the routed layout, and the run
record of each release gives them. The RTL's ``REVISION`` changes with the
metal.

The revision check (``scripts/revision_check.tcl``) holds the top's final
layout to this section. Exactly one twin of each bit drives loads, the joined
twins give the RTL's ``REVISION``, cells and nets are held, and each bit
reaches only its own bit of the read-data register (``reg_rdata``) and no
port, macro, reset, enable or clock. The twins of a bit stand within 10 um of
each other (centre to centre). Apart from that check, a copy of the final
netlist with every bit moved to its other cell is proved equal to the RTL with
the complement value (0xCD), which shows that every idle twin can take over
its bit.

Long-life set-up
----------------

The set-up is generated at build time from the installed kit and only
tightens it: late cell derates of 1.05 x 1.08 = 1.134, early derates of 0.95,
a further 0.97 on early data paths at the fast corner, maximum transition of
0.6 ns on data nets and 0.35 ns on clock nets, and clock trunks on Metal4 and
Metal5 at twice the minimum width.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Cells
     - 25,100 per partition and 12,000 at the top, about 112,200 in all,
       counted at synthesis with the macros. The first estimate was 25,000
       and 17,000 (117,000). The first synthesis at ``LANES = 4`` gave 32,905
       and 11,395, the area work of the corrector, the updater and the
       reference former brought that to 30,464 and 10,918, the updater at
       one update every two cycles, the narrowed reply registers and the
       shorter reference former to 24,712 and 10,918, and the top's
       synthesis for speed to 24,712 and 11,656. The broadcast input rank and
       the release flops then gave 25,063 and 11,971
   * - Standard-cell area
     - 0.343 mm2 per partition and 0.258 mm2 at the top after scan
       replacement, 1.63 mm2 in all. At 62% starting utilization with 2.53
       mm2 of macros that gives a die of 2,818.56 x 2,460.78 um (6.936 mm2,
       aspect ratio 1.15), inside the 7 mm2 limit. With the updater at one
       update per cycle the cells took 1.90 mm2 and the die 7.383 mm2
   * - Macro area
     - 571,430 um2 per partition, 242,022 um2 at the top, 2.53 mm2 in all
   * - SRAM read
     - 5.39 ns x 1.134 = 6.11 ns, plus 0.29 ns capture setup, 0.2 ns
       uncertainty and 0.05 ns of leaf clock: 6.65 of 6.667 ns. Each memory's
       clock advance, what its read path needs plus 0.08 ns, gives the
       margin
   * - Partition ports
     - 1.0 ns of each boundary path outside the partition, except the
       broadcast inputs, which get 4.6 ns because their top registers sit at
       the foot of the east column (derived in *Constraints*, partition
       budgets)
   * - Latency
     - 8 cycles of 9
   * - IR drop
     - 1.5% partition, 1.0% top
   * - Idle power
     - standard cells only, at most 15% of the sustained workload's
