# Composite video source

import math
import random

LINE = 1820
HALF_LINE = 910
FRAME_LINES = 525

# Timing in 8fsc samples (28.636 MHz)
SAMPLES_PER_US = 28.636
SYNC_WIDTH = 4.7 * SAMPLES_PER_US
EQUALIZING_WIDTH = 2.3 * SAMPLES_PER_US
BROAD_WIDTH = HALF_LINE - 4.7 * SAMPLES_PER_US
EDGE_SPAN = 6.8
BURST_START = 5.3 * SAMPLES_PER_US
BURST_EDGE = 4.0
ACTIVE_START = 9.4 * SAMPLES_PER_US
ACTIVE_END = LINE - 1.5 * SAMPLES_PER_US
PICTURE_EDGE = 8.0

# Levels in codes and IRE
BLANK_CODE = 256.0
CODES_PER_IRE = 4.8
TIP_IRE = -40.0
BURST_IRE = 20.0

# Bars at 75% with chroma reduced to 70% to keep clear of the sync slice
BARS = (
    (77.0, 0.0, 0.0),
    (69.0, 31.0, 167.0),
    (56.0, 44.0, 283.0),
    (48.0, 41.0, 241.0),
    (36.0, 41.0, 61.0),
    (28.0, 44.0, 103.0),
    (15.0, 31.0, 347.0),
)
BAR_CHROMA_SCALE = 0.7


def smooth_step(u, span):
    if u <= -span / 2:
        return 0.0
    if u >= span / 2:
        return 1.0
    return 0.5 - 0.5 * math.cos(math.pi * (u / span + 0.5))


def pulse_kind(frame_half):
    """Pulse at a half-line slot of the frame: 0 none, 1 sync, 2 equalizing, 3 broad."""
    if frame_half <= 5 or 12 <= frame_half <= 17:
        return 2
    if 6 <= frame_half <= 11:
        return 3
    if 525 <= frame_half <= 530 or 537 <= frame_half <= 542:
        return 2
    if 531 <= frame_half <= 536:
        return 3
    if frame_half % 2:
        return 0
    return 1


PULSE_WIDTH = {1: SYNC_WIDTH, 2: EQUALIZING_WIDTH, 3: BROAD_WIDTH}


def has_burst(frame_line):
    return 10 <= frame_line <= 263 or 273 <= frame_line <= FRAME_LINES


def has_picture(frame_line):
    return 22 <= frame_line <= 262 or 285 <= frame_line <= FRAME_LINES


