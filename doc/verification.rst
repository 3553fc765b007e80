Ukdahl-BPM verification
=======================

The testbench checks the block against a reference model,
``model/bpm_model.py``, which computes every turn of the specification bit
for bit from the ADC samples, the turn marker and the stops and resets of
``adc_clk``. The generator ``model/make_cases.py`` runs the model on seven
scenarios and writes the stimulus and the expected turns to ``tests/cases/``,
where the testbench reads them with ``$readmemh``.

Reference model
---------------

The model follows the data path sample by sample, in plain integer
arithmetic. Each unit of the RTL has a class or a function of the same name.

.. list-table::
   :header-rows: 1

   * - model
     - RTL unit
     - what it computes
   * - ``AdcCapture``
     - ``adc_capture``
     - sample count, aligned turns, decimation points, clean bits, entry
       write on edge e + 16
   * - ``Nco``, ``mixer``
     - ``nco``, ``mixer``
     - table address from ``count * NCO_STEP``, rounded I and Q
   * - ``CicDecimator``
     - ``cic_decimator``
     - 33-bit integrators and combs, bits 32 to 9 of the last comb
   * - ``ClockMonitor``
     - ``clock_monitor``
     - marks the entry of the first window completed after a stop of 8
       periods or more
   * - ``TurnSequencer``
     - ``turn_sequencer``
     - pairing, dropped entries, clean count, settling, turn numbers,
       ``GAPS``
   * - ``FirEngine``
     - ``fir_engine``
     - sixteen half-turn samples per stream, beam and pilot sets
   * - ``cordic_magnitude``
     - ``cordic_magnitude``
     - 16-step vectoring CORDIC and its gain correction
   * - ``CalLoop``
     - ``cal_loop``
     - 34-bit gain integrators
   * - ``Position``, ``divider``, ``poly_correct``
     - ``position``, ``divider``, ``poly_correct``
     - gained amplitudes, ratios with saturation, Horner polynomial
   * - ``link_tx``, ``history_writer``
     - ``link_tx``, ``history_writer``
     - link word and history word formats
   * - ``Bpm``
     - ``bpm``
     - one ring sample stream with its events

The adc-to-core FIFO is not modelled, so entries reach the sequencer in the
order in which they are written. A stop of ``adc_clk`` skips the ring samples
that it covers, and the edge count that places an entry write counts only
the edges that happen. An adc soft reset clears the sample count, the
pending entries and the CIC state, the sequencer's held half and its clean
count. The gains, the FIR delay line and the turn number are kept.

Where the specification leaves a detail open, the model settles it as
follows, and the RTL must do the same:

* The first sample after any adc reset gets count 0 and NCO phase 0.
* The first comb subtracts ``I3`` at the previous decimation point.
* The phase of a sample is ``count * NCO_STEP``, also where the count wraps
  from 63 to 0 without a marker. A phase accumulator restarted only by the
  marker gives the same phase when ``NCO_STEP`` is a multiple of 1024, as in
  every case here.
* A half that the sequencer holds when a FIFO flush clears it counts as one
  gap. An entry whose write edge has not come when the adc domain is reset
  is lost and not counted. Entries written before a stop are taken to reach
  the sequencer before the flush of an adc reset during that stop.
* The stop mark goes to the entry of the first window that completes after
  the stop, found by its window number, even when an entry written before the
  stop is read after the monitor reports it.
* When ``S`` is 0 the ratio is 0 and the division flag is set. Otherwise
  the flag is set when ``abs(D)`` is at least ``S``.
* The polynomial flag is set when any of the three ``sat_20`` steps clamps.
* The FIR delay line starts at zero. The delay-line SRAM is never cleared,
  so x, y, the amplitudes and the two saturation flags of settling turns
  after a core reset need not match.

A window completes when the sample after its last sample is captured, so a
stop between a decimation point and the entry write marks the next half,
whose samples it interrupts. The generator checks that no turn outside the
settling count has a gap in its window.

Regenerating the cases
----------------------

Run the generator from the project root with Python 3.11 and no other
packages::

    python3 model/make_cases.py

The seed is fixed, so every run writes the same files. For each scenario the
generator prints the turns, the settling turns, the first non-settling turn
after the last event, the gap count, the range of x and y, the final gains
and the largest distance between the measured and the simulated beam
position. It stops with an assertion error, before writing that scenario,
when the model leaves a width or a saturation range, when a stop or reset is
not followed by a non-settling turn before the next event, when a
non-settling turn has a stop or a reset in its window (except for the case
above), when the gains move with calibration off, or when the calibration
scenario does not converge.

Stimulus
--------

