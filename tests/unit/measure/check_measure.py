#!/usr/bin/env python3
"""Measurement unit check"""

import argparse
import math
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
BLANK = 240
TIP = 40
LINE = 1820


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Channel:
    def __init__(self, slice_init):
        self.slice = slice_init
        self.low = 0
        self.last = 0
        self.last_dropout = 1
        self.busy = False
        self.count = 0
        self.state = "SEARCH"
        self.misses = 0
        self.expected = 0
        self.prev_time = 0
        self.prev_addr = 0
        self.after_split = False
        self.sch = 0
        self.sch_valid = False
        self.burst_last = 0
        self.burst_last_valid = False
        self.burst_half = 0


def burst_offset(burst_i, burst_q, fraction):
    x, y, z = burst_i, -burst_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    x, y = 32 * x, 32 * y
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    phase = ((z + 16) // 32) % 2048
    # t_b - E with B = 256 (ip + 161) and E = 256 ip + f
    return (256 * 161 - phase - fraction) % 2048


def finish(ch, burst_min, out):
    shift = refine = 0
    split = False
    usable = ch.burst_clean and abs(ch.burst_i) + abs(ch.burst_q) >= burst_min
    if usable:
        distance = burst_offset(ch.burst_i, ch.burst_q, ch.edge_time & 255)
        offset = distance % 1024
        moved = wrap(distance - ch.burst_last - 1024 * ch.burst_half, 11)
        split = ch.burst_last_valid and abs(moved) > 384
        if split:
            refine = wrap(16 * (ch.burst_last % 1024) - ch.sch, 14) >> 4
            shift = wrap(moved + refine, 11)
        ch.burst_last = distance
        ch.burst_half = 1
        ch.burst_last_valid = not split
        if split:
            pass
        elif not ch.sch_valid:
            ch.sch = 16 * offset
            ch.sch_valid = True
        else:
            error = wrap(16 * offset - ch.sch, 14)
            ch.sch = (ch.sch + (error >> 4)) % 16384
            shift = error >> 4
    else:
        ch.burst_half ^= 1

    # Put a split edge on the refined time base after the switch
    time = (ch.edge_time + shift) % (1 << 24)
    addr = (ch.edge_addr + wrap((time >> 8) - (ch.edge_time >> 8), 16)) % 3072
    cycle = wrap(((time - ch.expected + 1024) % 8192) >> 11, 2) if ch.after_split else 0
    out.append(("ref", time, addr, 0, int(split), cycle))

    # Keep the period from before a switch until a measured edge follows it
    # A split T(1) steps by E + r - T(0) instead, both timed before the switch, with r the last usable
    # burst's refinement that its jump carries.
    if ch.state == "SEARCH":
        ch.state = "SECOND"
        step = 256 * LINE
    elif ch.state == "SECOND" and split:
        ch.state = "LOCKED"
        step = ch.edge_time + refine - ch.prev_time
    else:
        ch.state = "LOCKED"
        step = ch.expected - ch.prev_time if split or ch.after_split else time - ch.prev_time
    ch.expected = (time + step) % (1 << 24)
    ch.misses = 0
    ch.prev_time = time
    ch.prev_addr = addr
    ch.after_split = split


def measure(ch, x, dropout, index, addr, window, burst_min, out):
    start = False
    if not ch.low and x < ch.slice:
        ch.low = 1
        start = True
    elif ch.low and x >= ch.slice + 16:
        ch.low = 0

    if ch.busy:
        ch.count += 1
        c = ch.count
        if c <= 30 and not ch.low:
            ch.busy = False
        if 16 <= c <= 47:
            ch.tip_sum += x
            ch.tip_clean = ch.tip_clean and not dropout
        if 160 <= c <= 223:
            ch.blank_sum += x
            ch.burst_clean = ch.burst_clean and not dropout
            sign = {0: ("i", 1), 4: ("i", -1), 2: ("q", 1), 6: ("q", -1)}.get((c - 160) % 8)
            if sign and sign[0] == "i":
                ch.burst_i += sign[1] * x
            elif sign:
                ch.burst_q += sign[1] * x
        if c == 223:
            tip = ch.tip_sum // 32
            blank = ch.blank_sum // 64
            if ch.tip_clean and ch.burst_clean and blank - tip >= 64:
                ch.slice = (tip + blank) // 2
            finish(ch, burst_min, out)
        # The channel stays busy up to c = 255, when the reference is out
        if c == 255:
            ch.busy = False
    elif start and not dropout and not ch.last_dropout:
        fraction = 256 * (ch.last - ch.slice) // (ch.last - x)
        edge_time = (256 * ((index - 1) % 65536) + fraction) % (1 << 24)
        inside = abs(wrap(edge_time - ch.expected, 24)) <= 256 * window
        if ch.state == "SEARCH" or inside:
            ch.busy = True
            ch.count = 0
            ch.edge_time = edge_time
            ch.edge_addr = (addr - 1) % 3072
            ch.tip_sum = ch.blank_sum = ch.burst_i = ch.burst_q = 0
            ch.tip_clean = ch.burst_clean = True

    passed = wrap(256 * index - ch.expected, 24) > 256 * window
    if not ch.busy and ch.state != "SEARCH" and passed:
        if ch.state == "SECOND" or ch.misses == 3:
            ch.state = "SEARCH"
            ch.burst_last_valid = False
            ch.after_split = False
            out.append(("restart",))
        else:
            ch.misses += 1
            ch.burst_half ^= 1
            addr = (ch.prev_addr + wrap((ch.expected >> 8) - (ch.prev_time >> 8), 16)) % 3072
            out.append(("ref", ch.expected, addr, 1, int(ch.after_split), 0))
            following = (2 * ch.expected - ch.prev_time) % (1 << 24)
            ch.prev_time = ch.expected
            ch.prev_addr = addr
            ch.expected = following

    ch.last = x
    ch.last_dropout = dropout


def waveform(channel, lines, rng):
    """Sampled sync and burst of one channel, with its own scenario."""
    scenario = [
        dict(start=200.3, period=1820.0, jitter=0.0, missing=set(), half=set(),
             dropouts={5: (600, 40), 9: (180, 10), 11: (-20, 60), 12: (-20, 60), 13: (-20, 60), 14: (-20, 60),
                       27: (-20, 60), 33: (-20, 60), 40: (-20, 60), 46: (-20, 60)},
             switches={16: 5.0, 20: 3.0, 26: 3.0, 32: -5.0, 38: 6.0, 44: -4.0}),
        dict(start=201.8, period=1820.37, jitter=2.5, missing=set(), half=set(),
             dropouts={7: (-5, 15), 12: (25, 5), 15: (-20, 60), 16: (-20, 60), 17: (-20, 60), 18: (-20, 60),
                       24: (170, 20), 32: (-5, 15), 40: (-20, 60), 46: (-20, 60)},
             switches={20: -6.0, 25: -4.0, 33: 5.0, 39: 6.0, 45: -3.0}),
        dict(start=203.55, period=1819.71, jitter=1.0, missing={10, 11, 12, 13, 14, 15, 17},
             half=set(), dropouts={20: (-20, 60), 21: (-20, 60), 22: (-20, 60), 23: (-20, 60), 26: (-20, 60),
                                   32: (-20, 60), 39: (-20, 60)},
             switches={25: -3.0, 30: 5.0, 38: -3.0}),
        dict(start=-709.7, period=1820.0, jitter=1.5, missing={0}, half={0, 1, 2, 3, 4, 5, 6, 25, 26, 27},
             dropouts={}),
    ][channel]
    edges = [scenario["start"] + n * scenario["period"] + scenario["jitter"] * math.sin(n / 3.7)
             for n in range(lines + 1)]

    # Jump the time base between a line's sync edge and its burst
    # Channel 1 jumps on lines after a dropout over the burst and after a predicted reference.
    # Channels 0 to 2 also jump one or two lines before a dropout over a sync edge, which leaves
    # that edge predicted after the split, and on the second line after a restart, which makes T(1)
    # split.
    switches = scenario.get("switches", {})
    edges = [edge + sum(jump for line, jump in switches.items() if n > line) for n, edge in enumerate(edges)]
    samples = []
    line = 0
    for k in range(lines * LINE):
        while line + 1 <= lines and k >= edges[line + 1] - 20:
            line += 1
        u = k - edges[line]
        value = 300 + 250 * (1 + math.sin(k / 37.0)) if 235 <= u < LINE - 20 else BLANK
        if 148 <= u < 232:
            burst = edges[line] + 156.3 + 4 * (line % 2) + 0.05 * line + switches.get(line, 0.0)
            value += 40 * math.cos(2 * math.pi * (k - burst) / 8)
        pulses = [] if line in scenario["missing"] else [(edges[line], 134.6)]
        if line in scenario["half"]:
            pulses.append((edges[line] + 910, 66.0))
            if abs(u - 910) < 260:
                value = BLANK
        for edge, width in pulses:
            v = k - edge
            fall = min(max((v + 1.5) / 3, 0), 1)
            rise = min(max((v - width + 1.5) / 3, 0), 1)
            depth = min(fall, 1 - rise)
            if depth > 0:
                value = min(value, BLANK - (BLANK - TIP) * depth)
        dropout = 0
        if line in scenario["dropouts"]:
            offset, length = scenario["dropouts"][line]
            if offset <= u < offset + length:
                dropout = 1
                value = rng.randint(0, 1023)
        x = min(max(int(round(value)) + rng.randint(-1, 1), 0), 1023)
        samples.append((x, dropout))
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder holding tbc_measure*.v")
    parser.add_argument("--build", default=str(ROOT / "build" / "measure"))
    parser.add_argument("--lines", type=int, default=52)
    parser.add_argument("--window", type=int, default=128)
    parser.add_argument("--burst-min", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    # Build the four channels and interleave them with random gaps
    print(f"check_measure: {args.lines} lines, window {args.window}, burst_min {args.burst_min}")
    waves = [waveform(channel, args.lines, rng) for channel in range(4)]
    length = min(len(wave) for wave in waves)
    stream = []
    for k in range(length):
        for channel in range(4):
            x, dropout = waves[channel][k]
            gap = rng.choice([1, 2, 3]) if rng.random() < 0.03 else 0
            stream.append((gap, channel, x, dropout, k % 65536, k % 3072))
    if len(stream) > 400000:
        print(f"FAIL: {len(stream)} samples do not fit the testbench's 400,000 stimulus words")
        return 1
    stimulus = build / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for gap, channel, x, dropout, index, addr in stream:
            word = gap << 41 | channel << 39 | dropout << 38 | x << 28 | index << 12 | addr
            handle.write(f"{word:012x}\n")
    print(f"check_measure: wrote {len(stream)} samples to {stimulus}")

    # Run the reference
    channels = [Channel(160) for _ in range(4)]
    expected = [[] for _ in range(4)]
    for gap, channel, x, dropout, index, addr in stream:
        measure(channels[channel], x, dropout, index, addr, args.window, args.burst_min, expected[channel])
    for channel in range(4):
        refs = [e for e in expected[channel] if e[0] == "ref"]
        print(f"check_measure: channel {channel} expects {len(refs)} references "
              f"({sum(e[3] for e in refs)} predicted, {sum(e[4] for e in refs)} split, "
              f"{sum(e[3] & e[4] for e in refs)} both, {sum(e[5] != 0 for e in refs)} off by whole cycles) "
              f"and {len(expected[channel]) - len(refs)} restarts")

    # Simulate the RTL
    rtl = pathlib.Path(args.rtl)
    sources = sorted(str(path) for path in rtl.glob("tbc_measure*.v"))
    if not sources:
        print(f"FAIL: no tbc_measure sources in {rtl}")
        return 1
    gate_model = pathlib.Path(__file__).parent.parent / "resampler" / "sg13g2_slgcp_1.v"
    sources += [str(rtl / "tbc_clock_gate.v"), str(gate_model)]
    binary = build / "tb_measure.vvp"
    events = build / "events.txt"
    testbench = str(pathlib.Path(__file__).with_name("tb_measure.v"))
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "tb_measure", testbench] + sources
    print("check_measure: " + " ".join(compile_command))
    if subprocess.run(compile_command).returncode != 0:
        print("FAIL: iverilog did not compile the testbench")
        return 1
    run_command = ["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+events={events}",
                   f"+samples={len(stream)}", f"+window={args.window}", f"+burst_min={args.burst_min}"]
    result = subprocess.run(run_command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAIL" in result.stdout or "tb_measure: done" not in result.stdout:
        print("FAIL: simulation did not finish cleanly")
        return 1

    # Compare event sequences per channel
    seen = [[] for _ in range(4)]
    for line in events.read_text().splitlines():
        fields = line.split()
        if fields[0] == "ref" and len(fields) == 7:
            channel, time, addr, predicted, split, cycle = (int(field) for field in fields[1:])
            seen[channel].append(("ref", time, addr, predicted, split, wrap(cycle, 2)))
        elif fields[0] == "restart" and len(fields) == 2:
            seen[int(fields[1])].append(("restart",))
        else:
            print(f"FAIL: unparsed event line '{line}'")
            return 1
    failures = 0
    for channel in range(4):
        if seen[channel] == expected[channel]:
            print(f"check_measure: channel {channel} matches, {len(seen[channel])} events")
            continue
        failures += 1
        first = next((n for n, (a, b) in enumerate(zip(seen[channel], expected[channel])) if a != b),
                     min(len(seen[channel]), len(expected[channel])))
        print(f"FAIL: channel {channel} differs at event {first}: "
              f"rtl {seen[channel][first:first + 2]} reference {expected[channel][first:first + 2]} "
              f"({len(seen[channel])} against {len(expected[channel])} events)")
    if failures:
        return 1
    print("PASS: tbc_measure matches the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
