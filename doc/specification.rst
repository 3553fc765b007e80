Ukdahl-BPM specification
========================

Ukdahl-BPM is the turn-by-turn processor of a four-button beam position
monitor. It takes the four 14-bit ADC channels of one pickup at 72 MHz,
brings each to baseband, filters and decimates it, and computes one beam
position (x, y) and four button amplitudes for every turn of the ring. Each
turn is written to a 512-turn history, readable over AXI4-Lite, and sent to
the link block as one 64-bit word. The block is one flat level, ``bpm``, on
sky130hd.

The planned size ceiling is 230,000 cells, twice the corrected estimate of
about 115,000. The first estimate of about 40,000 was corrected at RTL
freeze to the synthesized netlist. The outline, a die of 3,513.24 by
2,204.16 um (7,743,744 um2), is a goal from RTL freeze on.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The ports and registers are
in the interface description (``doc/interface.rst``), the floorplan and the
clock trees in the physical plan (``doc/physical.rst``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - relation
     - stops
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - main clock
     - never
   * - ``axi_clk``
     - 26.666 ns (37.5 MHz)
     - synchronous to ``core_clk``, rising edges aligned
     - never
   * - ``adc_clk``
     - 13.888 ns (72 MHz)
     - asynchronous, locked to ring RF
     - on RF lock loss
   * - ``link_clk``
     - 16.0 ns (62.5 MHz)
     - asynchronous
     - on link loss

There are two modes. In ``func`` the inputs ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and every clock runs at 40 ns (25 MHz).
Paths between ``axi_clk`` and ``core_clk`` are ordinary timed paths. Every
other crossing goes through a two-flop synchronizer or one of the two
Gray-pointer FIFOs.

Data path
---------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor division by a power of two). ``sat_n(v)`` clamps ``v`` to the range
of an ``n``-bit signed word, ``usat_n(v)`` to ``0 .. 2**n - 1``. The
reference model computes exactly these values, sample by sample, so the RTL
and the model agree bit for bit on every turn, settling or not, except the
settling turns after a core reset, whose FIR window holds delay-line words
from before it.

Turn counting
~~~~~~~~~~~~~

Every ``adc_clk`` edge captures one sample of each channel and the turn
marker ``adc_turn``. A sample that carries the marker gets count 0, and
every other sample gets the previous count plus one, modulo 64. A turn is
the run of samples from one count 0 to the next count 63. The two halves of
a turn end at counts 31 and 63 (the decimation points).

A turn is *aligned* when its count-0 sample carries the marker and the
sample just before it had count 63. The first turn after an adc reset is
never aligned, because the count starts at 0 with no sample before it.

NCO and mixers
~~~~~~~~~~~~~~

A 16-bit phase accumulator restarts at every sample with count 0 (a
marker, the first sample after an adc reset, or a wrap from 63 without a
marker) and advances by ``NCO_STEP`` on every other sample, so the phase of
a sample with count ``n`` is ``n * NCO_STEP mod 65536``. Bits 15 to 7 of the phase address the
sine table, whose word holds the cosine in bits 31 to 16 and the sine in
bits 15 to 0, both signed Q1.15. Each channel forms

* ``I = (x * cos + 2048) >>> 12``
* ``Q = (x * sin + 2048) >>> 12``

from its 14-bit sample ``x``. Both fit 18 bits for any table contents.

CIC decimators
~~~~~~~~~~~~~~

Each of the eight streams (I and Q of channels A to D) has three
integrators and three combs of 33 bits, wrapping modulo ``2**33``:

* ``I1[n] = I1[n-1] + in[n]``, ``I2[n] = I2[n-1] + I1[n]``,
  ``I3[n] = I3[n-1] + I2[n]``, all 0 after reset
* at each decimation point ``p_k``: ``C1[k] = I3[p_k] - I3[p_k-1]``,
  ``C2[k] = C1[k] - C1[k-1]``, ``C3[k] = C2[k] - C2[k-1]``, where the
  previous values are 0 after reset
* the half-turn sample is bits 32 to 9 of ``C3[k]`` (24 bits, signed)

