# Ukdahl-BPM reference model

import math
from collections import deque
from dataclasses import dataclass, field

SAMPLES_PER_TURN = 64
TABLE_SIZE = 512
DELAY_SLOTS = 16
FIR_TAPS = 12
CHANNELS = 4
STREAMS = 8
UNITY_GAIN = 1 << 16


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def sine_table():
    words = []
    for index in range(TABLE_SIZE):
        angle = 2.0 * math.pi * index / TABLE_SIZE
        cosine = round(32767 * math.cos(angle))
        sine = round(32767 * math.sin(angle))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


@dataclass
class Config:
    nco_step: int = 0
    pilot_ref: int = 0x100000
    cal_shift: int = 10
    cal_enable: bool = False
    beam_coef: list = field(default_factory=lambda: [10923] * FIR_TAPS)
    pilot_coef: list = field(default_factory=lambda: [21845, 0, -21845, 0] * 3)
    poly_x: list = field(default_factory=lambda: [0, 16384, 0, 0])
    poly_y: list = field(default_factory=lambda: [0, 16384, 0, 0])


@dataclass
class Entry:
    half: int
    clean: bool
    samples: list
    point_ring: int
    first_ring: int
    write_edge: int
    exact: bool
    window: int


@dataclass
class Turn:
    number: int
    settling: bool
    div_sat: bool
    poly_sat: bool
    cal_on: bool
    x: int
    y: int
    gained: list
    gained_pilot: list
    gains: list
    ring_close: int
    clean: bool
    window_exact: bool
    window_first_ring: int


class AdcCapture:
    # Count samples, find the decimation points and write entries on edge e + 16

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = None
        self.aligned = False
        self.edge = 0
        self.pending = deque()
        self.closing = None
        self.window = 0

    def capture(self, marker):
        self.edge += 1
        previous = self.count

        # Complete a window when the sample after its last one is captured
        if previous in (31, 63):
            self.window += 1

        # Count the sample, from 0 after a reset
        if previous is None or marker:
            count = 0
        else:
            count = (previous + 1) % SAMPLES_PER_TURN
        if count == 0:
            self.aligned = bool(marker) and previous == 63
        self.count = count

        # Settle the clean bit of a half-1 entry on the sample after count 63
        if self.closing is not None:
            self.closing.clean = self.closing.clean and bool(marker)
            self.closing = None
        return count

    def point_half(self):
        if self.count == 31:
            return 0
        if self.count == 63:
            return 1
        return None

    def hold_entry(self, half, samples, point_ring, first_ring, exact):
        entry = Entry(half, self.aligned, samples, point_ring, first_ring, self.edge + 16, exact,
                      self.window % 8)
        self.pending.append(entry)
        if half == 1:
            self.closing = entry

    def written(self):
        entries = []
        while self.pending and self.pending[0].write_edge == self.edge:
            entries.append(self.pending.popleft())
        return entries


class Nco:
    # Phase of a sample with count n is n * step, bits 15..7 address the table

    def __init__(self, table, step):
        self.table = table
        self.step = step & 0xFFFF

    def lo(self, count):
        phase = (count * self.step) & 0xFFFF
        word = self.table[phase >> 7]
        return to_signed(word >> 16, 16), to_signed(word, 16)


def mixer(sample, cosine, sine):
    assert fits_signed(sample, 14)
    i_out = (sample * cosine + 2048) >> 12
    q_out = (sample * sine + 2048) >> 12
    assert fits_signed(i_out, 18) and fits_signed(q_out, 18)
    return i_out, q_out


class CicDecimator:
    # Three 33-bit integrators per sample, three combs per decimation point
    MASK = (1 << 33) - 1

    def __init__(self):
        self.reset()

    def reset(self):
        self.integrator = [0, 0, 0]
        self.comb_previous = [0, 0, 0]

    def integrate(self, value):
        first = (self.integrator[0] + value) & self.MASK
        second = (self.integrator[1] + first) & self.MASK
        third = (self.integrator[2] + second) & self.MASK
        self.integrator = [first, second, third]

    def decimate(self):
        third = self.integrator[2]
        comb1 = (third - self.comb_previous[0]) & self.MASK
        comb2 = (comb1 - self.comb_previous[1]) & self.MASK
        comb3 = (comb2 - self.comb_previous[2]) & self.MASK
        self.comb_previous = [third, comb1, comb2]
        return to_signed(comb3 >> 9, 24)


