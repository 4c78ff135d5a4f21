#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import os
import sys

import coefficients
from coefficients import TAPS
from hue import SWITCH_HUE_LIMIT, SWITCH_SHIFT_LIMIT, restart_figures, switch_figures
from tbc_model import LONE_BUSY, START_LIMIT, STORE, Case, expected_words, hue_errors, run_channel, write_hex
from video import BLANK_CODE, LINE, ChannelVideo, IdleChannel, StaircaseVideo, TimedVideo

# Ring transfer in ADC cycles
RING_TRANSFER = 3.4 * 28.636
EDGE_CLEARANCE = 600
HUE_LIMIT = 5.0

# Input samples in one subcarrier cycle
CYCLE = 8.0

# Late coefficients are rows of a softer filter written over the video filter
VIDEO_ROWS = coefficients.design()
SOFT_ROWS = coefficients.design(cutoff=0.22, window="hann")
CORE_RESET_LATE_ROWS = (3, 12)
RING_LATE_ROWS = (7,)

RUNS = ("workload", "head_switch", "dropout", "vertical", "overspeed", "reset_pad", "core_reset",
        "adc_reset", "ring", "lone", "relock", "switch_burst")

# Meta flag bits
FLAG_DROPS = 1
FLAG_LATE_COEFFICIENTS = 2
FLAG_LONE = 4


def register_write(address, value):
    return coefficients.write_command(address, value)


class Run:
    def __init__(self, name, lines, seed):
        self.name = name
        self.length = int(lines * LINE)
        self.seed = seed
        self.channels = [self.channel(c) for c in range(4)]
        self.dropouts = [[] for _ in range(4)]
        self.registers = []
        self.late = []
        self.event = 0
        self.assert_cycle = 0
        self.release_cycle = 0
        self.flags = 0
        self.coefficient_cycle = 0
        self.start_clearance = EDGE_CLEARANCE
        self.times = None
        self.idle = set()
        self.video_filter = True

    def channel(self, c, **changes):
        settings = dict(
            pattern=("bars", "ramp", "bars", "ramp")[c],
            gain=(1.0, 1.1, 0.9, 1.04)[c],
            offset=(0.0, -12.0, 10.0, 4.0)[c],
            start=(1000.0, 960.0, 920.0, 880.0)[c],
            first_line=(40, 101, 162, 223)[c],
            wow=(2.5, 170.0 + 30 * c, 0.4 + c),
            flutter=(0.9, 6.0 + c, 1.3 * c),
            noise=(1.0, 1.0, 1.2, 1.5)[c],
            seed=100 * self.seed + c,
        )
        settings.update(changes)
        return ChannelVideo(**settings)

    def make_idle(self, *channels, level=BLANK_CODE):
        for c in channels:
            self.channels[c] = IdleChannel(noise=(1.0, 1.0, 1.2, 1.5)[c], seed=100 * self.seed + c)
            self.channels[c].code_level = level
            self.idle.add(c)

    def setup(self):
        commands = [register_write(address, value) for address, value in self.registers]
        if not self.video_filter:
            return commands
        return commands + coefficients.coefficient_commands(VIDEO_ROWS)

    def source_times(self):
        if self.times is None:
            self.times = [video.source_times(self.length) for video in self.channels]
        return self.times

    # Place dropouts in source lines of a channel
    def dropout(self, c, line, position, length):
        first = self.channels[c].cycle_at(self.source_times()[c], line * LINE + position)
        self.dropouts[c].append((first, length))

    def dropout_to_edge(self, c, line, position):
        """Flag from a position in a line up to four samples before the next sync edge, which
        leaves the edge sample and the one before it clean."""
        times = self.source_times()[c]
        first = self.channels[c].cycle_at(times, line * LINE + position)
        last = self.channels[c].line_edge(times, line + 1) - 4
        self.dropouts[c].append((first, last - first + 1))

    def edge_cycle(self, c, line):
        return self.channels[c].line_edge(self.source_times()[c], line)

    def edge_flagged(self, c, line):
        edge = self.edge_cycle(c, line)
        return any(first <= edge < first + length for first, length in self.dropouts[c])


def build_workload():
    return Run("workload", 12.0, 1)


def build_head_switch():
    run = Run("head_switch", 14.5, 2)
    run.channels[0] = run.channel(0, head_switches=[(4, 1790.0, 20.0)])
    # Channels 1 and 3 also switch heads on the first line sent, while L is still T(1) - T(0).
    # The forward jumps shorten the flagged interval, so an L formed from another channel's
    # reference, which lies a few samples before T(1), would pick the shorter interval instead.
    run.channels[1] = run.channel(1, rate=0.01, head_switches=[(2, 1790.0, 12.0), (5, 1790.0, -16.0)])
    run.channels[2] = run.channel(2, rate=-0.01, head_switches=[(4, 1790.0, 24.0)])
    run.channels[3] = run.channel(3, head_switches=[(2, 1790.0, 18.0), (4, 1790.0, 250.0)])
    return run


