#!/usr/bin/env python3
# Amudarya-TBC reference model

import argparse
import math
import os
import sys

from coefficients import COEF_BASE, PHASES, ROWS, TAPS, linear_rows

LINE = 1820
OUTPUT_SAMPLES = 910
STORE = 3072
INDEX_MODULUS = 1 << 16
TIME_MODULUS = 1 << 24
LINE_NUMBER_MODULUS = 1024

# Candidate and measurement offsets from the first sample below the slice
CONFIRM = 31
TIP_FIRST, TIP_LAST = 16, 47
BURST_FIRST, BURST_LAST = 160, 223
HOLD_LAST = 255
HYSTERESIS = 16
LEVEL_MIN = 64
SPLIT_LIMIT = 384

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

K1 = 604127268
K2 = 663876
K3 = 1327752
K4 = 1208254536

SEARCH, SECOND, LOCKED = "SEARCH", "SECOND", "LOCKED"

# Line start and drop rules of a channel that has the output bus to itself
# A line holds its channel from its header to its last sample. Alone on the bus that is 911 words
# at one word per clk_half cycle, 444 ADC cycles at the nominal clocks, less the words still in the
# output FIFO and more the fetch at the line start, so the model takes any time from 400 to 480.
LONE_BUSY = (400, 480)
START_LIMIT = 2880
DECISION_MARGIN = 40

REGISTERS = {
    0x0002: ("window", 0x3FF),
    0x0003: ("head_switch", 0xFFFF),
    0x0004: ("guard", 0xF),
    0x0005: ("slice", 0x3FF),
    0x0006: ("burst_min", 0xFFFF),
}


def wrap(value, bits):
    modulus = 1 << bits
    value %= modulus
    if value >= modulus >> 1:
        value -= modulus
    return value