class ClockMonitor:
    # A stop of 8 periods or more makes the first window that completes after it unclean

    def __init__(self):
        self.marks = set()

    def stopped(self, periods, window):
        assert not 4 <= periods <= 7, "a stop of 4 to 7 periods may or may not be detected"
        if periods >= 8:
            self.marks.add(window % 8)

    def mark(self, entry):
        if entry.window in self.marks:
            entry.clean = False
            self.marks.discard(entry.window)

    def flush(self):
        self.marks.clear()


class TurnSequencer:
    # Pair half 0 with the following half 1, count gaps and settling turns

    def __init__(self):
        self.held = None
        self.clean_count = 0
        self.next_turn = 0
        self.gaps = 0

    def flush(self):
        if self.held is not None:
            self.gaps += 1
        self.held = None
        self.clean_count = 0

    def drop(self):
        self.gaps += 1
        self.clean_count = 0

    def accept(self, entry):
        if entry.half == 0:
            if self.held is not None:
                self.drop()
            self.held = entry
            return None
        if self.held is None:
            self.drop()
            return None

        # Pair the halves of one turn
        first = self.held
        self.held = None
        clean = first.clean and entry.clean
        if clean:
            self.clean_count = min(self.clean_count + 1, 7)
        else:
            self.clean_count = 0
            self.gaps += 1
        number = self.next_turn
        self.next_turn = (self.next_turn + 1) & 0xFFFFF
        return number, clean, self.clean_count < 7, first, entry


class FirEngine:
    # Keep sixteen half-turn samples per stream and run both coefficient sets

    def __init__(self, beam_coef, pilot_coef):
        for coefficient in beam_coef + pilot_coef:
            assert fits_signed(coefficient, 18)
        self.beam_coef = list(beam_coef)
        self.pilot_coef = list(pilot_coef)
        self.delay = [[0] * DELAY_SLOTS for _ in range(STREAMS)]
        self.point_ring = [None] * DELAY_SLOTS
        self.first_ring = [None] * DELAY_SLOTS
        self.exact = [False] * DELAY_SLOTS

    def write(self, index, entry):
        slot = index % DELAY_SLOTS
        for stream in range(STREAMS):
            self.delay[stream][slot] = entry.samples[stream]
        self.point_ring[slot] = entry.point_ring
        self.first_ring[slot] = entry.first_ring
        self.exact[slot] = entry.exact

    def filter(self, stream, newest, coefficients):
        accumulator = 0
        for tap in range(FIR_TAPS):
            accumulator += coefficients[tap] * self.delay[stream][(newest - tap) % DELAY_SLOTS]
        assert fits_signed(accumulator, 46)
        return sat((accumulator + 65536) >> 17, 24)

    def run(self, number, first, second):
        self.write(2 * number, first)
        self.write(2 * number + 1, second)
        newest = 2 * number + 1
        beam = []
        pilot = []
        for channel in range(CHANNELS):
            beam.append((self.filter(2 * channel, newest, self.beam_coef),
                         self.filter(2 * channel + 1, newest, self.beam_coef)))
            pilot.append((self.filter(2 * channel, newest, self.pilot_coef),
                          self.filter(2 * channel + 1, newest, self.pilot_coef)))
        return beam, pilot

    def window(self, number):
        # Tell whether the window holds 12 exact half-turn samples in ring order
        slots = [(2 * number + 1 - tap) % DELAY_SLOTS for tap in range(FIR_TAPS)]
        rings = [self.point_ring[slot] for slot in slots]
        if None in rings:
            return False, None
        ordered = all(rings[tap] - rings[tap + 1] == 32 for tap in range(FIR_TAPS - 1))
        exact = ordered and all(self.exact[slot] for slot in slots)
        return exact, self.first_ring[slots[-1]]