def build_dropout():
    run = Run("dropout", 14.0, 3)
    run.registers = [(0x0004, 7)]

    # Add short and long spans two lines apart
    run.dropout(0, 3, 700.0, 40)
    run.dropout(0, 5, 400.0, 3)
    run.dropout(0, 5, 900.0, 300)
    run.dropout(0, 7, 900.0, 300)
    run.dropout(0, 9, 1500.0, 1)

    # Cross a line boundary
    run.dropout_to_edge(1, 6, 1740.0)
    run.dropout(1, 8, 300.0, 120)
    run.dropout(1, 4, 1200.0, 11)

    # Cover sync edges
    run.dropout(2, 5, 1800.0, 40)
    run.dropout(2, 7, 600.0, 60)
    run.dropout(2, 9, 1805.0, 150)

    # Cover bursts
    run.dropout(3, 5, 170.0, 30)
    run.dropout(3, 6, 140.0, 100)
    run.dropout(3, 8, 1000.0, 500)
    run.dropout(3, 10, 1000.0, 7)
    return run


def build_vertical():
    run = Run("vertical", 23.3, 4)

    # Start on a half-line or whole-line pulse of each field, then meet the other field
    run.channels[0] = run.channel(0, first_line=270, start=488.0, skips=[(10, 524)])
    run.channels[1] = run.channel(1, first_line=269, start=1398.0, skips=[(11, 524)])
    run.channels[2] = run.channel(2, first_line=7, start=488.0, skips=[(10, 261)])
    run.channels[3] = run.channel(3, first_line=7, start=1398.0, skips=[(10, 261)])

    # Equalizing pulses are half a line apart, so the start cannot be 600 samples from every edge
    run.start_clearance = 400
    return run


def build_overspeed():
    # At 8% fast the output bus falls about 370 core cycles behind per line, enough for drops
    # within the run, while a line started at the start limit still stays ahead of the writer.
    run = Run("overspeed", 20.5, 5)
    run.channels = [run.channel(c, rate=0.08) for c in range(4)]
    run.registers = [(0x0002, 256)]
    run.flags = FLAG_DROPS
    return run