class Settings:
    """Register file and coefficient bank, at their reset values."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.window = 128
        self.head_switch = 1024
        self.guard = 4
        self.slice = 160
        self.burst_min = 64
        self.rows = linear_rows(taps)

    def copy(self):
        other = Settings(self.taps)
        other.__dict__.update(self.__dict__)
        other.rows = [list(row) for row in self.rows]
        return other

    def apply(self, commands):
        """Carry out ring write commands. Reads and unused addresses change nothing."""
        for command in commands:
            if not command >> 31:
                continue
            address = (command >> 16) & 0x7FFF
            data = command & 0xFFFF
            if address in REGISTERS:
                name, mask = REGISTERS[address]
                setattr(self, name, data & mask)
            elif COEF_BASE <= address < COEF_BASE + 16 * ROWS:
                row, tap = divmod(address - COEF_BASE, 16)
                if tap < self.taps:
                    self.rows[row][tap] = wrap(data, 12)
        return self


def cordic_phase(i_sum, q_sum, angles=CORDIC_ANGLES):
    """Burst phase in 1/2048 turn of the vector (I, -Q)."""
    x_in, y_in = i_sum, -q_sum
    z = 0
    if x_in < 0:
        x_in, y_in, z = -x_in, -y_in, 32768
    x, y = 32 * x_in, 32 * y_in
    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((z + 16) >> 5) % 2048


class Reference:
    """An issued reference. The unwrapped time (1/256 sample from the first sample of the run)
    finds the samples of a line in the stream and cross-checks the 12-bit line-store address."""

    def __init__(self, time, addr, predicted, unwrapped, issued):
        self.time = time
        self.addr = addr
        self.predicted = predicted
        self.unwrapped = unwrapped
        self.issued = issued
        self.number = None
        self.edge = None
        self.phase = None
        self.sch_error = None
        self.split = False
        self.cycle = 0

    def __str__(self):
        kind = "predicted" if self.predicted else "measured"
        if self.split:
            kind = "split"
        text = (f"ref {self.number:3d} at sample {self.issued:6d}: T=0x{self.time:06x} "
                f"({self.time / 256:9.3f}) addr {self.addr:4d} {kind}")
        if self.edge is not None:
            text += f" E=0x{self.edge:06x}"
        if self.phase is not None:
            text += f" ph={self.phase:4d} e={self.sch_error:5d}"
        return text


class Candidate:
    def __init__(self, start, edge, edge_unwrapped, addr):
        self.start = start
        self.edge = edge
        self.edge_unwrapped = edge_unwrapped
        self.addr = addr
        self.tip_sum = 0
        self.tip_clean = True
        self.blank_sum = 0
        self.burst_clean = True
        self.i_sum = 0
        self.q_sum = 0


class Measurement:
    """Sync slicer, edge measurement and acquisition of one channel."""

    def __init__(self, settings):
        self.settings = settings
        self.slice = settings.slice
        self.low = 0
        self.sch = 0
        self.sch_valid = False
        self.burst_last = 0
        self.burst_last_valid = False
        self.burst_half = 0
        self.state = SEARCH
        self.predicted_count = 0
        self.expected = 0
        self.expected_unwrapped = 0
        self.previous = None
        self.after_split = False
        self.candidate = None
        self.last_sample = None
        self.levels = []

    def issue(self, reference, events):
        self.previous = reference
        events.append(("ref", reference))

    def restart(self, i, events):
        self.state = SEARCH
        self.previous = None
        self.after_split = False
        self.burst_last_valid = False
        events.append(("restart", i))

    def in_window(self, time):
        return abs(wrap(time - self.expected, 24)) <= 256 * self.settings.window

    def finish(self, i, events):
        candidate = self.candidate

        # Update levels
        tip = candidate.tip_sum // 32
        blank = candidate.blank_sum // 64
        if candidate.tip_clean and candidate.burst_clean and blank - tip >= LEVEL_MIN:
            self.slice = (tip + blank) // 2
            self.levels.append((i, tip, blank, self.slice))

        # Refine with the burst
        edge = candidate.edge
        time, unwrapped, addr = edge, candidate.edge_unwrapped, candidate.addr
        phase = error = None
        split = False
        jump = refine = 0
        usable = (candidate.burst_clean
                  and abs(candidate.i_sum) + abs(candidate.q_sum) >= self.settings.burst_min)
        if usable:
            phase = cordic_phase(candidate.i_sum, candidate.q_sum)
            burst_time = (256 * ((candidate.start - 1) % INDEX_MODULUS + 161)) - phase
            distance = (burst_time - edge) % 2048
            offset = distance % 1024

            # A burst that moved against the edge since the last usable one marks a head switch after the edge
            moved = wrap(distance - self.burst_last - 1024 * self.burst_half, 11)
            split = self.burst_last_valid and abs(moved) > SPLIT_LIMIT

            # Move a split edge onto the new time base by the burst's move and the refinement of the
            # last usable burst
            if split:
                refine = wrap(16 * (self.burst_last % 1024) - self.sch, 14) >> 4
                jump = wrap(moved + refine, 11)
            self.burst_last = distance
            self.burst_half = 1
            self.burst_last_valid = not split
            if split:
                error = 0
            elif not self.sch_valid:
                self.sch = 16 * offset
                self.sch_valid = True
                error = 0
            else:
                error = wrap(16 * offset - self.sch, 14)
                self.sch = (self.sch + (error >> 4)) % 16384
            shift = jump if split else error >> 4
            time = (edge + shift) % TIME_MODULUS
            unwrapped = candidate.edge_unwrapped + shift
            addr = (candidate.addr + wrap((time >> 8) - (edge >> 8), 16)) % STORE
        else:
            self.burst_half ^= 1

        self.finished = (time, addr, unwrapped, edge, candidate.edge_unwrapped, phase, error, split, refine)

    def conclude(self, i, events):
        # Issue the reference at the end of the hold-off
        time, addr, unwrapped, edge, edge_unwrapped, phase, error, split, refine = self.finished
        reference = Reference(time, addr, False, unwrapped, i)
        reference.edge = edge
        reference.phase = phase
        reference.sch_error = error
        reference.split = split

        # Give the whole subcarrier cycles, modulo 4 in -2 to 1, by which a measured edge after a
        # split one lies from its expected time
        if self.after_split:
            reference.cycle = wrap(((time - self.expected + 1024) % 8192) >> 11, 2)

        # Advance the acquisition state, stepping by the period from before a switch until a
        # measured reference follows it
        if self.state == SEARCH:
            self.state = SECOND
            step, step_unwrapped = 256 * LINE, 256 * LINE
        else:
            second = self.state == SECOND
            self.state = LOCKED
            self.predicted_count = 0
            if split and second:
                # Step a split T(1) by E + r - T(0), where r is the refinement of the last usable burst
                # against sch that its jump carries. E and T(0) lie on the time base before the switch,
                # and with r both ends carry that burst's refinement, so the step is the line period
                # alone, without the part of a change of tape speed that sch has not yet followed.
                step = (edge + refine - self.previous.time) % TIME_MODULUS
                step_unwrapped = edge_unwrapped + refine - self.previous.unwrapped
            elif split or self.after_split:
                step = self.expected - self.previous.time
                step_unwrapped = self.expected_unwrapped - self.previous.unwrapped
            else:
                step = time - self.previous.time
                step_unwrapped = unwrapped - self.previous.unwrapped
        self.expected = (time + step) % TIME_MODULUS
        self.expected_unwrapped = unwrapped + step_unwrapped
        self.after_split = split
        self.issue(reference, events)

    def window_passed(self, i, events):
        if self.state == SECOND:
            self.restart(i, events)
            return
        self.predicted_count += 1
        if self.predicted_count == 4:
            self.restart(i, events)
            return
        self.burst_half ^= 1
        previous = self.previous
        addr = (previous.addr + wrap((self.expected >> 8) - (previous.time >> 8), 16)) % STORE
        reference = Reference(self.expected, addr, True, self.expected_unwrapped, i)

        # After a split, the predicted time is known only to whole subcarrier cycles, so its line
        # is placed from the next reference
        reference.split = self.after_split
        self.expected = (2 * self.expected - previous.time) % TIME_MODULUS
        self.expected_unwrapped = 2 * self.expected_unwrapped - previous.unwrapped
        self.issue(reference, events)

    def step(self, i, x, flag):
        events = []
        index = i % INDEX_MODULUS

        # Slice with hysteresis
        fell = False
        if self.low == 0 and x < self.slice:
            self.low = 1
            fell = True
        elif self.low == 1 and x >= self.slice + HYSTERESIS:
            self.low = 0

        candidate = self.candidate
        if candidate is not None:
            c = i - candidate.start
            if TIP_FIRST <= c <= TIP_LAST:
                candidate.tip_sum += x
                candidate.tip_clean = candidate.tip_clean and not flag
            if BURST_FIRST <= c <= BURST_LAST:
                candidate.blank_sum += x
                candidate.burst_clean = candidate.burst_clean and not flag
                j = (c - BURST_FIRST) % 8
                if j == 0:
                    candidate.i_sum += x
                elif j == 4:
                    candidate.i_sum -= x
                elif j == 2:
                    candidate.q_sum += x
                elif j == 6:
                    candidate.q_sum -= x
            if c < CONFIRM and self.low == 0:
                self.candidate = None
            elif c == BURST_LAST:
                self.finish(i, events)
            elif c == HOLD_LAST:
                self.candidate = None
                self.conclude(i, events)
        elif fell and self.last_sample is not None:
            previous_x, previous_flag = self.last_sample
            if not flag and not previous_flag:
                if previous_x > x:
                    fraction = (256 * (previous_x - self.slice)) // (previous_x - x)
                    fraction = min(255, max(0, fraction))
                else:
                    fraction = 0
                edge = 256 * ((i - 1) % INDEX_MODULUS) + fraction
                if self.state == SEARCH or self.in_window(edge):
                    self.candidate = Candidate(i, edge, 256 * (i - 1) + fraction, (i - 1) % STORE)

        # Check the acquisition window
        if (self.candidate is None and self.state != SEARCH
                and wrap(256 * index - self.expected, 24) > 256 * self.settings.window):
            self.window_passed(i, events)

        self.last_sample = (x, flag)
        return events


class LineParameters:
    def __init__(self, number, start, closing, origin, velocity, acceleration, linear, differences):
        self.number = number
        self.start = start
        self.closing = closing
        self.origin = origin
        self.velocity = velocity
        self.acceleration = acceleration
        self.linear = linear
        self.differences = differences
        self.words = None
        self.sent = True
        self.overrun = False

    @property
    def ready(self):
        return self.closing.issued

    def header(self, channel):
        return (0x8000 | channel << 13 | int(self.start.predicted) << 12 | int(self.linear) << 11
                | int(self.overrun) << 10 | self.number % LINE_NUMBER_MODULUS)

    def __str__(self):
        previous, own, second = self.differences
        kind = "linear" if self.linear else "quadratic"
        flag = " predicted" if self.start.predicted else ""
        if self.start.split:
            flag += " split"
        return (f"line {self.number:3d} ready at sample {self.ready:6d}: T(n)=0x{self.start.time:06x} "
                f"addr {self.start.addr:4d} start 0x{self.origin.time:06x} addr {self.origin.addr:4d} I_prev {previous:7d} I_own {own:7d} D2 {second:6d} "
                f"V0 {self.velocity:11d} A {self.acceleration:6d} {kind}{flag}")


class Profile:
    """Reference history and line parameters of one channel."""

    def __init__(self, settings):
        self.settings = settings
        self.references = []
        self.count = 0
        self.last_interval = None

    def restart(self):
        self.references = []
        self.count = 0

    def add(self, reference):
        reference.number = self.count
        self.count += 1
        self.references = (self.references + [reference])[-3:]
        if reference.number == 1:
            self.last_interval = wrap(self.references[1].time - self.references[0].time, 24)

        # A split T(1) lies on the time base after the switch only to whole subcarrier cycles, so L is
        # taken after it, less the cycles by which T(2) lies from T(1) + E(1) - T(0)
        if reference.number == 2 and self.references[1].split:
            interval = self.references[2].time - self.references[1].time - 2048 * reference.cycle
            self.last_interval = wrap(interval, 24)
        if reference.number < 2:
            return None

        before, start, closing = self.references
        interval_previous = wrap(start.time - before.time, 24)
        interval_own = wrap(closing.time - start.time, 24)
        second = interval_own - interval_previous
        split = start.split or closing.split
        linear = abs(second) > self.settings.head_switch or start.predicted or split or before.split
        origin = start
        if linear:
            last = self.last_interval
            if split:
                chosen = last
            elif before.split:
                # I_prev spans the switch, so the slope comes from I_own, on one time base
                chosen = interval_own
            elif abs(interval_previous - last) <= abs(interval_own - last):
                chosen = interval_previous
            else:
                chosen = interval_own
            velocity = (chosen * K4) >> 16
            acceleration = 0

            # Start a line with a split T(n) one line period before T(n+1), on the time base of its picture
            if start.split:
                time = (closing.time - last) % TIME_MODULUS
                addr = (closing.addr + wrap((time >> 8) - (closing.time >> 8), 16)) % STORE
                origin = Reference(time, addr, start.predicted, closing.unwrapped - last, closing.issued)
        else:
            total = interval_previous + interval_own
            velocity = (total * K1 + second * K2) >> 16
            acceleration = (second * K3) >> 16
            self.last_interval = interval_own
        return LineParameters(reference.number - 1, start, closing, origin, velocity, acceleration, linear,
                              (interval_previous, interval_own, second))


class ReplacementStore:
    def __init__(self):
        self.valid = [False, False]
        self.tag = [0, 0]
        self.samples = [[0] * OUTPUT_SAMPLES, [0] * OUTPUT_SAMPLES]

    def clear(self):
        self.valid = [False, False]


def word_flags(flags):
    """Dropout bit of the line-store word holding each sample."""
    words = len(flags) // 6
    marks = []
    for word in range(words):
        bit = 1 if any(flags[6 * word:6 * word + 6]) else 0
        marks.extend([bit] * 6)
    return marks


def send_line(line, channel, samples, marks, settings, rows, store):
    """Resample one line, repair its dropouts and return its header and sample words."""
    taps = settings.taps
    centre = taps // 2 - 1
    fraction = (line.origin.time % 256) << 24
    first = (line.origin.addr - centre) % STORE
    first_sample = (line.origin.unwrapped >> 8) - centre
    velocity = line.velocity
    acceleration = line.acceleration

    # Check the slot before this line takes it
    slot = line.number % 2
    usable = store.valid[slot] and store.tag[slot] == (line.number - 2) % LINE_NUMBER_MODULUS
    store.valid[slot] = False
    content = store.samples[slot]

    words = [line.header(channel)]
    guard = 0
    for k in range(OUTPUT_SAMPLES):
        if first_sample % STORE != first:
            raise AssertionError(f"line {line.number}: address {first} does not match sample {first_sample}")
        if first_sample < 0 or first_sample + taps > len(marks):
            raise IndexError(f"line {line.number} sample {k} reads beyond the stream")

        # Filter
        phase = fraction >> 27
        if phase < ROWS:
            coefficients = rows[phase]
        else:
            coefficients = rows[PHASES - 1 - phase][::-1]
        total = sum(c * samples[first_sample + t] for t, c in enumerate(coefficients))
        value = min(1023, max(0, (total + 1024) >> 11))

        # Repair dropouts
        flagged = any(marks[first_sample:first_sample + taps])
        in_dropout = flagged or guard != 0
        guard = settings.guard if flagged else max(0, guard - 1)
        substituted = unrepaired = 0
        if in_dropout:
            if usable:
                value = content[k]
                substituted = 1
            else:
                unrepaired = 1
        content[k] = value
        words.append(channel << 13 | substituted << 12 | unrepaired << 11 | value)

        # Step the position
        step = fraction + velocity
        fraction = step % (1 << 32)
        first = (first + (step >> 32)) % STORE
        first_sample += step >> 32
        velocity += acceleration

    store.valid[slot] = True
    store.tag[slot] = line.number % LINE_NUMBER_MODULUS
    return words


class ChannelResult:
    def __init__(self, channel):
        self.channel = channel
        self.references = []
        self.restarts = []
        self.lines = []
        self.levels = []
        self.dropped = []
        self.in_progress = []


class LoneSchedule:
    """Start and drop decisions of a channel alone on the output bus, for one line time."""

    def __init__(self, busy, taps):
        self.busy = busy
        self.centre = taps // 2 - 1
        self.current = None
        self.end = None
        self.waiting = None
        self.overrun = False
        self.decisions = {}
        self.in_progress = []

    def start(self, position, line, time):
        first = (line.origin.unwrapped >> 8) - self.centre
        distance = time - first
        if abs(distance - START_LIMIT) < DECISION_MARGIN:
            raise ValueError(f"line {line.number} starts {distance} samples behind the writer, too near "
                             f"the limit of {START_LIMIT}")
        if distance > START_LIMIT:
            self.decisions[position] = (False, False)
            self.overrun = True
            return
        self.decisions[position] = (True, self.overrun)
        self.overrun = False
        self.current = (position, line)
        self.end = time + self.busy

    def advance(self, time):
        # Let the waiting line follow the line that ends before this time
        while self.current is not None and self.end <= time:
            end = self.end
            self.current = None
            if self.waiting is not None:
                position, line = self.waiting
                self.waiting = None
                self.start(position, line, end)

    def run(self, events):
        for position, (sample, line) in enumerate(events):
            self.advance(sample)
            if self.current is not None and abs(self.end - sample) < DECISION_MARGIN:
                raise ValueError(f"event at sample {sample} comes within {DECISION_MARGIN} samples of "
                                 f"the end of a line")
            if line is None:
                # A restart clears a waiting line without a drop, which the model does not time
                if self.waiting is not None:
                    raise ValueError(f"line {self.waiting[1].number} is waiting at the restart at "
                                     f"sample {sample}")
                self.in_progress.append((sample, None if self.current is None else self.current[1].number))
                continue
            if self.current is None:
                self.start(position, line, sample)
            else:
                if self.waiting is not None:
                    self.decisions[self.waiting[0]] = (False, False)
                    self.overrun = True
                self.waiting = (position, line)
        return self.decisions, self.in_progress


def schedule_lone(events, taps):
    """Decide which lines a lone channel sends, for the shortest and longest line time, and fail
    if the two differ."""
    outcomes = [LoneSchedule(busy, taps).run(events) for busy in LONE_BUSY]
    if outcomes[0] != outcomes[1]:
        raise ValueError(f"line starts depend on the line time: {outcomes[0]} against {outcomes[1]}")
    return outcomes[0]


def run_channel(channel, samples, flags, settings, coefficient_changes=(), lone=False):
    """Run one channel from a datapath reset; coefficient_changes holds (sample, rows) pairs that
    apply to lines whose closing reference comes at or after that sample. A lone channel has the
    output bus to itself, so its line starts and drops follow from the stream."""
    result = ChannelResult(channel)
    measurement = Measurement(settings)
    profile = Profile(settings)
    store = ReplacementStore()
    marks = word_flags(flags)
    schedule = [(0, settings.rows)] + sorted(coefficient_changes, key=lambda change: change[0])

    # Collect lines and restarts in stream order
    events = []
    for i, (x, flag) in enumerate(zip(samples, flags)):
        for kind, value in measurement.step(i, x, flag):
            if kind == "restart":
                result.restarts.append(value)
                profile.restart()
                events.append((value, None))
                continue
            line = profile.add(value)
            result.references.append(value)
            if line is not None:
                events.append((line.ready, line))

    # Decide drops on a lone channel
    if lone:
        decisions, result.in_progress = schedule_lone(events, settings.taps)
        for position, (sent, overrun) in decisions.items():
            line = events[position][1]
            line.sent, line.overrun = sent, overrun
            if not sent:
                result.dropped.append(line.number)

    # Send the lines
    for sample, line in events:
        if line is None:
            store.clear()
            continue
        if not line.sent or line.ready + 400 > len(samples):
            continue
        rows = [rows for start, rows in schedule if start <= line.ready][-1]
        line.words = send_line(line, channel, samples, marks, settings, rows, store)
        result.lines.append(line)
    result.levels = measurement.levels
    return result


def burst_phase(words):
    """Subcarrier phase of the output burst in degrees, from a 4fsc line of 911 words."""
    values = [word & 0x3FF for word in words[1 + 78:1 + 110]]
    real = sum(v * math.cos(math.pi * k / 2) for k, v in enumerate(values))
    imag = sum(v * math.sin(math.pi * k / 2) for k, v in enumerate(values))
    return math.degrees(math.atan2(imag, real))


def phase_difference(a, b):
    """Difference of two burst phases modulo half a subcarrier cycle, because lines alternate."""
    return (a - b + 90) % 180 - 90


def hue_errors(lines):
    """Burst phase of each linear line against the mean of the nearest quadratic lines on either
    side, and of each quadratic line against the quadratic line before it, in degrees."""
    phases = [burst_phase(line.words) for line in lines]
    errors = []
    for position, line in enumerate(lines):
        before = [p for p in range(position) if not lines[p].linear]
        after = [p for p in range(position + 1, len(lines)) if not lines[p].linear]
        if line.linear:
            neighbours = before[-1:] + after[:1]
            if not neighbours:
                continue
            offsets = [phase_difference(phases[position], phases[p]) for p in neighbours]
            error = sum(offsets) / len(offsets)
        elif before:
            error = phase_difference(phases[position], phases[before[-1]])
        else:
            continue
        errors.append((line, error))
    return errors


# Test case files
def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))


def split_channels(words):
    samples = [[(word >> (10 * c)) & 0x3FF for word in words] for c in range(4)]
    flags = [[(word >> (40 + c)) & 1 for word in words] for c in range(4)]
    return samples, flags


class Case:
    """A test case folder: ADC stream, setup commands, late coefficients and meta words."""

    def __init__(self, folder):
        self.folder = folder
        self.meta = read_hex(os.path.join(folder, "meta.hex"))
        self.adc = read_hex(os.path.join(folder, "adc.hex"))
        self.setup = read_hex(os.path.join(folder, "setup.hex"))
        late = os.path.join(folder, "coef_late.hex")
        self.late = read_hex(late) if os.path.exists(late) else []
        lengths = (len(self.adc), len(self.setup), len(self.late))
        if lengths != (self.meta[0], self.meta[9], self.meta[15]):
            raise ValueError(f"{folder}: file lengths disagree with meta.hex")

    @property
    def event(self):
        return self.meta[10]

    @property
    def lone(self):
        return bool(self.meta[13] & 4)

    def epochs(self):
        return [0, 1] if self.event else [0]

    def epoch_settings(self, epoch, taps=TAPS):
        setup = Settings(taps).apply(self.setup)
        changes = []
        if epoch == 1 and self.event == 1:
            setup = Settings(taps)
        elif epoch == 1 and self.event == 2:
            setup.apply(self.late)
        elif epoch == 0 and self.meta[13] & 2:
            late = setup.copy().apply(self.late)
            changes.append((self.meta[14], late.rows))
        return setup, changes

    def epoch_span(self, epoch, offset=0):
        """First ADC cycle and number of samples the model runs on, and the last sample at which
        a closing reference still counts."""
        if epoch == 0 and self.event:
            first = offset
            count = self.meta[11] - first
            limit = count - 1500
        elif epoch == 0:
            first = offset
            count = len(self.adc) - first
            limit = count - 400
        else:
            first = self.meta[12] + offset
            count = len(self.adc) - first
            limit = count - 400
        return first, count, limit

    def run(self, epoch, offset=0, taps=TAPS):
        settings, changes = self.epoch_settings(epoch, taps)
        first, count, limit = self.epoch_span(epoch, offset)
        samples, flags = split_channels(self.adc[first:first + count])
        results = []
        for channel in range(4):
            result = run_channel(channel, samples[channel], flags[channel], settings, changes, self.lone)
            result.lines = [line for line in result.lines if line.ready <= limit]
            results.append(result)
        return results


def expected_words(result):
    return [word for line in result.lines for word in line.words]


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
    parser.add_argument("case", help="folder with adc.hex, setup.hex and meta.hex")
    parser.add_argument("--epoch", type=int, default=0)
    parser.add_argument("--channel", type=int, action="append")
    parser.add_argument("--offset", type=int, default=0,
                        help="samples the chip starts after line 0 or the release cycle")
    parser.add_argument("--show", choices=("refs", "lines", "levels", "words", "hue"), action="append",
                        default=[])
    parser.add_argument("--line", type=int, action="append", help="line numbers for --show words")
    parser.add_argument("--compare", action="store_true", help="compare with the expect files")
    parser.add_argument("--write", metavar="FOLDER", help="write the expect files of this epoch and offset")
    args = parser.parse_args()

    case = Case(args.case)
    channels = args.channel or [0, 1, 2, 3]
    results = case.run(args.epoch, args.offset)
    failures = 0
    for channel in channels:
        result = results[channel]
        print(f"channel {channel}: {len(result.references)} references, {len(result.restarts)} restarts, "
              f"{len(result.lines)} lines")
        if "levels" in args.show:
            for sample, tip, blank, level in result.levels:
                print(f"  levels at sample {sample:6d}: tip {tip} blank {blank} slice {level}")
        if "refs" in args.show:
            for reference in result.references:
                print("  " + str(reference))
            for sample in result.restarts:
                print(f"  restart at sample {sample}")
        if "lines" in args.show:
            for line in result.lines:
                print("  " + str(line))
        if "hue" in args.show:
            for line, error in hue_errors(result.lines):
                reference = "nearest quadratic lines" if line.linear else "previous line"
                print(f"  line {line.number:3d} {'linear' if line.linear else 'quadratic'}: "
                      f"burst phase {error:+.2f} degrees from the {reference}")
        if "words" in args.show:
            for line in result.lines:
                if args.line and line.number not in args.line:
                    continue
                print(f"  line {line.number}:")
                for k in range(0, len(line.words), 16):
                    print("   " + " ".join(f"{word:04x}" for word in line.words[k:k + 16]))
        if args.compare:
            path = os.path.join(args.case, f"expect{channel}_{args.epoch}.hex")
            expected = read_hex(path)
            words = expected_words(result)
            if words == expected:
                print(f"  {path}: {len(words)} words match")
            else:
                failures += 1
                mismatch = next((k for k, (a, b) in enumerate(zip(words, expected)) if a != b),
                                min(len(words), len(expected)))
                print(f"  {path}: MISMATCH at word {mismatch} "
                      f"(model {len(words)} words, file {len(expected)} words)")
        if args.write:
            os.makedirs(args.write, exist_ok=True)
            path = os.path.join(args.write, f"expect{channel}_{args.epoch}.hex")
            write_hex(path, expected_words(result), 4)
            print(f"  wrote {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
