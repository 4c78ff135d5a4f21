#!/usr/bin/env python3
# Reference model self-checks

import argparse
import math
import random
import sys

import coefficients
from hue import SWITCH_HUE_LIMIT, SWITCH_SHIFT_LIMIT, switch_figures
from tbc_model import CORDIC_ANGLES, Settings, cordic_phase, hue_errors, run_channel
from video import LINE, ChannelVideo, StaircaseVideo, TimedVideo

CORDIC_LIMIT = 1.0

# The 32 phase bins place a sample to 1/32 sample, which is 1.4 degrees of subcarrier
HUE_LIMIT = 1.5
FLAT_IRE = 50.0

FAULTS = ("cordic", "jitter", "dropout", "threshold", "coefficient", "substitution", "drop", "porch", "lapped")

# Head switches as (source line, samples after the sync edge, jump), in the front porch and between
# the sync edge and the burst
PORCH_SWITCHES = ((4, -20.0, 3.0), (9, -25.0, -4.0), (14, -30.0, 5.0), (19, -35.0, -6.0))
BURST_SWITCHES = ((4, 140.0, 4.0), (9, 60.0, -3.0))


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures += 1


def quiet_video(**changes):
    settings = dict(pattern="flat", wow=(0.0, 1.0, 0.0), flutter=(0.0, 1.0, 0.0), noise=0.0, start=1000.0,
                    first_line=40)
    settings.update(changes)
    return ChannelVideo(**settings)


def video_settings(rows=None):
    settings = Settings()
    settings.rows = rows or coefficients.design()
    return settings


def check_cordic(checker, fault):
    print("CORDIC against atan2")
    angles = list(CORDIC_ANGLES)
    if fault == "cordic":
        angles[3] += 40
    rng = random.Random(11)
    vectors = [(64, 0), (-64, 0), (0, 64), (0, -64), (-1500, 1), (-1500, -1), (2000, 2000)]
    for _ in range(20000):
        magnitude = rng.uniform(64.0, 3000.0)
        angle = rng.uniform(0.0, 2 * math.pi)
        vectors.append((int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle)))))
    worst = 0.0
    for i_sum, q_sum in vectors:
        if abs(i_sum) + abs(q_sum) < 64:
            continue
        exact = math.atan2(-q_sum, i_sum) / (2 * math.pi) * 2048
        error = (cordic_phase(i_sum, q_sum, angles) - exact + 1024) % 2048 - 1024
        worst = max(worst, abs(error))
    checker.expect(worst <= CORDIC_LIMIT,
                   f"{len(vectors)} vectors, worst error {worst:.3f} of {CORDIC_LIMIT} (1/2048 turn)")


def check_steady(checker, fault):
    print("Steady signal")
    flutter = (1.0, 5.0, 0.0) if fault == "jitter" else (0.0, 1.0, 0.0)

    # Use a 10-cycle burst because a 9-cycle burst ends inside the blanking window, which moves the
    # blanking level by one code between lines of opposite burst phase
    video = quiet_video(pattern="bars", flutter=flutter, burst_cycles=10)
    samples, flags, _ = video.render(10 * LINE)
    result = run_channel(0, samples, flags, video_settings())
    seconds = [line.differences[2] for line in result.lines]
    intervals = {line.differences[1] for line in result.lines}
    checker.expect(len(result.lines) >= 7, f"{len(result.lines)} lines")
    checker.expect(all(second == 0 for second in seconds), f"second differences {seconds}")
    checker.expect(intervals == {256 * LINE}, f"intervals {sorted(intervals)} (1/256 sample)")