def build_reset(name, event, seed, duration, assert_position, registers, late_rows):
    run = Run(name, 16.5, seed)
    run.event = event
    run.registers = registers
    run.assert_cycle = run.edge_cycle(0, 8) + assert_position
    run.release_cycle = run.assert_cycle + duration
    if late_rows:
        run.late = coefficients.coefficient_commands(SOFT_ROWS, late_rows)

    # Fill the replacement slots before the reset
    for c in range(4):
        run.dropout(c, 3 + c % 2, 800.0 + 150 * c, 20 + 10 * c)
        run.dropout(c, 6, 1100.0 - 100 * c, 60)

    # Add dropouts to the first lines after the release
    times = run.source_times()
    for c in range(4):
        first_line = int(times[c][run.release_cycle] // LINE) + 1
        run.dropout(c, first_line + 1, 500.0 + 120 * c, 40 + 20 * c)
        run.dropout(c, first_line + 2, 700.0 + 90 * c, 25)
        run.dropout(c, first_line + 3, 500.0 + 120 * c, 40 + 20 * c)
    return run


def build_reset_pad():
    return build_reset("reset_pad", 1, 6, int(1.3 * LINE), 450, [(0x0004, 6)], ())


def build_core_reset():
    return build_reset("core_reset", 2, 7, int(1.3 * LINE), 450, [(0x0004, 2)], CORE_RESET_LATE_ROWS)


def build_adc_reset():
    return build_reset("adc_reset", 3, 8, LINE, 910, [], ())


def build_ring():
    run = Run("ring", 13.0, 9)

    # Sweep the phase along every line on two channels so that the rewritten row is used
    run.channels[1] = run.channel(1, rate=0.006)
    run.channels[2] = run.channel(2, rate=-0.006)
    run.late = coefficients.coefficient_commands(SOFT_ROWS, RING_LATE_ROWS)
    run.flags = FLAG_LATE_COEFFICIENTS
    return run


def build_lone():
    run = Run("lone", 7.0, 10)
    run.make_idle(1, 2, 3)
    run.flags = FLAG_LONE
    run.video_filter = False
    return run


# Channel 1 of the relock run, in samples from one sync edge to the next
# Two short intervals after the first edge make lines come faster than the channel sends them, and
# the sync then stops, so the fourth predicted reference restarts the channel while its line 4 is
# being sent. After the restart, lines 2 and 4 are longer than the start limit allows and are
# dropped, so line 6 is the first line to look for line 4 in slot 0. Lines of 2,422 samples follow,
# and the sync edge that would close line 9 is removed, so its predicted reference comes 1,024
# samples late and the line is ready 3,448 samples behind the writer. Line 11 is 2,950 samples long
# and ready 3,209 behind. Both lie beyond the line store and must be dropped.
RELOCK_FIRST_EDGE = 1000
RELOCK_LENGTHS = (850, 350, 3100, 1820, 1820, 2700, 2000, 2700, 2000, 2000, 2422, 2422, 2422, 2422, 2950, 2000)
RELOCK_BLANK_LINES = (13,)
RELOCK_DROPOUTS = ((4, 900, 40), (6, 1100, 60), (8, 700, 50), (9, 1000, 60))


def build_relock():
    edges = [RELOCK_FIRST_EDGE]
    for length in RELOCK_LENGTHS:
        edges.append(edges[-1] + length)
    run = Run("relock", (edges[-1] + 900) / LINE, 11)
    run.make_idle(0, 2, 3)
    run.channels[1] = TimedVideo(RELOCK_FIRST_EDGE, RELOCK_LENGTHS, pattern="ramp", gain=1.1, offset=-12.0,
                                 first_line=101, noise=1.0, seed=1101, blank_lines=RELOCK_BLANK_LINES)
    run.registers = [(0x0002, 1023)]
    run.flags = FLAG_LONE
    run.video_filter = False

    # Flag samples in the middle of lines 1, 3, 5 and 6 after the restart
    for line, position, length in RELOCK_DROPOUTS:
        run.dropouts[1].append((edges[line] + position, length))
    return run


# Head switches of the switch_burst run as (source line, samples after the 50% point of its sync
# edge, jump in samples)
# The first four lie between the sync edge and the burst. The next two jump forward over the edge.
# The next four lie between the edge and the burst of a line whose line before has a dropout.
# The last eight lie between the edge and the burst of a line whose first or second line after has
# its sync edge under a dropout.
SWITCH_BURST_SWITCHES = ((4, 140.0, 4.0), (9, 8.0, -3.0), (14, 72.0, -6.0), (19, 136.0, -4.0), (24, -1.0, 4.0),
                         (29, 1.0, 5.0), (46, 140.0, -5.0), (51, 4.0, 3.0), (56, 96.0, 6.0), (61, 30.0, -6.0),
                         (71, 140.0, 5.0), (76, 4.0, -3.0), (81, 8.0, -6.0), (86, 136.0, 6.0), (91, 72.0, 3.0),
                         (96, 100.0, -5.0), (101, 30.0, -3.0), (106, 120.0, 4.0))
SWITCH_DROPOUT_FIRST = 6
SWITCH_EDGE_FIRST = 10

# Dropout spans on the line before each of the four switches from source line 46, in turn, as (first
# sample after the sync edge, length)
# Span A covers the burst window and span B the sync edge, so the switch line has no burst distance
# from the line before to compare with.
SWITCH_DROPOUT_SPANS = (("A", 140, 100), ("B", -20, 60))

# Lines after the switch line whose sync edge is flagged after each of the last eight switches, in
# turn, and the span as (first sample after the sync edge, length)
# The edge is not taken, so its reference is predicted after a split one.
SWITCH_EDGE_AFTER = ((1, "first"), (2, "second"))
SWITCH_EDGE_SPAN = (-20, 60)

# Head switches on the second line after a restart as (source line, samples after the 50% point of
# its sync edge, jump in samples)
# The first four come at the nominal line rate and the last four on a tape 0.89% slow. The tape
# slows down 49 lines before the first of those, because sch then settles over some 16 lines.
RESTART_SWITCHES = ((119, 96.0, 4.0), (128, 20.0, -4.6), (137, 4.0, 5.4), (146, 140.0, -6.0),
                    (200, 23.0, 3.0), (209, 137.0, -3.0), (218, 100.0, 2.6), (227, 12.0, -3.4))
RESTART_SPEEDS = ((151, -0.0089),)
RESTART_OFF_SPEED = 4

# Go back to frame line 60 while the tape settles, so that the run never meets the vertical interval
RESTART_SKIPS = ((170, 60),)

# Source lines before each switch whose sync edges are flagged, so that the channel restarts and the
# edges before and at the switch become references 0 and 1
RESTART_LOST = (5, 4, 3, 2)

# Line after each off-speed switch whose sync edge is also flagged, in turn
RESTART_EDGE_AFTER = (1, 2)

# Lines judged from the switch line on
RESTART_JUDGED = 4

# Head switches on the second line after a restart that follows a step of tape speed, as (source
# line, samples after the 50% point of its sync edge, jump in samples)
STEP_SWITCHES = ((238, 60.0, 3.0), (247, 4.0, 3.4), (256, 140.0, 2.6), (265, 100.0, -2.8),
                 (274, 12.0, -3.5), (283, 124.0, -3.3), (292, 36.0, -3.2), (301, 80.0, 3.4))

# Tape speed from the middle of line s - 4 before each step switch in line s, in turn
# The tape leaves the restart switches 0.89% slow, so the first step is one back to nominal.
STEP_RATES = (0.0, 0.007, 0.0, -0.009, 0.0, 0.009, 0.0, -0.007)
STEP_LEAD = 3.5

# Line after each step switch whose sync edge is also flagged, in turn
# The order breaks once halfway, so that each of the four kinds of step meets a predicted T(2) and a
# predicted T(3). Where sch's lag behind a step adds to the burst's move, as in source lines 238, 256
# and 283, the move passes 4 samples and the split lies one subcarrier cycle off, so the first edge
# after is measured there to place every line again.
STEP_EDGE_AFTER = (2, 1, 2, 1, 1, 2, 1, 2)

# Chroma amplitude limit against the clean run
# A line stretched by 1.4 samples end to end turns its chroma by 64 degrees along the picture and
# loses 5% of its amplitude, while its mean hue can still hold. Lines of the clean run and of the
# restarts without switches lie within 1.2%.
RESTART_CHROMA_LIMIT = 0.05


def restart_flagged():
    """(switch, source lines whose sync edges are flagged) for every switch after a restart."""
    groups = []
    for number, switch in enumerate(RESTART_SWITCHES):
        after = (RESTART_EDGE_AFTER[number % 2],) if number >= RESTART_OFF_SPEED else ()
        groups.append((switch, after))
    groups += [(switch, (after,)) for switch, after in zip(STEP_SWITCHES, STEP_EDGE_AFTER)]
    return [(switch, [switch[0] - before for before in RESTART_LOST] + [switch[0] + lines for lines in after])
            for switch, after in groups]


def restart_spans(video, times):
    """Dropout spans over the sync edges around the restart and step switches, as (ADC cycle,
    length)."""
    offset, length = SWITCH_EDGE_SPAN
    return [(video.line_edge(times, source) + offset, length)
            for switch, flagged in restart_flagged() for source in flagged]


def step_speeds():
    return tuple((line - STEP_LEAD, rate) for (line, position, jump), rate in zip(STEP_SWITCHES, STEP_RATES))


def build_switch_burst():
    # After the first six switches, four lines without sync make the channel restart, and a fifth
    # one, right after the first edge found, restarts it again from SECOND, so that the next edge has
    # the same burst phase as that lone edge
    run = Run("switch_burst", 308.0, 12)
    video = StaircaseVideo(head_switches=SWITCH_BURST_SWITCHES + RESTART_SWITCHES + STEP_SWITCHES, noise=0.3,
                           seed=1200, start=1000.0, first_line=40, skips=RESTART_SKIPS,
                           blank_lines=(33, 34, 35, 36, 38), speed_changes=RESTART_SPEEDS + step_speeds())
    run.channels[0] = video
    run.make_idle(1, 2, 3, level=video.blank)
    run.registers = [(0x0003, 512)]
    run.flags = FLAG_LONE

    # Flag the line before each of the four switches from source line 46
    switches = SWITCH_BURST_SWITCHES[SWITCH_DROPOUT_FIRST:SWITCH_EDGE_FIRST]
    for number, (line, position, jump) in enumerate(switches):
        before = line - 1
        edge = run.edge_cycle(0, before)
        span, offset, length = SWITCH_DROPOUT_SPANS[number % 2]
        run.dropouts[0].append((edge + offset, length))
        print(f"switch_burst: jump {jump:+.0f} at {position:+.0f} in source line {line}, span {span} in "
              f"source line {before} at samples {edge + offset} to {edge + offset + length - 1} "
              f"(edge at {edge})")

    # Flag the sync edge of the first or the second line after each of the last eight switches
    offset, length = SWITCH_EDGE_SPAN
    for number, (line, position, jump) in enumerate(SWITCH_BURST_SWITCHES[SWITCH_EDGE_FIRST:]):
        lines, which = SWITCH_EDGE_AFTER[number % 2]
        after = line + lines
        edge = run.edge_cycle(0, after)
        run.dropouts[0].append((edge + offset, length))
        print(f"switch_burst: jump {jump:+.0f} at {position:+.0f} in source line {line}, sync edge of source "
              f"line {after} ({which} line after) flagged at samples {edge + offset} to "
              f"{edge + offset + length - 1} (edge at {edge})")

    # Flag four edges before each restart or step switch, and one after it off speed or after a step
    run.dropouts[0] += restart_spans(video, run.source_times()[0])
    steps = dict(zip(STEP_SWITCHES, step_speeds()))
    for (line, position, jump), flagged in restart_flagged():
        after = f" and {flagged[-1]}" if len(flagged) > len(RESTART_LOST) else ""
        step = steps.get((line, position, jump))
        speed = f", tape {step[1]:+.1%} from source line {step[0]}" if step else ""
        print(f"switch_burst: jump {jump:+.1f} at {position:+.0f} in source line {line}, sync edges of source "
              f"lines {flagged[0]} to {flagged[len(RESTART_LOST) - 1]}{after} flagged{speed}")
    return run


BUILDERS = {
    "workload": build_workload,
    "head_switch": build_head_switch,
    "dropout": build_dropout,
    "vertical": build_vertical,
    "overspeed": build_overspeed,
    "reset_pad": build_reset_pad,
    "core_reset": build_core_reset,
    "adc_reset": build_adc_reset,
    "ring": build_ring,
    "lone": build_lone,
    "relock": build_relock,
    "switch_burst": build_switch_burst,
}


def check(condition, message):
    if not condition:
        raise SystemExit(f"generate: {message}")


def nearest_edge(edges, cycle):
    return min((abs(edge - cycle) for edge in edges), default=LINE)


def choose_coefficient_cycle(run, folder):
    """First cycle after line 5 at which no line of any channel becomes ready during the late
    writes, with half as much time again as the writes take, and after which every channel still
    has two lines to compare."""
    case = Case(folder)
    channels = [[line.ready for line in result.lines] for result in case.run(0)]
    ready = sorted(cycle for cycles in channels for cycle in cycles)
    span = int(1.5 * len(run.late) * RING_TRANSFER)
    for cycle in ready:
        if cycle < 5 * LINE:
            continue
        candidate = cycle + 50
        quiet = not any(candidate <= other <= candidate + span for other in ready)
        if quiet and all(sum(1 for other in cycles if other > candidate) >= 2 for cycles in channels):
            return candidate, span
    raise SystemExit("generate: no gap for the late coefficient writes")


def write_meta(run, folder, counts, variants=(1, 1)):
    meta = [run.length] + counts + [len(run.setup()), run.event, run.assert_cycle, run.release_cycle,
                                    run.flags, run.coefficient_cycle, len(run.late)] + list(variants)
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)