class ChannelVideo:
    """One channel of 525-line composite video as seen by its ADC.

    Source time is counted in nominal 8fsc samples. Source line 0 starts at source time 0 and is
    frame line first_line. Each (source line, frame line) pair in skips continues the source at
    that frame line, which leaves out the frame lines in between. Source lines in blank_lines have
    no sync pulse and stay at blanking. Each (source line, rate) pair in speed_changes sets the tape
    speed from the start of that source line on.
    """

    def __init__(self, pattern="bars", gain=1.0, offset=0.0, rate=0.0, start=1000.0,
                 first_line=30, skips=(), wow=(2.0, 150.0, 0.3), flutter=(0.8, 7.0, 1.1),
                 head_switches=(), noise=1.0, seed=1, burst_cycles=9, blank_lines=(), speed_changes=()):
        self.pattern = pattern
        self.burst_length = 8.0 * burst_cycles
        self.gain = gain
        self.offset = offset
        self.rate = rate
        self.start = start
        self.segments = [(0, first_line)] + sorted(skips)
        self.wow = wow
        self.flutter = flutter
        self.head_switches = sorted(head_switches)
        self.blank_lines = set(blank_lines)
        self.noise = noise
        self.seed = seed

        # Find the ADC cycle and source time at which each new rate starts, ignoring wow and flutter
        self.speeds = [(0.0, start, rate)]
        for line, new_rate in sorted(speed_changes):
            first, tau, old_rate = self.speeds[-1]
            self.speeds.append((first + (line * LINE - tau) / (1.0 + old_rate), line * LINE, new_rate))

    # Time base
    def base_time(self, i):
        first, tau, rate = self.speeds[0]
        for speed in self.speeds[1:]:
            if speed[0] > i:
                break
            first, tau, rate = speed
        tau += (1.0 + rate) * (i - first)
        for amplitude, period_lines, phase in (self.wow, self.flutter):
            if amplitude:
                tau += amplitude * math.sin(2 * math.pi * i / (period_lines * LINE) + phase)
        return tau

    def source_times(self, count):
        # Place each head switch at the first sample whose source time reaches it
        jumps = []
        shift = 0.0
        for line, position, jump in self.head_switches:
            target = line * LINE + position
            low, high = 0, count
            while low < high:
                middle = (low + high) // 2
                if self.base_time(middle) + shift >= target:
                    high = middle
                else:
                    low = middle + 1
            jumps.append((low, jump))
            shift += jump

        times = []
        shift = 0.0
        pending = list(jumps)
        for i in range(count):
            while pending and pending[0][0] == i:
                shift += pending.pop(0)[1]
            times.append(self.base_time(i) + shift)
        return times

    def frame_line(self, line):
        first, frame_first = self.segments[0]
        for segment_line, segment_frame in self.segments:
            if line >= segment_line:
                first, frame_first = segment_line, segment_frame
        return (frame_first - 1 + line - first) % FRAME_LINES + 1

    def frame_half(self, half):
        line = half // 2
        return 2 * (self.frame_line(line) - 1) + half % 2

    # Signal
    def sync_ire(self, tau):
        level = 0.0
        first = math.floor(tau / HALF_LINE)
        for half in (first, first + 1):
            kind = pulse_kind(self.frame_half(half))
            if kind and half // 2 not in self.blank_lines:
                begin = half * HALF_LINE
                width = PULSE_WIDTH[kind]
                level += TIP_IRE * (smooth_step(tau - begin, EDGE_SPAN)
                                    - smooth_step(tau - begin - width, EDGE_SPAN))
        return level

    def picture_ire(self, h, tau):
        span = ACTIVE_END - ACTIVE_START
        window = (smooth_step(h - ACTIVE_START, PICTURE_EDGE)
                  - smooth_step(h - ACTIVE_END, PICTURE_EDGE))
        if window == 0.0:
            return 0.0
        carrier = 2 * math.pi * tau / 8
        if self.pattern == "bars":
            width = span / len(BARS)
            luma = 0.0
            chroma = 0.0
            for number, (level, amplitude, hue) in enumerate(BARS):
                begin = ACTIVE_START + number * width
                weight = smooth_step(h - begin, PICTURE_EDGE) - smooth_step(h - begin - width, PICTURE_EDGE)
                if weight:
                    luma += weight * level
                    chroma += (weight * amplitude * BAR_CHROMA_SCALE
                               * math.sin(carrier + math.radians(hue)))
            return window * (luma + chroma)
        if self.pattern == "ramp":
            x = (h - ACTIVE_START) / span
            luma = 10.0 + 80.0 * x
            chroma = 15.0 * math.sin(carrier + 4 * math.pi * x)
            return window * (luma + chroma)
        return window * 50.0

    def ire(self, tau):
        line = math.floor(tau / LINE)
        h = tau - line * LINE
        frame_line = self.frame_line(line)
        level = self.sync_ire(tau)
        if line in self.blank_lines:
            return level
        if has_burst(frame_line):
            envelope = (smooth_step(h - BURST_START, BURST_EDGE)
                        - smooth_step(h - BURST_START - self.burst_length, BURST_EDGE))
            if envelope:
                level += envelope * BURST_IRE * math.sin(2 * math.pi * tau / 8 + math.pi)
        if has_picture(frame_line):
            level += self.picture_ire(h, tau)
        return level

    def code(self, ire):
        return BLANK_CODE + self.offset + self.gain * CODES_PER_IRE * ire

    def level(self, tau):
        return self.code(self.ire(tau))

    # ADC
    def render(self, count, dropouts=()):
        """Samples, dropout flags and source times for ADC cycles 0 to count - 1.

        Each dropout is a (first ADC cycle, length) span. The flag is high over the span, and the
        signal there is replaced by noise between grey and white.
        """
        times = self.source_times(count)
        noise = random.Random(self.seed)
        corrupt = random.Random(self.seed + 7919)
        flags = [0] * count
        for first, length in dropouts:
            for i in range(max(0, first), min(count, first + length)):
                flags[i] = 1

        samples = []
        for i, tau in enumerate(times):
            value = self.level(tau) + noise.gauss(0.0, self.noise)
            if flags[i]:
                value = corrupt.uniform(450.0, 900.0)
            samples.append(min(1023, max(0, int(math.floor(value + 0.5)))))
        return samples, flags, times

    def cycle_at(self, times, source_time):
        """First ADC cycle whose source time reaches source_time."""
        for i, tau in enumerate(times):
            if tau >= source_time:
                return i
        raise ValueError(f"source time {source_time:.1f} is beyond the stream")

    def edges(self, times):
        """ADC cycles of every pulse edge (falling and rising) in the stream."""
        cycles = []
        for i in range(1, len(times)):
            before, now = times[i - 1], times[i]
            if now <= before:
                continue
            for half in range(math.floor(before / HALF_LINE) - 1, math.floor(now / HALF_LINE) + 1):
                kind = pulse_kind(self.frame_half(half))
                if not kind or half // 2 in self.blank_lines:
                    continue
                begin = half * HALF_LINE
                for edge in (begin, begin + PULSE_WIDTH[kind]):
                    if before < edge <= now:
                        cycles.append(i)
        return cycles

    def line_edge(self, times, line):
        """ADC cycle of the first sample after the sync leading edge of a source line."""
        return self.cycle_at(times, line * LINE)