The ADC samples come from a four-button pickup. The beam signal is at the
ninth revolution harmonic (9 periods in 64 samples, ``NCO_STEP`` 9216), so
the NCO is exact and the mixer product at twice the frequency falls on a
CIC null. The pilot tone is at harmonic 9.5, so after the mixer it rotates
by 90 degrees from one half-turn sample to the next, where the reset pilot
set has gain 1 and the beam set a null.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - button amplitude
     - 3000 counts times ``1 + (sx * x + sy * y) / 16384 um``, with
       (sx, sy) = (1, 1), (-1, 1), (-1, -1), (1, -1) for buttons A to D
   * - pilot amplitude
     - 800 counts on every button
   * - channel gain errors, A to D
     - +2.1%, -1.3%, +3.4%, -2.7%, applied to beam and pilot
   * - noise
     - Gaussian, 0.5 counts RMS (none in ``calibration``)
   * - beam position
     - x = 60 + 250 sin(2 pi t / 170 + 0.4) um, y = 40 - 180 cos(2 pi t
       / 230) um, t in turns (fixed at 150, -80 um in ``calibration``)
   * - samples
     - rounded and clipped to 14 bits

The ``limits`` scenario has no pickup. With ``NCO_STEP`` at 0 the mixer sees
a constant phase, so Q is exactly 0 and each channel's I follows its ADC
level. The levels are held for whole turns and are listed below. Its beam
FIR set is 131071 three times, -131071 twice, -130815 and six zeros, so a
level of ``v`` counts gives a beam amplitude near ``v``, while a step
between full-scale levels drives the FIR into saturation. The gains are
written as 163840, 209715, 255590 and 137626 with calibration off, so the
saturated amplitudes also clamp in the gain multiplier.

.. list-table::
   :header-rows: 1

   * - ring turns
     - levels A, B, C, D (counts)
     - limit reached
   * - 0 to 39, 112 to 149
     - magnitudes 2000 (1 + s)(1 ± u) and 2000 (1 - s)(1 ± u), B and D
       negative, with s and u sine sweeps of 23 and 17 turns
     - both ratios swept over -1 to +1
   * - 40 to 51
     - 1, -1, 700, -300
     - beam vectors (1, 0) and (-1, 0), where the first CORDIC step leaves
       Y at -1
   * - 52 to 63
     - 0, 0, 0, 0
     - sum 0, ratio 0 with the division flag
   * - 64 to 87
     - C and D at 0, then A and B at 0
     - ratio y clamped to +131071 and to -131071
   * - 88 to 111
     - ±8191, alternating sign by channel and every four turns
     - FIR output at both full-scale values, gained amplitudes clamped

The button scale of 16384 um matches the reset polynomial (``c1`` = 16384),
so x and y follow the beam in micrometres once the gains are calibrated.
The chain gives about 256 counts of beam amplitude and 187 of pilot
amplitude per ADC count (mixer 4, CIC 64 at DC and 46.7 at the pilot
frequency). Every configuration therefore sets ``PILOT_REF`` to 0x247F7, the
pilot amplitude of an ideal channel, and the gains settle near 65536 / (1 +
error). The reset value 0x100000 would need gains beyond the Q2.16 range at
these levels. ``CAL_SHIFT`` is 12 (13 in ``calibration``), so a gain error
decays by 14% (29%) per turn.

The reset pilot set has only a first-order null at DC, so the amplitude
ramp of a moving beam leaks into the pilot amplitudes with a sign that
alternates from turn to turn. For this reason the gains of the moving-beam
scenarios change by up to about 20 LSB from one turn to the next.

Case files
----------

Every file begins with a comment line and holds one hexadecimal word per
line. ``sine_table.hex`` serves every scenario, and each scenario NAME has the five
other files.

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - contents
   * - ``sine_table.hex``
     - 8
     - 512 words {cos, sin}, each ``round(32767 * cos(2 pi i / 512))`` and
       the same for sin
   * - ``NAME.config.hex``
     - 12
     - register writes {address[15:0], data[31:0]} made while the adc
       domain is held in reset, ended by ``FFFFFFFFFFFF``
   * - ``NAME.ring.hex``
     - 15
     - one ring sample per line, {marker, a, b, c, d} with 14 bits per
       channel, the marker on every 64th sample from sample 0
   * - ``NAME.events.hex``
     - 16
     - {kind[3:0], ring[27:0], skip[31:0]}, kind 0 a stop of ``adc_clk``,
       kind 1 an adc soft reset during a stop, ended by 16 F
   * - ``NAME.expect.hex``
     - 66
     - one line per turn, {link word, ga_a .. ga_d [23:0], g_a .. g_d
       [17:0], ring index of the count-63 sample [31:0]}, ended by 66 F
   * - ``NAME.meta.hex``
     - 8
     - ring samples, turns, events, first non-settling turn after the last
       event (after the start when there is none), expected ``GAPS``,
       ended by ``FFFFFFFF``

