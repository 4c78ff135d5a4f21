# Picture hue and position

import math

from video import ACTIVE_END, ACTIVE_START, LINE

# Output samples kept clear of each luma step, enough for a line misplaced by 8 input samples
MARGIN = 12
SEARCH = 12

# Limits for the lines around a head switch
# Switches in the front porch stay far inside them (model self-checks). They leave room for the SCH
# average, which a burst that jumps against its sync edge can move by an eighth of a sample (5.6
# degrees), and lie at half the error of a line that ends one sample off.
SWITCH_HUE_LIMIT = 10.0
SWITCH_SHIFT_LIMIT = 0.25


def step_bounds(video):
    """Output samples of each luma step of a StaircaseVideo line, from the line's sync edge."""
    width = (ACTIVE_END - ACTIVE_START) / len(video.steps)
    edges = [ACTIVE_START + number * width for number in range(len(video.steps) + 1)]
    return [edge / 2 for edge in edges]


def picture_chroma(words, video):
    """Chroma of a line as (real, imaginary) sums over whole subcarrier cycles inside every step."""
    values = [word & 0x3FF for word in words[1:]]
    bounds = step_bounds(video)
    real = imag = 0.0
    for begin, end in zip(bounds, bounds[1:]):
        first = math.ceil(begin + MARGIN)
        cycles = (math.floor(end - MARGIN) - first) // 4
        for k in range(first, first + 4 * cycles):
            real += values[k] * math.cos(math.pi * k / 2)
            imag += values[k] * math.sin(math.pi * k / 2)
    return real, imag


def picture_phase(words, video):
    """Chroma phase of a line in degrees."""
    real, imag = picture_chroma(words, video)
    return math.degrees(math.atan2(imag, real))


def chroma_ratio(words, reference, video):
    """Chroma amplitude of a line over that of a reference line."""
    return math.hypot(*picture_chroma(words, video)) / math.hypot(*picture_chroma(reference, video))


def step_crossings(words, video):
    """Output sample at which the luma of a line crosses halfway across each step, chroma removed
    by a sum over one subcarrier cycle."""
    values = [word & 0x3FF for word in words[1:]]
    luma = [sum(values[k:k + 4]) / 4 for k in range(len(values) - 3)]
    levels = [video.blank] + list(video.steps) + [video.blank]
    bounds = step_bounds(video)
    crossings = []
    for number, centre in enumerate(bounds):
        below, above = levels[number], levels[number + 1]
        half = (below + above) / 2
        rising = above > below
        found = None
        for k in range(int(centre) - SEARCH, int(centre) + SEARCH):
            a, b = luma[k] - half, luma[k + 1] - half
            if (a < 0 <= b) if rising else (a >= 0 > b):
                found = k + 1.5 + a / (a - b)
                break
        if found is None:
            raise ValueError(f"no luma step near output sample {centre:.0f}")
        crossings.append(found)
    return crossings


def picture_shift(words, reference, video):
    """Place of a line's picture against a reference line, in input samples (two per output
    sample), positive when the picture comes later in the line."""
    ours = step_crossings(words, video)
    theirs = step_crossings(reference, video)
    return 2 * sum(a - b for a, b in zip(ours, theirs)) / len(ours)


def lines_by_source(lines, times):
    """Output lines keyed by the source line whose sync edge starts them."""
    table = {}
    for line in lines:
        source = round(times[line.start.unwrapped >> 8] / LINE)
        if source in table:
            raise ValueError(f"lines {table[source].number} and {line.number} both start at source line {source}")
        table[source] = line
    return table


def alternation_error(phases, line, neighbours):
    """Chroma phase of a line against the half-cycle alternation from each neighbour, averaged as
    vectors because the differences can lie near 180 degrees."""
    real = imag = 0.0
    for other in neighbours:
        angle = math.radians(phases[line] - phases[other] - 180.0 * (line - other))
        real += math.cos(angle)
        imag += math.sin(angle)
    return math.degrees(math.atan2(imag, real))


def switch_figures(video, switches, times, lines, clean_times, clean_lines):
    """Hue and picture place of the lines around every head switch of a StaircaseVideo channel.

    Each switch in source line s is judged on lines s - 1, s and s + 1 against lines s - 2 and
    s + 2, and each line's picture against the same source line of a run without switches.
    Returns (switch, source line, output line, hue error in degrees, shift in input samples, linear)
    rows.
    """
    ours = lines_by_source(lines, times)
    theirs = lines_by_source(clean_lines, clean_times)
    rows = []
    for switch in switches:
        source = switch[0]
        needed = range(source - 2, source + 3)
        missing = [number for number in needed if number not in ours or number not in theirs]
        if missing:
            raise ValueError(f"switch in source line {source}: no output for source lines {missing}")
        phases = {number: picture_phase(ours[number].words, video) for number in needed}
        for number in (source - 1, source, source + 1):
            error = alternation_error(phases, number, (source - 2, source + 2))
            shift = picture_shift(ours[number].words, theirs[number].words, video)
            rows.append((switch, number, ours[number].number, error, shift, ours[number].linear))
    return rows


def restart_figures(video, switches, times, lines, reference_times, reference_lines, judged):
    """Hue, picture place and chroma amplitude of the lines after each head switch of a
    StaircaseVideo channel, each against a reference run of the same video.

    Each switch in source line s is judged on lines s to s + judged - 1. A line's hue is its
    alternation error against the reference run's lines on either side, or after it alone where
    the reference has no line before, because its own neighbours can carry the same fault.
    Returns (switch, source line, output line, hue error in degrees, shift in input samples or
    None when a luma step is lost, chroma ratio, linear) rows.
    """
    ours = lines_by_source(lines, times)
    theirs = lines_by_source(reference_lines, reference_times)
    rows = []
    for switch in switches:
        source = switch[0]
        needed = range(source, source + judged)
        missing = [number for number in needed if number not in ours]
        if missing:
            raise ValueError(f"switch in source line {source}: no output for source lines {missing}")
        missing = [number for number in range(source, source + judged + 1) if number not in theirs]
        if missing:
            raise ValueError(f"switch in source line {source}: no reference output for source lines {missing}")
        for number in needed:
            neighbours = [other for other in (number - 1, number + 1) if other in theirs]
            phases = {other: picture_phase(theirs[other].words, video) for other in neighbours}
            phases[number] = picture_phase(ours[number].words, video)
            error = alternation_error(phases, number, neighbours)
            try:
                shift = picture_shift(ours[number].words, theirs[number].words, video)
            except ValueError:
                shift = None
            ratio = chroma_ratio(ours[number].words, theirs[number].words, video)
            rows.append((switch, number, ours[number].number, error, shift, ratio, ours[number].linear))
    return rows