A half-turn sample depends on the samples since the third decimation point
before it, so it is exact only when those three intervals were 32 samples
long and contiguous.

Half-turn entries
~~~~~~~~~~~~~~~~~

Each decimation point produces one entry for the adc-to-core FIFO: the
eight half-turn samples, the half index (0 for count 31, 1 for count 63)
and a *clean* bit. The entry of a half whose last sample was captured on
edge ``e`` is written on edge ``e + 16``. The clean bit is

* half 0: the turn is aligned
* half 1: the turn is aligned and the sample after count 63 carries the
  marker

so a stop inside the turn, or one that hides the next marker, makes the
closing entry unclean (case 1 of the second review).

Every entry also carries a 3-bit window number. A half's window is
complete when the sample after its last sample is captured, and the adc
domain counts completed windows in a Gray counter that the core reads
through synchronizers. Because the adc domain cannot see its own clock
stop, the core's clock monitor watches ``adc_clk``: when it has seen no
``adc_clk`` activity for six ``core_clk`` cycles it reports a stop, and the
entry of the first window completed after the stop is treated as unclean.
A stop therefore always marks the half whose samples it interrupts, or the
half that closes at the sample after it. A stop of 8 adc cycles or more is
always detected. A stop of 3 cycles or fewer is never detected by the
monitor, and always moves the next marker, so the clean bit catches it. A
stop of 4 to 7 cycles may or may not be detected.

Turn sequencer
~~~~~~~~~~~~~~

The sequencer pairs a half-0 entry with the half-1 entry that follows it.
A half-1 entry with no half 0 before it is dropped, and so is a half 0
followed by another half 0. Every dropped entry counts as one gap. A FIFO
flush (adc reset) also clears the held half, which counts as one gap.
Entries that the flush empties from the FIFO are not counted.

A paired turn is *clean* when both entries are clean. The sequencer keeps
the number of consecutive clean turns, which is cleared by every unclean
turn and every gap and saturates at 7. A turn is *settling* unless it is
clean and the six turns before it were clean and consecutive, that is,
unless its own count including itself reaches 7. Seven turns cover the
twelve half-turn samples of the FIR window and the three CIC intervals in
front of its oldest sample.

Every paired turn, settling or not, gets the next turn number (20 bits,
from 0 after a core reset) and is processed and delivered.

FIR
~~~

The FIR keeps, for each channel, the last sixteen half-turn samples of I
and of Q. For turn ``T`` it forms, for each channel, stream and
coefficient set ``s`` (beam and pilot),

``acc = sum(h_s[t] * x[2T + 1 - t] for t in 0 .. 11)``

where ``x[2T + 1]`` is the turn's half-1 sample and ``x[2T]`` its half-0
sample, ``h_s[t]`` are 18-bit signed coefficients and ``acc`` has 46 bits.
The output is ``sat_24((acc + 65536) >>> 17)``. The coefficients come from
the active set, which the host changes as described under boundaries
below. The reset values are

* beam: 10923 for every tap (a 12-tap boxcar, gain 1 at DC and a null at a
  quarter of the half-turn rate)
* pilot: 21845, 0, -21845, 0 repeated (gain 1 at a quarter of the
  half-turn rate and a null at DC)

so a pilot placed half a revolution harmonic from the beam is separated from
it with no host set-up.

Four multiply-accumulate units (``FIR_MACS`` = 4) compute these sums. In
each cycle one tap of one channel is read from both delay lines, and the I
and Q samples each go to a beam and a pilot unit, so the 192 products of a
turn (4 channels, 12 taps, I and Q, beam and pilot) take 48 cycles. Three
units are not built. They would save at most one unit, 7,104 cells or about
6% of the synthesized netlist, whose size is off the first estimate for
other reasons, and they would take 64 of the 66 cycles of the turn interval.

Magnitudes
~~~~~~~~~~

Each of the eight vectors of a turn (beam and pilot of channels A to D)
goes through a vectoring CORDIC on 26-bit values:

1. ``X = x``, ``Y = y``, sign-extended; if ``X < 0`` then ``X = -X`` and
   ``Y = -Y``