The configuration of ``cal_off`` loads the polynomial registers and sets
``APPLY`` bit 1, so turn 0 takes the new set. The configuration of
``limits`` also loads the beam taps and sets both ``APPLY`` bits, then
writes the four gains and ``NCO_STEP`` 0. Every configuration writes
``CONTROL`` last, with ``ADC_RESET`` still set and
``CAL_ENABLE`` as the scenario needs. The testbench clears only
``ADC_RESET`` to start the run, with the first edge of ``adc_clk`` on ring
sample 0. The first sample that counts is ring sample 2, and after an adc
reset it is the sample ``ring + skip + 2``. Each ring ends 24 samples into a
turn, after the last half-1 entry has been written, and the testbench stops
``adc_clk`` after the last sample so that no further turn is formed.

The testbench compares x, y and the gained amplitudes on non-settling turns
only. The turn number, the settling and calibration flags and the gains
must match on every turn.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - scenario
     - ring turns
     - events
     - purpose
   * - ``workload``
     - 260
     - none
     - sustained turns with calibration, for throughput, latency and power
   * - ``adc_stops``
     - 301
     - 22 stops
     - stops of 8 to 1500 periods at random phases, four of them whole
       turns, before markers and between decimation points and their entry
       writes
   * - ``short_stops``
     - 153
     - 14 stops
     - stops of 1 to 3 periods, which only the clean bits catch, including
       two-period stops that hide a marker and stops that bring the next
       marker in at count 61 or 62
   * - ``calibration``
     - 150
     - none
     - channel B 2% high from turn 40, with a still beam and no noise, to
       show that the loop closes
   * - ``cal_off``
     - 150
     - none
     - calibration disabled, the gains stay at 65536, and a polynomial set
       with all four terms (x: 25, 16384, -3000, 30000, y: -40, 16100,
       2500, -26000) applied before the first turn
   * - ``adc_resets``
     - 150
     - 10 resets
     - adc soft resets of 20 to 200 periods at random phases, one just
       after a half-0 entry has been written
   * - ``limits``
     - 150
     - none
     - DC levels with ``NCO_STEP`` 0 and calibration off, which reach the
       FIR, CORDIC, gain and ratio limits, with the polynomial sets x:
       90000, -131072, 131071, -100000 and y: -120000, 131071, -131072,
       125000

The generator reports these figures.

.. list-table::
   :header-rows: 1

   * - scenario
     - turns
     - settling
     - first non-settling after the last event
     - ``GAPS``
     - final gains A to D
   * - ``workload``
     - 259
     - 7
     - 7
     - 2
     - 64198, 66387, 63376, 67367
   * - ``adc_stops``
     - 219
     - 171
     - 212
     - 48
     - 64195, 66423, 63387, 67332
   * - ``short_stops``
     - 138
     - 107
     - 131
     - 32
     - 64208, 66381, 63397, 67345
   * - ``calibration``
     - 149
     - 7
     - 7
     - 2
     - 64186, 65095, 63378, 67356
   * - ``cal_off``
     - 149
     - 7
     - 7
     - 2
     - 65536, 65536, 65536, 65536
   * - ``adc_resets``
     - 121
     - 77
     - 93
     - 21
     - 64185, 66412, 63392, 67348
   * - ``limits``
     - 149
     - 7
     - 7
     - 2
     - 163840, 209715, 255590, 137626

Every run starts with two gaps. The first counted sample leaves a partial
turn whose half-0 entry is dropped, and turn 0 is unclean because the sample
before its marker had count 61. Turn 7 is the first non-settling turn.

In ``calibration`` the gain of channel B is 66408 before the step and stays
between 65094 and 65096 from turn 60, 21 turns after the step, to the end.
The ratio is 1.0202 against the step of 1.02, where the difference comes
from the rounding of the samples to 14 bits.

In ``limits`` the non-settling turns hold 24 FIR outputs at +8388607 and 23
at -8388608, 18 beam vectors (1, 0) or (-1, 0), 70 clamped gained
amplitudes, 9 turns with a sum of 0 and 21 turns with a clamped ratio. The
generator stops when any of these counts is 0.

Testbench runs
--------------