def check_clean_lines(checker, fault):
    print("Clean lines")
    video = quiet_video()
    dropouts = [(5000, 4)] if fault == "dropout" else []
    samples, flags, _ = video.render(10 * LINE, dropouts)
    result = run_channel(2, samples, flags, video_settings())
    grey = round(video.code(FLAT_IRE))
    numbers = [line.number for line in result.lines]
    checker.expect(numbers == list(range(1, 9)), f"line numbers {numbers}")
    for line in result.lines:
        header = line.words[0]
        words = line.words[1:]
        picture = [word & 0x3FF for word in words[150:880]]
        checker.expect(len(words) == 910
                       and header == 0x8000 | 2 << 13 | line.number
                       and all(word >> 10 == 2 << 3 for word in words)
                       and max(abs(value - grey) for value in picture) <= 1,
                       f"line {line.number}: header {header:04x}, {len(words)} samples, no flags, "
                       f"picture {min(picture)} to {max(picture)} for code {grey}")


def check_head_switch_hue(checker, fault):
    print("Hue across a head switch")
    settings = video_settings()
    if fault == "threshold":
        settings.head_switch = 0xFFFF
    for rate, jump in ((0.0, 20.0), (0.01, -16.0), (-0.01, 24.0)):
        video = quiet_video(pattern="bars", rate=rate, head_switches=[(4, 1790.0, jump)])
        samples, flags, _ = video.render(11 * LINE)
        result = run_channel(0, samples, flags, settings)
        linear = [line.number for line in result.lines if line.linear]
        errors = hue_errors(result.lines)
        flagged = max((abs(error) for line, error in errors if line.linear), default=0.0)
        worst = max(abs(error) for line, error in errors)
        checker.expect(len(linear) == 2 and worst <= HUE_LIMIT,
                       f"rate {rate:+.0%} jump {jump:+.0f}: linear lines {linear}, burst phase "
                       f"{flagged:.2f} degrees from their neighbours, {worst:.2f} at worst")


def check_switch_hue(checker, fault):
    settings = video_settings()
    settings.head_switch = 512
    clean = StaircaseVideo(noise=0.3, seed=5, start=1000.0)
    clean_samples, clean_flags, clean_times = clean.render(24 * LINE)
    reference = run_channel(0, clean_samples, clean_flags, settings, lone=True)
    for title, switches in (("in the front porch", PORCH_SWITCHES), ("before the burst", BURST_SWITCHES)):
        print(f"Hue across head switches {title}")
        video = StaircaseVideo(noise=0.3, seed=5, start=1000.0, head_switches=switches)
        samples, flags, times = video.render(24 * LINE)
        own_settings = settings.copy()
        if fault == "porch" and switches == PORCH_SWITCHES:
            own_settings.head_switch = 0xFFFF
        result = run_channel(0, samples, flags, own_settings, lone=True)
        rows = switch_figures(video, video.head_switches, times, result.lines, clean_times, reference.lines)
        for switch in switches:
            own = [row for row in rows if row[0] == switch]
            hue = max(abs(row[3]) for row in own)
            shift = max(abs(row[4]) for row in own)
            checker.expect(hue <= SWITCH_HUE_LIMIT and shift <= SWITCH_SHIFT_LIMIT,
                           f"jump {switch[2]:+.0f} at {switch[1]:+.0f}: lines {own[0][2]} to {own[-1][2]} within "
                           f"{hue:.1f} degrees of the alternation, pictures within {shift:.2f} sample of the "
                           f"lines without the switch")


def check_coefficients(checker, fault):
    print("Coefficient rows")
    for name, rows in (("video", coefficients.design()), ("reset", coefficients.linear_rows()),
                       ("soft", coefficients.design(cutoff=0.22, window="hann"))):
        if fault == "coefficient":
            rows[5][2] += 3
        sums = {sum(row) for row in rows}
        within = all(-2048 <= value <= 2047 for row in rows for value in row)
        checker.expect(sums == {2048} and within and len(rows) == 16,
                       f"{name}: 16 rows summing to {sorted(sums)}, 12-bit values {within}")
    commands = coefficients.coefficient_commands(coefficients.design())
    loaded = Settings().apply(commands)
    checker.expect(loaded.rows == coefficients.design(), f"{len(commands)} ring writes load the bank")