2. for ``i`` in 0 .. 15: if ``Y >= 0`` then ``X, Y = X + (Y >>> i),
   Y - (X >>> i)``, else ``X, Y = X - (Y >>> i), Y + (X >>> i)``, both from
   the values before the step
3. the magnitude is ``usat_24((X * 19898 + 16384) >>> 15)``

The constant 19898 is 0.60725 in Q0.15, the inverse of the CORDIC gain.

Gains and calibration
~~~~~~~~~~~~~~~~~~~~~

Each channel has a gain ``g`` in unsigned Q2.16 (18 bits, unity is 65536).
The gains come from 34-bit integrators ``G`` (Q2.32), with ``g = G >>>
16``. A core reset sets every ``G`` to ``2**32``.

For turn ``T`` the gained amplitudes are

* ``GA_c = usat_24((g_c * A_c) >>> 16)`` for the beam amplitude ``A_c``
* ``GP_c = usat_24((g_c * P_c) >>> 16)`` for the pilot amplitude ``P_c``

When calibration is enabled and turn ``T`` is not settling, each
integrator is updated after the turn with
``G_c = usat_34(G_c + ((PILOT_REF - GP_c) << CAL_SHIFT))``. The error is
formed from the gained pilot amplitude, so the loop closes (review R6).
With ``CAL_SHIFT`` at 10 and pilot amplitudes near ``2**20`` a gain step
decays by about a quarter per turn.

Boundaries
~~~~~~~~~~

The gains and the polynomial coefficients that turn ``T`` uses are taken
once, when its first amplitude reaches the position unit, and the turn uses
them for all four channels. Turn ``T`` therefore uses the gains updated
from turns up to ``T - 1``. The FIR coefficients are taken when a turn's
FIR starts. A host write of a gain, or an apply command for a coefficient
set, takes effect at the next such boundary, and the turn that first uses
it is readable (``COEF_TURN``). ``CAL_ENABLE``, ``PILOT_REF`` and
``CAL_SHIFT`` are taken at the same boundary, and the update after turn
``T`` uses them for all four channels, so bit 40 of the turn's word tells
whether it was made.

Position
~~~~~~~~

* ``S = GA_a + GA_b + GA_c + GA_d``
* ``Dx = (GA_a + GA_d) - (GA_b + GA_c)``, ``Dy = (GA_a + GA_b) -
  (GA_c + GA_d)``
* ``r = sign(D) * min(floor(abs(D) * 2**17 / S), 2**17 - 1)`` for each
  axis, a signed Q1.17 ratio; when ``S`` is 0 the ratio is 0. Either case
  of saturation sets the turn's division flag.
* ``p3 = c3``, ``p2 = sat_20(((p3 * r) >>> 17) + c2)``,
  ``p1 = sat_20(((p2 * r) >>> 17) + c1)``, ``x = sat_20(((p1 * r) >>> 17)
  + c0)``, with 18-bit signed coefficients per axis. Saturation in any step
  sets the turn's polynomial flag.

x and y are in micrometres. The reset coefficients are ``c1 = 16384`` and
0 for the others. With 18-bit coefficients and a ratio below one in magnitude no
Horner step can leave the 20-bit range, so the polynomial flag reads 0 for
every set that the registers can hold.

Outputs
-------

Link word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:44
     - turn number
   * - 43
     - settling
   * - 42
     - division saturated (either axis)
   * - 41
     - polynomial saturated (either axis)
   * - 40
     - calibration enabled for this turn
   * - 39:20
     - x
   * - 19:0
     - y

``link_valid`` and ``link_word`` follow the valid/ready rule: a word is
delivered on a ``link_clk`` edge where both are high, and once offered it
stays until delivered or until the link side is reset. A word is never
offered twice.

Every turn word that is not delivered is counted in ``LINK_DROPPED``: a
word that finds the link FIFO full, a word produced while the link side is
in reset, and every word discarded by a link reset. The sum of the
delivered words and the count equals the turns produced (review R2, case 3
of the second review).

History
~~~~~~~