def generate(name, out):
    run = BUILDERS[name]()
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    print(f"{name}: rendering {run.length} samples")

    check(len(run.late) <= 16, f"{name}: {len(run.late)} late coefficient writes")

    # Render the channels
    samples, flags = [], []
    for c, video in enumerate(run.channels):
        channel_samples, channel_flags, times = video.render(run.length, run.dropouts[c])
        samples.append(channel_samples)
        flags.append(channel_flags)

        edges = video.edges(times)
        clearance = nearest_edge(edges, 0)
        check(clearance >= run.start_clearance,
              f"{name} channel {c}: stream starts {clearance} samples from a sync edge")
        if run.event:
            clearance = nearest_edge(edges, run.release_cycle)
            check(clearance >= EDGE_CLEARANCE,
                  f"{name} channel {c}: release {clearance} samples from a sync edge")

    # Write the stimulus
    words = []
    for i in range(run.length):
        word = 0
        for c in range(4):
            word |= flags[c][i] << (40 + c) | samples[c][i] << (10 * c)
        words.append(word)
    write_hex(os.path.join(folder, "adc.hex"), words, 11)
    write_hex(os.path.join(folder, "setup.hex"), run.setup(), 8)
    late_path = os.path.join(folder, "coef_late.hex")
    if run.late:
        write_hex(late_path, run.late, 8)
    elif os.path.exists(late_path):
        os.remove(late_path)
    write_meta(run, folder, [0] * 8)

    # Place the coefficient change during traffic
    if run.flags & FLAG_LATE_COEFFICIENTS:
        run.coefficient_cycle, span = choose_coefficient_cycle(run, folder)
        print(f"{name}: late coefficients at cycle {run.coefficient_cycle}, no line ready for {span} cycles")
        write_meta(run, folder, [0] * 8)

    # Run the model per epoch
    case = Case(folder)
    counts = [0] * 8
    variants = [1, 1]
    for epoch in case.epochs():
        results = case.run(epoch)
        for c, result in enumerate(results):
            words = expected_words(result)
            counts[4 * epoch + c] = len(words)
            write_hex(os.path.join(folder, f"expect{c}_{epoch}.hex"), words, 4)
            report(name, epoch, result, c in run.idle)

        # Write the start alignments that change any word
        # A dropout bit covers one line-store word of six samples, so flagged samples depend on
        # where the chip's first sample falls modulo 6.
        shifted = []
        for offset in range(1, 6):
            numbers = [[line.number for line in result.lines] for result in results]
            later = case.run(epoch, offset)
            words = []
            for c, result in enumerate(later):
                # Pair lines in stream order, because numbers repeat after a restart
                lines = result.lines[:len(numbers[c])]
                check([line.number for line in lines] == numbers[c],
                      f"{name} epoch {epoch} channel {c}: offset {offset} loses a line")
                words.append([word for line in lines for word in line.words])
            shifted.append(words)
        differs = any(words[c] != expected_words(results[c]) for words in shifted for c in range(4))
        for offset, words in enumerate(shifted, 1):
            for c in range(4):
                path = os.path.join(folder, f"expect{c}_{epoch}_{offset}.hex")
                if differs:
                    write_hex(path, words[c], 4)
                elif os.path.exists(path):
                    os.remove(path)
        variants[epoch] = 6 if differs else 1
        print(f"{name} epoch {epoch}: {variants[epoch]} start alignments")
    for epoch in (0, 1):
        if epoch not in case.epochs():
            for c in range(4):
                path = os.path.join(folder, f"expect{c}_{epoch}.hex")
                if os.path.exists(path):
                    os.remove(path)
    write_meta(run, folder, counts, variants)
    return run, case