def cordic_magnitude(x_in, y_in):
    assert fits_signed(x_in, 24) and fits_signed(y_in, 24)
    x_value, y_value = x_in, y_in
    if x_value < 0:
        x_value, y_value = -x_value, -y_value

    # Rotate the vector onto the x axis
    for step in range(16):
        if y_value >= 0:
            x_value, y_value = x_value + (y_value >> step), y_value - (x_value >> step)
        else:
            x_value, y_value = x_value - (y_value >> step), y_value + (x_value >> step)
        assert fits_signed(x_value, 26) and fits_signed(y_value, 26)

    return usat((x_value * 19898 + 16384) >> 15, 24)


class CalLoop:
    # Integrate the pilot error into 34-bit gain integrators

    def __init__(self):
        self.integrator = [UNITY_GAIN << 16] * CHANNELS

    def gains(self):
        return [value >> 16 for value in self.integrator]

    def update(self, gained_pilot, pilot_ref, shift):
        for channel in range(CHANNELS):
            error = pilot_ref - gained_pilot[channel]
            self.integrator[channel] = usat(self.integrator[channel] + (error << shift), 34)


def gain_apply(gain, amplitude):
    assert fits_unsigned(gain, 18) and fits_unsigned(amplitude, 24)
    return usat((gain * amplitude) >> 16, 24)


def divider(difference, total):
    if total == 0:
        return 0, True
    quotient = (abs(difference) << 17) // total
    saturated = quotient > (1 << 17) - 1
    quotient = min(quotient, (1 << 17) - 1)
    ratio = -quotient if difference < 0 else quotient
    assert fits_signed(ratio, 18)
    return ratio, saturated


def poly_correct(ratio, coefficients):
    for coefficient in coefficients:
        assert fits_signed(coefficient, 18)
    c0, c1, c2, c3 = coefficients
    saturated = False
    value = c3
    for coefficient in (c2, c1, c0):
        unclamped = ((value * ratio) >> 17) + coefficient
        value = sat(unclamped, 20)
        saturated = saturated or value != unclamped
    return value, saturated


class Position:
    # Gain the amplitudes, form the ratios and correct them

    def __init__(self, poly_x, poly_y):
        self.poly_x = list(poly_x)
        self.poly_y = list(poly_y)

    def run(self, gains, beam, pilot):
        gained = [gain_apply(gains[channel], beam[channel]) for channel in range(CHANNELS)]
        gained_pilot = [gain_apply(gains[channel], pilot[channel]) for channel in range(CHANNELS)]
        a, b, c, d = gained

        # Form the sum and the differences
        total = a + b + c + d
        delta_x = (a + d) - (b + c)
        delta_y = (a + b) - (c + d)
        assert fits_unsigned(total, 26) and fits_signed(delta_x, 26) and fits_signed(delta_y, 26)

        # Divide and correct each axis
        ratio_x, div_x = divider(delta_x, total)
        ratio_y, div_y = divider(delta_y, total)
        x_out, poly_x = poly_correct(ratio_x, self.poly_x)
        y_out, poly_y = poly_correct(ratio_y, self.poly_y)
        return gained, gained_pilot, x_out, y_out, div_x or div_y, poly_x or poly_y


def link_tx(turn):
    word = (turn.number & 0xFFFFF) << 44
    word |= int(turn.settling) << 43
    word |= int(turn.div_sat) << 42
    word |= int(turn.poly_sat) << 41
    word |= int(turn.cal_on) << 40
    word |= (turn.x & 0xFFFFF) << 20
    word |= turn.y & 0xFFFFF
    return word


def history_writer(turn):
    words = [((turn.number & 0xFF) << 24) | value for value in turn.gained]
    words.append(((turn.number & 0xFFF) << 20) | (turn.x & 0xFFFFF))
    flags = (int(turn.settling) << 3) | (int(turn.div_sat) << 2) | (int(turn.poly_sat) << 1) | int(turn.cal_on)
    words.append((flags << 28) | ((turn.number & 0xFF) << 20) | (turn.y & 0xFFFFF))
    return words