Each turn writes one word to each of six 512-word memories at address
``turn mod 512``, all in the same cycle, so a record is never torn inside
the block. While ``CONTROL.HIST_FREEZE`` is set no record is written, and
the last turn written stays readable in ``HIST_LAST``. Turn processing and
the link continue. The word formats are in the interface description.

Throughput and latency
----------------------

A turn arrives every 64 adc cycles (66.7 core cycles). The core accepts one
turn every 66 core cycles. From the capture of a turn's count-63 sample to
its link word being offered takes at most 170 core cycles with
``link_ready`` high. The figures of the current design are in the README.

Resets
------

``rst_n`` is asynchronous and active low. Each domain has its own reset,
asserted asynchronously and released on the second edge of its own clock.
The adc and link domains can also be reset alone, from ``CONTROL``.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - everything, including counters, gains and the turn number
     - 8 ``axi_clk`` cycles (214 ns) with every running clock toggling
   * - ``CONTROL.ADC_RESET``
     - the adc domain, the adc-to-core FIFO on both sides, the
       sequencer's held half and its clean count
     - set by one write and cleared by the next (4 ``axi_clk`` cycles),
       with ``adc_clk`` running or stopped
   * - ``CONTROL.LINK_RESET``
     - the link domain, after the words still queued are counted as dropped
     - set for 8 ``core_clk`` cycles

Every SRAM input is driven from a flip-flop without reset, so a reset never
moves a macro pin between clock edges. A write that is under way when a
reset is asserted completes on the next edge of its clock. For the delay
line this changes only settling turns, and a table write completes with its
AXI response lost to the reset.

With ``test_mode`` high every domain reset follows ``rst_n`` directly, and
``ADC_RESET`` and ``LINK_RESET`` have no effect, so shifting the register
file never clears a synchronizer (review R3).

The sine table, the delay lines and the history are never cleared, and the
pipeline registers have no reset, so the turns after any reset are settling
turns until the windows are full, exactly as after a clock stop.

No port accepts a transfer while the logic behind it is in reset: the AXI
ports are not ready during ``rst_n``, ``link_valid`` is low while the link
side is in reset, bit 65 of ``raw_out`` is low while the adc domain is in
reset, and samples are ignored.

A link reset halts delivery first. The halt withdraws the offer at a
``link_clk`` edge, and only once the link side has reported it does the
reset hold the link domain in reset (``link_valid`` low), wait for the
link side's delivery pointer to reach the core, count the words still
queued as dropped, and empty the FIFO. Words from turns that end while it
is set, or while it waits for the link side, are counted as dropped. A
request that comes while the link side still reports the previous halt
starts once that report has dropped.

The halt request follows the write of ``LINK_RESET`` by two ``core_clk``
cycles, and the link side withdraws the offer on the third ``link_clk``
edge after it. Words taken up to that edge count as delivered. Set while
``link_clk`` is stopped, a link reset therefore waits for the restart.
Until then the word on offer stays on the port and ``STATUS`` bit 3 reads
0, and words taken up to the third edge after the restart count as
delivered. A link reset that is set and cleared during the stop still
runs at the restart.

Clock stop and restart
----------------------

When ``adc_clk`` stops, the adc domain freezes. Turns whose half-turn
windows the stop interrupts (section Half-turn entries) are unclean or
dropped, and the next seven turns settle. Gains are held, because
calibration skips settling turns. x and y equal the reference model's from
the first turn that is not settling, which is the first whose window
follows the restart.

When ``link_clk`` stops, words queue in the 8-word link FIFO until it is
full, and later words are counted as dropped. When it restarts the queued
words are delivered in order. ``STATUS`` shows whether each clock is
running. Its bit for a clock reads 0 once the core has seen no edge of that
clock for six ``core_clk`` cycles. Only ``rst_n`` clears the monitors, so
the bits follow the clocks while ``ADC_RESET`` or ``LINK_RESET`` holds a
domain in reset.

The host may write the sine table and ``NCO_STEP`` only while the adc domain
is in reset, as seen through a synchronizer, so the NCO never reads a word
that is being written (review R4).