def report(name, epoch, result, idle=False):
    lines = result.lines
    if idle:
        print(f"{name} epoch {epoch} channel {result.channel}: idle, {len(result.references)} references")
        check(not result.references, f"{name} channel {result.channel}: an idle channel issued references")
        return
    numbers = [line.number for line in lines]
    linear = [line.number for line in lines if line.linear]
    predicted = [line.number for line in lines if line.start.predicted]
    sample_words = [word for line in lines for word in line.words[1:]]
    substituted = sum(1 for word in sample_words if word >> 12 & 1)
    unrepaired = sum(1 for word in sample_words if word >> 11 & 1)
    print(f"{name} epoch {epoch} channel {result.channel}: {len(result.references)} references, "
          f"restarts at {result.restarts}, lines {numbers[0] if numbers else '-'} to "
          f"{numbers[-1] if numbers else '-'} ({len(lines)}), linear {linear}, predicted {predicted}, "
          f"substituted {substituted}, unrepaired {unrepaired}")
    if result.dropped:
        print(f"{name} epoch {epoch} channel {result.channel}: dropped {result.dropped}, in progress at "
              f"the restarts {result.in_progress}")
    check(len(lines) >= 5, f"{name} channel {result.channel}: only {len(lines)} expected lines")

    # Report hue on flagged lines
    if name in ("head_switch", "dropout") and linear:
        errors = hue_errors(lines)
        quadratic = [abs(error) for line, error in errors if not line.linear]
        for line, error in errors:
            if line.linear:
                print(f"{name} epoch {epoch} channel {result.channel}: line {line.number} linear, "
                      f"burst phase {error:+.2f} degrees from the nearest quadratic lines")
        if quadratic:
            print(f"{name} epoch {epoch} channel {result.channel}: quadratic lines within "
                  f"{max(quadratic):.2f} degrees of the line before")


def lone_lines(result, limit):
    """(start reference, closing reference) of every line the channel defines, in stream order,
    whether it was sent or dropped."""
    pairs = []
    previous = None
    for reference in result.references:
        if previous is not None and previous.number >= 1 and reference.number == previous.number + 1:
            if reference.issued <= limit:
                pairs.append((previous, reference))
        previous = reference
    return pairs