@dataclass
class Event:
    kind: int
    ring: int
    skip: int


class Bpm:
    # Run a ring sample stream with adc stops and adc resets through the whole chain

    def __init__(self, config, table=None):
        self.config = config
        self.nco = Nco(table or sine_table(), config.nco_step)
        self.capture = AdcCapture()
        self.cic = [CicDecimator() for _ in range(STREAMS)]
        self.monitor = ClockMonitor()
        self.sequencer = TurnSequencer()
        self.fir = FirEngine(config.beam_coef, config.pilot_coef)
        self.cal = CalLoop()
        self.position = Position(config.poly_x, config.poly_y)
        self.turns = []
        self.recent_rings = deque(maxlen=96)
        self.recent_points = deque(maxlen=4)

    def adc_reset(self):
        self.capture.reset()
        for decimator in self.cic:
            decimator.reset()
        self.recent_rings.clear()
        self.recent_points.clear()

    def process_turn(self, number, clean, settling, first, second):
        beam_vectors, pilot_vectors = self.fir.run(number, first, second)
        window_exact, window_first_ring = self.fir.window(number)
        beam = [cordic_magnitude(*vector) for vector in beam_vectors]
        pilot = [cordic_magnitude(*vector) for vector in pilot_vectors]

        # Take the gains updated by the turns before this one
        gains = self.cal.gains()
        gained, gained_pilot, x_out, y_out, div_sat, poly_sat = self.position.run(gains, beam, pilot)
        cal_on = self.config.cal_enable
        if cal_on and not settling:
            self.cal.update(gained_pilot, self.config.pilot_ref, self.config.cal_shift)

        assert fits_signed(x_out, 20) and fits_signed(y_out, 20)
        turn = Turn(number, settling, div_sat, poly_sat, cal_on, x_out, y_out, gained, gained_pilot, gains,
                    second.point_ring, clean, window_exact, window_first_ring)
        self.turns.append(turn)

    def deliver(self, entry):
        self.monitor.mark(entry)
        paired = self.sequencer.accept(entry)
        if paired is not None:
            self.process_turn(*paired)

    def contiguous(self):
        # Tell whether the three CIC intervals behind this point are 32 unbroken ring samples each
        if len(self.recent_points) < 4 or len(self.recent_rings) < 96:
            return False
        spaced = self.recent_points[-1] - self.recent_points[0] == 96
        return spaced and self.recent_rings[-1] - self.recent_rings[0] == 95

    def sample(self, ring, marker, channels):
        self.recent_rings.append(ring)
        count = self.capture.capture(marker)
        cosine, sine = self.nco.lo(count)
        for channel in range(CHANNELS):
            i_out, q_out = mixer(channels[channel], cosine, sine)
            self.cic[2 * channel].integrate(i_out)
            self.cic[2 * channel + 1].integrate(q_out)

        # Decimate and hold the entry until its write edge
        half = self.capture.point_half()
        if half is not None:
            samples = [decimator.decimate() for decimator in self.cic]
            self.recent_points.append(self.capture.edge)
            self.capture.hold_entry(half, samples, ring, self.recent_rings[0], self.contiguous())

        for entry in self.capture.written():
            self.deliver(entry)

    def run(self, ring_samples, events):
        events = sorted(events, key=lambda event: event.ring)
        starts = {event.ring: event for event in events}
        assert len(starts) == len(events), "two events on one ring sample"

        # Start as after an adc reset released on the second edge
        self.adc_reset()
        resume = 2
        for ring, (marker, channels) in enumerate(ring_samples):
            event = starts.get(ring)
            if event is not None:
                assert ring >= resume, "event inside a stop"
                self.monitor.stopped(event.skip, self.capture.window)
                if event.kind == 0:
                    resume = ring + event.skip
                else:
                    self.adc_reset()
                    self.sequencer.flush()
                    self.monitor.flush()
                    resume = ring + event.skip + 2
            if ring < resume:
                continue
            self.sample(ring, marker, channels)
        return self.turns