def check_substitution(checker, fault):
    print("Substitution from two lines back")
    video = quiet_video(noise=3.0 if fault == "substitution" else 0.0)
    clean_samples, clean_flags, times = video.render(12 * LINE)
    spans = [(video.cycle_at(times, line * LINE + 900.0), 200) for line in (3, 6)]
    samples, flags, _ = video.render(12 * LINE, spans)
    settings = video_settings()
    clean = run_channel(0, clean_samples, clean_flags, settings)
    repaired = run_channel(0, samples, flags, settings)
    touched = [line.number for line in repaired.lines if any(word & 0x1800 for word in line.words[1:])]
    checker.expect(touched == [2, 5], f"dropouts in lines {touched}")
    for line, reference in zip(repaired.lines, clean.lines):
        marked = [k for k, word in enumerate(line.words[1:]) if word & 0x1800]
        if not marked:
            continue
        kinds = {line.words[1 + k] >> 11 & 3 for k in marked}
        same = all(line.words[1 + k] & 0x3FF == reference.words[1 + k] & 0x3FF for k in marked)
        expected_kind = 1 if line.number <= 2 else 2
        span = marked[-1] - marked[0] + 1
        kind = "unrepaired" if expected_kind == 1 else f"substituted, equal to the clean line {same}"
        checker.expect(kinds == {expected_kind} and span == len(marked) and span >= 100 + settings.guard + 2
                       and (expected_kind == 1 or same),
                       f"line {line.number}: {len(marked)} samples marked {kind}")


def check_lone_drops(checker, fault):
    print("Start limit on a lone channel")
    long_line = 2500 if fault == "drop" else 2700
    video = TimedVideo(1000, [1820, 1820, long_line, 1820, 1820, 1820], pattern="bars", noise=0.0)
    samples, flags, _ = video.render(14000)
    settings = video_settings()
    settings.window = 1023
    result = run_channel(1, samples, flags, settings, lone=True)
    numbers = [line.number for line in result.lines]
    overrun = [line.number for line in result.lines if line.words[0] >> 10 & 1]
    checker.expect(result.dropped == [2] and numbers == [1, 3, 4, 5] and overrun == [3],
                   f"line 2 of {long_line} samples: dropped {result.dropped}, sent {numbers}, overrun bit "
                   f"in {overrun}")


def check_lapped_drop(checker, fault):
    print("Line beyond the line store on a lone channel")

    # Take away the sync edge that closes line 4, so its predicted reference comes 1,024 samples late
    blank = () if fault == "lapped" else (5,)
    video = TimedVideo(1000, [1820, 1820, 2422, 2422, 2422, 2422, 1820, 1820], pattern="bars", noise=0.0,
                       blank_lines=blank)
    samples, flags, _ = video.render(18900)
    settings = video_settings()
    settings.window = 1023
    try:
        result = run_channel(1, samples, flags, settings, lone=True)
    except ValueError as error:
        checker.expect(False, f"the model stops: {error}")
        return
    numbers = [line.number for line in result.lines]
    overrun = [line.number for line in result.lines if line.words[0] >> 10 & 1]
    checker.expect(result.dropped == [4] and numbers == [1, 2, 3, 5, 6, 7] and overrun == [5],
                   f"line 4 ready 3,448 samples behind the writer: dropped {result.dropped}, sent {numbers}, "
                   f"overrun bit in {overrun}")


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the Amudarya-TBC reference model.")
    parser.add_argument("--fault", choices=FAULTS, help="feed one check a bad input; it must fail")
    args = parser.parse_args()

    checker = Checker()
    check_cordic(checker, args.fault)
    check_steady(checker, args.fault)
    check_clean_lines(checker, args.fault)
    check_head_switch_hue(checker, args.fault)
    check_switch_hue(checker, args.fault)
    check_coefficients(checker, args.fault)
    check_substitution(checker, args.fault)
    check_lone_drops(checker, args.fault)
    check_lapped_drop(checker, args.fault)
    if checker.failures:
        print(f"check_model: {checker.failures} checks failed")
        return 1
    print("check_model: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