def check_lone_starts(name, case, result):
    """Follow every line of a lone channel on the sample count, which never wraps. Each line sent
    must start no more than the start limit behind the writer with either line time, and only the
    first header after a dropped line has its overrun bit set."""
    limit = case.epoch_span(0)[2]
    sent = {(line.ready, line.number): line for line in result.lines}
    pairs = lone_lines(result, limit)
    check(len(sent) == sum(1 for start, closing in pairs if (closing.issued, start.number) in sent),
          f"{name} channel {result.channel}: a line sent does not follow from the references")

    # Time the starts with the shortest and longest line
    centre = TAPS // 2 - 1
    worst = 0
    for busy in LONE_BUSY:
        end = None
        for start, closing in pairs:
            if (closing.issued, start.number) not in sent:
                continue
            begin = closing.issued if end is None else max(closing.issued, end)
            behind = begin - ((start.unwrapped >> 8) - centre)
            check(behind <= START_LIMIT, f"{name} channel {result.channel}: line {start.number} starts "
                                         f"{behind} samples behind the writer with {busy}-sample lines")
            worst = max(worst, behind)
            end = begin + busy

    # Match overrun bits to dropped lines
    dropped = []
    lapped = []
    skipped = False
    for start, closing in pairs:
        behind = closing.issued - ((start.unwrapped >> 8) - centre)
        line = sent.get((closing.issued, start.number))
        if line is None:
            dropped.append(start.number)
            if behind > STORE:
                lapped.append((start.number, behind))
            skipped = True
            continue
        overrun = line.words[0] >> 10 & 1
        check(overrun == skipped, f"{name} channel {result.channel}: line {start.number} has overrun bit "
                                  f"{overrun} after {'a dropped line' if skipped else 'no drop'}")
        skipped = False
    print(f"{name} channel {result.channel}: {len(sent)} lines sent, at most {worst} samples behind the writer "
          f"(limit {START_LIMIT}), dropped {dropped}, ready beyond the line store "
          f"{', '.join(f'line {number} {behind} behind' for number, behind in lapped) or 'none'}")
    return lapped


def clean_run(run, case):
    """Channel 0's video without its head switches, its source times and the model's lines for it."""
    clean = copy.copy(run.channels[0])
    clean.head_switches = []
    samples, flags, clean_times = clean.render(run.length)
    settings, _ = case.epoch_settings(0)
    return clean, clean_times, run_channel(0, samples, flags, settings, lone=True)


def check_switches(run, result, clean_times, reference):
    """Hue and picture place of the lines around each head switch, against a run of the same video
    without the switches."""
    video = run.channels[0]
    try:
        rows = switch_figures(video, SWITCH_BURST_SWITCHES, video.source_times(run.length), result.lines,
                              clean_times, reference.lines)
    except ValueError as error:
        raise SystemExit(f"generate: {run.name}: {error}")
    failures = 0
    for (source, position, jump), number, line, error, shift, linear in rows:
        # Allow the switch line one subcarrier cycle off when a switch of 4 samples or more has its
        # next edge predicted, because the burst then gives the switch only modulo 8 samples
        cycle_off = number == source and abs(jump) >= 4 and run.edge_flagged(0, source + 1)
        place = abs(abs(shift) - CYCLE) if cycle_off else abs(shift)
        good = abs(error) <= SWITCH_HUE_LIMIT and place <= SWITCH_SHIFT_LIMIT
        failures += not good
        if not good:
            note = " FAIL, one subcarrier cycle off allowed" if cycle_off else " FAIL"
        else:
            note = ", placed one subcarrier cycle off, as the plan allows" if cycle_off else ""
        print(f"{run.name}: jump {jump:+.0f} at {position:+.0f} in source line {source}, line {line} (source "
              f"{number}) {'linear' if linear else 'quadratic'}: hue {error:+6.1f} degrees, picture "
              f"{shift:+5.2f} samples{note}")
    check(not failures, f"{run.name}: {failures} lines beyond {SWITCH_HUE_LIMIT:.0f} degrees or "
                        f"{SWITCH_SHIFT_LIMIT} sample")


def check_restarts(run, result):
    """Each flagged group restarts the channel just before the line before its switch, whose edge
    then becomes reference 0 and the switch line's edge reference 1."""
    for line, position, jump in RESTART_SWITCHES + STEP_SWITCHES:
        first, last = run.edge_cycle(0, line - 2), run.edge_cycle(0, line - 1)
        restarts = [cycle for cycle in result.restarts if first < cycle < last]
        check(len(restarts) == 1, f"{run.name}: restarts {restarts} between the edges of source lines {line - 2} "
                                  f"and {line - 1}")
        references = [reference for reference in result.references if reference.issued > restarts[0]][:2]
        places = [(reference.unwrapped >> 8) - run.edge_cycle(0, line - 1 + number)
                  for number, reference in enumerate(references)]

        # Allow a split reference its move and one subcarrier cycle
        good = ([reference.number for reference in references] == [0, 1]
                and not any(reference.predicted for reference in references)
                and all(abs(place) <= 16 for place in places))
        check(good, f"{run.name}: references after the restart at {restarts[0]} do not start at the edges of "
                    f"source lines {line - 1} and {line}")
        print(f"{run.name}: restart at sample {restarts[0]}, references 0 and 1 at the edges of source lines "
              f"{line - 1} and {line} ({places[0]:+d} and {places[1]:+d} samples), reference 1 "
              f"{'split' if references[1].split else 'not split'}")