class StaircaseVideo(ChannelVideo):
    """Video with levels given in codes: a luma staircase under chroma of one hue.

    The burst spans burst_span samples after the sync edge with the phase of ChannelVideo's burst,
    and the chroma leads it by hue degrees over the whole picture.
    """

    def __init__(self, tip=64.0, blank=240.0, burst=40.0, burst_span=(150.0, 230.0), chroma=60.0, hue=90.0,
                 steps=(330.0, 420.0, 510.0, 600.0, 690.0, 780.0), **settings):
        settings.setdefault("wow", (0.0, 1.0, 0.0))
        settings.setdefault("flutter", (0.0, 1.0, 0.0))
        super().__init__(**settings)
        self.tip = tip
        self.blank = blank
        self.burst = burst
        self.burst_span = burst_span
        self.chroma = chroma
        self.hue = hue
        self.steps = steps

    def level(self, tau):
        line = math.floor(tau / LINE)
        h = tau - line * LINE
        value = self.blank + (self.tip - self.blank) * self.sync_ire(tau) / TIP_IRE
        if line in self.blank_lines or not has_burst(self.frame_line(line)):
            return value
        carrier = 2 * math.pi * tau / 8

        # Add the burst
        first, last = self.burst_span
        envelope = smooth_step(h - first, BURST_EDGE) - smooth_step(h - last, BURST_EDGE)
        if envelope:
            value += envelope * self.burst * math.sin(carrier + math.pi)
        if not has_picture(self.frame_line(line)):
            return value

        # Add the staircase and its chroma
        window = smooth_step(h - ACTIVE_START, PICTURE_EDGE) - smooth_step(h - ACTIVE_END, PICTURE_EDGE)
        if window:
            width = (ACTIVE_END - ACTIVE_START) / len(self.steps)
            below = self.blank
            for number, step in enumerate(self.steps):
                value += (step - below) * smooth_step(h - ACTIVE_START - number * width, PICTURE_EDGE)
                below = step
            value -= (below - self.blank) * smooth_step(h - ACTIVE_END, PICTURE_EDGE)
            value += window * self.chroma * math.sin(carrier + math.pi + math.radians(self.hue))
        return value


class TimedVideo(ChannelVideo):
    """Video whose sync edges fall at chosen ADC cycles.

    The first edge is at ADC cycle first_edge and each later one follows after the next entry of
    lengths. Every line keeps the sync, burst and front porch of a nominal line at the nominal
    rate and squeezes or stretches its picture to fill the chosen length. Lines after the list
    run at the nominal length.
    """

    HEAD = 260
    TAIL = 50

    def __init__(self, first_edge, lengths, **settings):
        settings.setdefault("wow", (0.0, 1.0, 0.0))
        settings.setdefault("flutter", (0.0, 1.0, 0.0))
        super().__init__(**settings)
        self.edge_cycles = [first_edge]
        for length in lengths:
            if length < self.HEAD + self.TAIL:
                raise ValueError(f"line of {length} samples is shorter than its sync and burst")
            self.edge_cycles.append(self.edge_cycles[-1] + length)

    def source_times(self, count):
        times = []
        edges = self.edge_cycles
        line = -1
        for i in range(count):
            while line + 1 < len(edges) and i >= edges[line + 1]:
                line += 1
            base = line * LINE
            if line < 0:
                times.append(float(i - edges[0]))
                continue
            h = i - edges[line]
            if line + 1 == len(edges) or h < self.HEAD:
                times.append(float(base + h))
                continue
            length = edges[line + 1] - edges[line]
            left = length - h
            if left <= self.TAIL:
                times.append(float(base + LINE - left))
                continue

            # Map the picture linearly onto the nominal picture
            middle = length - self.HEAD - self.TAIL
            span = LINE - self.HEAD - self.TAIL
            times.append(base + self.HEAD + (h - self.HEAD) * span / middle)
        return times


class IdleChannel:
    """A channel with no signal: noise around the blanking level and no sync pulse."""

    def __init__(self, noise=1.0, seed=1):
        self.noise = noise
        self.seed = seed
        self.code_level = BLANK_CODE

    def source_times(self, count):
        return [0.0] * count

    def render(self, count, dropouts=()):
        noise = random.Random(self.seed)
        flags = [0] * count
        for first, length in dropouts:
            for i in range(max(0, first), min(count, first + length)):
                flags[i] = 1
        samples = [min(1023, max(0, int(math.floor(self.code_level + noise.gauss(0.0, self.noise) + 0.5))))
                   for _ in range(count)]
        return samples, flags, self.source_times(count)

    def edges(self, times):
        return []