Each run starts with a chip reset, with every clock toggling for at least
eight cycles while ``rst_n`` is low, so every asynchronous clear acts even
from a random start state. The link port is judged from the second
``link_clk`` edge on, and outside ``rst_n`` every ``link_clk`` edge fails
the run if ``link_valid`` fell less than one ``link_clk`` period before
it, since a fall between edges can only come from the asynchronous link
reset. All ten runs together take under 6 s on the RTL, and they pass from
random, all-ones and all-zeros start states.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the ``workload`` case, history, ``FIGURE turn_latency_cycles``
   * - ``test=throughput``
     - the ``workload`` case with core_clk and axi_clk 1% slow,
       ``FIGURE turn_interval_cycles``
   * - ``test=stops``, ``test=stops +seed=2``
     - ``adc_stops`` with link_clk stops and ``link_ready`` toggling, gains
       held through every stop, then ``short_stops``
   * - ``test=resets``
     - ``adc_resets``, link and adc soft resets swept over transfers,
       ``STATUS`` bits 0 and 1 set 1 us into an ``ADC_RESET`` and a
       ``LINK_RESET`` held for 1.5 us with both clocks running, resets
       together from a random state, ``rst_n`` swept over transfers
   * - ``test=registers``
     - reset values, access, refusals, a table read issued -3 to +3
       axi_clk cycles from a write of another table word with the adc
       domain in reset, then collisions and boundaries with the ``cal_off``
       case running
   * - ``test=link``
     - ``rst_n`` released with link_clk stopped, a link reset with the FIFO
       full during a stop, link resets written 1.0 to 2.3 ns before
       link_clk restarts, resets against offered words, and ``rst_n`` in
       test mode
   * - ``test=calibration``
     - ``cal_off`` with unity gains, then ``calibration``, then 24
       repetitions that set and clear ``CAL_ENABLE`` and change
       ``PILOT_REF`` or ``CAL_SHIFT`` at 0 to 69 cycles after a turn word,
       whose four gains must agree with the turns that have bit 40 set
   * - ``test=limits``
     - the ``limits`` case, with the history of every turn compared
   * - ``test=long``
     - the ``cal_off`` ring played 15 times, 2249 turns

The last part of ``test=link`` holds ``test_mode`` at 1 with ``scan_en``
at 0, so every domain reset follows ``rst_n`` directly. It leaves the link
FIFO's write pointer at 8, stops link_clk and pulses ``rst_n``. STATUS must
show no domain in reset, ``CONTROL.ADC_RESET`` and ``LINK_RESET`` must have
no effect, and no word may be offered in the 40 link_clk cycles after the
restart.

In ``test=registers``, with the adc domain in reset, the testbench reads
table word 40 while it writes table word 41, the read issued from 3
axi_clk cycles before the write to 3 after it. Where both requests are
taken in the same core_clk cycle, the table address flip-flops hold the
write's address in the cycle before the read reaches the SRAM, so the read
returns word 40 only if its own address is loaded when it is issued. Each
read must return word 40 and word 41 must read back as written.

``test=long`` plays the first 150 turns of the ``cal_off`` ring over and
over, so the turn number passes 2048. After the first pass, turn ``T`` is
ring turn ``(T + 1) mod 150`` of its pass and equals model turn ``(T + 1)
mod 150 - 1`` once that is 7 or more, because the CIC and FIR windows then
lie within one pass. Every 40 turns the testbench applies a random
polynomial set, and checks each word against its own position arithmetic
from the model's amplitudes and the set that ``POLY_TURN`` names. Past turn
2060 it applies the FIR set again and requires ``COEF_TURN`` to name a turn
after 2048. It also compares the history records of the last 16 turns.

What no run can show
--------------------

Some parts of the RTL cannot be reached, or cannot be seen, at the ports.

* The polynomial never clamps. With 18-bit coefficients and a ratio of at
  most 131071 in magnitude, every step stays within -524285 to 524285, so
  the polynomial flag is always 0.
* The CORDIC magnitude is never negative and never reaches ``2**24``,
  because X is at least 0 after the half-plane flip and the largest input
  vector has a magnitude below 11.9 million.
* A table read never waits for a table write, since both requests reach
  the register file on axi_clk edges and a read is issued one core_clk
  cycle after it is taken.
* A divider that keeps running after its last quotient bit changes its
  ratio and flag 32 cycles later. Both dividers always start together, and
  the position unit reads their results before that, so no output changes.
  For the same reason a divider whose done flag also rises on each earlier
  busy cycle changes nothing, since the position unit takes the two flags
  together and the other divider's rises only on the last cycle (mutant
  111 of the sign-off draw survives for this, and mutant 108, a divider
  that keeps running, for the sentence before).
* The history writer's read done flag rises only for a read that the
  register file has issued and waits for, so a read reply that ignores the
  register file's own state changes nothing (mutant 90).
* The first stage of the link FIFO's write-pointer synchronizer holds the
  pointer while the link side is in reset only until the next link_clk
  edge. In functional mode the link reset is released on the second such
  edge, by which time the stage holds the pointer after reset. Only the
  ``test_mode`` part of ``test=link`` can show a missing reset there.