def restart_good(error, shift, ratio):
    return (abs(error) <= SWITCH_HUE_LIMIT and shift is not None and abs(shift) <= SWITCH_SHIFT_LIMIT
            and abs(ratio - 1) <= RESTART_CHROMA_LIMIT)


def restart_control(run, case, clean, clean_times):
    """The model's lines for the video without switches, with the edges around every restart and
    step switch flagged."""
    settings, _ = case.epoch_settings(0)
    samples, flags, _ = clean.render(run.length, restart_spans(clean, clean_times))
    return run_channel(0, samples, flags, settings, lone=True)


def check_restart_switches(run, result, clean_times, reference, control):
    """Hue, picture place and chroma amplitude of the lines after each restart switch, against a run
    of the same video with the same flagged edges and no switches."""
    video = run.channels[0]

    # Hold the restarts alone at the nominal rate to a run without switches or dropouts
    # After each speed change sch settles over some 16 lines, and more slowly where edges are
    # predicted, so the off-speed lines are judged against the restarts alone only.
    try:
        control_rows = restart_figures(video, RESTART_SWITCHES[:RESTART_OFF_SPEED], clean_times, control.lines,
                                       clean_times, reference.lines, RESTART_JUDGED)
        rows = restart_figures(video, RESTART_SWITCHES, run.source_times()[0], result.lines, clean_times,
                               control.lines, RESTART_JUDGED)
    except ValueError as error:
        raise SystemExit(f"generate: {run.name}: {error}")
    bad = [row for row in control_rows if not restart_good(*row[3:6])]
    print(f"{run.name}: {len(control_rows)} lines after the nominal-rate restarts without switches, hue within "
          f"{max(abs(row[3]) for row in control_rows):.1f} degrees, picture within "
          f"{max(abs(row[4]) for row in control_rows if row[4] is not None):.2f} samples, chroma within "
          f"{max(abs(row[5] - 1) for row in control_rows):.1%} of a run without them")
    check(not bad, f"{run.name}: {len(bad)} lines out of limit with the restarts alone")

    # Judge every line after each switch
    # No line may lie one subcarrier cycle off, because the edges after the nominal-rate switches
    # are measured and the off-speed switches stay under 4 samples.
    failures = 0
    for (source, position, jump), number, line, error, shift, ratio, linear in rows:
        good = restart_good(error, shift, ratio)
        failures += not good
        place = "no luma step found" if shift is None else f"{shift:+5.2f} samples"
        print(f"{run.name}: jump {jump:+.1f} at {position:+.0f} in source line {source}, line {line} (source "
              f"{number}) {'linear' if linear else 'quadratic'}: hue {error:+6.1f} degrees, picture {place}, "
              f"chroma {ratio:5.3f}{'' if good else ' FAIL'}")
    check(not failures, f"{run.name}: {failures} lines after a restart beyond {SWITCH_HUE_LIMIT:.0f} degrees, "
                        f"{SWITCH_SHIFT_LIMIT} sample or {RESTART_CHROMA_LIMIT:.0%} of the chroma without switches")


def step_rates():
    """(tape speed before, tape speed after) the step before each step switch, by switch line."""
    before = (RESTART_SPEEDS[-1][1],) + STEP_RATES[:-1]
    return {switch[0]: pair for switch, pair in zip(STEP_SWITCHES, zip(before, STEP_RATES))}


def check_step_switches(run, result, clean_times, reference, control):
    """Hue, picture place and chroma amplitude of the lines after each step switch, against a run of
    the same video with the same speed steps and flagged edges and no switches."""
    video = run.channels[0]
    try:
        own_rows = restart_figures(video, STEP_SWITCHES, clean_times, control.lines, clean_times, control.lines,
                                   RESTART_JUDGED)
        control_rows = restart_figures(video, STEP_SWITCHES, clean_times, control.lines, clean_times,
                                       reference.lines, RESTART_JUDGED)
        rows = restart_figures(video, STEP_SWITCHES, run.source_times()[0], result.lines, clean_times,
                               control.lines, RESTART_JUDGED)
    except ValueError as error:
        raise SystemExit(f"generate: {run.name}: {error}")

    # Show the speed steps and restarts alone
    # Their hue is held to the control run's own alternation, and their place against the run
    # without restarts is shown only. sch settles over some 16 lines after a step of tape speed, and
    # a restart in that time moves all its lines alike, here by up to 0.21 sample (9 degrees).
    rates = step_rates()
    bad = 0
    for own, row in zip(own_rows, control_rows):
        (source, position, jump), number, line, error, shift, ratio, linear = row
        good = abs(own[3]) <= SWITCH_HUE_LIMIT and abs(ratio - 1) <= RESTART_CHROMA_LIMIT
        bad += not good
        before, after = rates[source]
        place = "no luma step found" if shift is None else f"{shift:+5.2f} samples"
        print(f"{run.name} control: tape {before:+.2%} to {after:+.2%} before source line {source}, line {line} "
              f"(source {number}): hue {own[3]:+5.1f} degrees from its own alternation; against the run without "
              f"restarts hue {error:+5.1f} degrees, picture {place}, chroma {ratio:5.3f}{'' if good else ' FAIL'}")
    print(f"{run.name}: {len(own_rows)} lines after the speed steps and restarts without switches, hue within "
          f"{max(abs(row[3]) for row in own_rows):.1f} degrees of their own alternation, chroma within "
          f"{max(abs(row[5] - 1) for row in control_rows):.1%} of a run without restarts")
    check(not bad, f"{run.name}: {bad} lines out of limit with the speed steps and restarts alone")

    # Judge every line after each step switch
    failures = 0
    for (source, position, jump), number, line, error, shift, ratio, linear in rows:
        good = restart_good(error, shift, ratio)
        failures += not good
        before, after = rates[source]
        place = "no luma step found" if shift is None else f"{shift:+5.2f} samples"
        print(f"{run.name}: jump {jump:+.1f} at {position:+.0f} in source line {source}, tape {before:+.2%} to "
              f"{after:+.2%}, line {line} (source {number}) {'linear' if linear else 'quadratic'}: hue "
              f"{error:+6.1f} degrees, picture {place}, chroma {ratio:5.3f}{'' if good else ' FAIL'}")
    check(not failures, f"{run.name}: {failures} lines after a speed step and restart beyond "
                        f"{SWITCH_HUE_LIMIT:.0f} degrees, {SWITCH_SHIFT_LIMIT} sample or "
                        f"{RESTART_CHROMA_LIMIT:.0%} of the chroma without switches")


def final_checks(name, run, case):
    results = case.run(0)
    if case.lone:
        lapped = []
        for result in results:
            if result.channel not in run.idle:
                lapped += check_lone_starts(name, case, result)
        if name == "relock":
            check(lapped, "relock: no line is ready beyond the line store")
    if name == "switch_burst":
        clean, clean_times, reference = clean_run(run, case)
        check_switches(run, results[0], clean_times, reference)
        check_restarts(run, results[0])
        control = restart_control(run, case, clean, clean_times)
        check_restart_switches(run, results[0], clean_times, reference, control)
        check_step_switches(run, results[0], clean_times, reference, control)
    if name == "workload":
        for result in results:
            check(len(result.lines) >= 8, f"workload channel {result.channel}: fewer than 8 lines")
            check(not any(line.linear for line in result.lines), "workload: a line took a linear profile")
    if name == "head_switch":
        # Every head switch flags exactly the two lines whose fit spans it
        for result in results[:3]:
            linear = [line.number for line in result.lines if line.linear]
            switches = len(run.channels[result.channel].head_switches)
            pairs = [linear[k:k + 2] for k in range(0, len(linear), 2)]
            check(len(linear) == 2 * switches and all(b == a + 1 for a, b in pairs),
                  f"head_switch channel {result.channel}: linear lines {linear}")
            for line, error in hue_errors(result.lines):
                check(not line.linear or abs(error) < HUE_LIMIT,
                      f"head_switch channel {result.channel} line {line.number}: "
                      f"hue error {error:.2f} degrees")
        relock = results[3]
        check(len(relock.restarts) == 1, f"head_switch channel 3: restarts {relock.restarts}")
        after = [line for line in relock.lines if line.ready > relock.restarts[0]]
        check(len(after) >= 2, "head_switch channel 3: fewer than two lines after the restart")
        print(f"head_switch channel 3: restart at sample {relock.restarts[0]}, first line again ready at "
              f"{after[0].ready} ({(after[0].ready - relock.restarts[0]) / LINE:.2f} lines later)")
    if name == "vertical":
        check(len(results[0].restarts) == 1, f"vertical channel 0: restarts {results[0].restarts}")
        check(len(results[2].restarts) == 1, f"vertical channel 2: restarts {results[2].restarts}")
        check(not results[1].restarts and not results[3].restarts, "vertical: whole-line start restarted")
    if name == "relock":
        result = results[1]
        check(len(result.in_progress) == 1 and result.in_progress[0][1] is not None,
              f"relock channel 1: lines in progress at the restarts {result.in_progress}")
        restart, held = result.in_progress[0]
        after = [line for line in result.lines if line.ready > restart and line.number % 2 == held % 2]
        check(after and after[0].number == held + 2,
              f"relock channel 1: line {after[0].number if after else '-'} is the first to read slot {held % 2}")
        unrepaired = sum(1 for word in after[0].words[1:] if word >> 11 & 1)
        check(unrepaired > 0, f"relock channel 1: line {after[0].number} has no unrepaired sample")
        print(f"relock channel 1: line {held} in progress at the restart at sample {restart}, lines "
              f"{result.dropped} dropped, line {after[0].number} reads slot {held % 2} first and sends "
              f"{unrepaired} samples unrepaired")
    if run.event:
        for result in case.run(1):
            first = sorted(result.lines, key=lambda line: line.number)[:2]
            flagged = [sum(1 for word in line.words[1:] if word >> 11 & 1) for line in first]
            check(all(flagged), f"{name} channel {result.channel}: first lines after release {flagged}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench test cases and their expected output.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--run", action="append", choices=RUNS)
    args = parser.parse_args()

    total = 0
    for name in args.run or RUNS:
        try:
            run, case = generate(name, args.out)
            final_checks(name, run, case)
        except ValueError as error:
            raise SystemExit(f"generate: {name}: the model stops: {error}")
        folder = os.path.join(args.out, name)
        size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
        total += size
        print(f"{name}: {run.length} samples, {size / 1e6:.2f} MB")
    print(f"total {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
