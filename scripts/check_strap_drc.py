"""DRC of the supply pad joins with both of the kit's decks.

Only the kit's second deck (sg13g2_maximal.drc) holds the slit rules Slt.c: Metal1 to TopMetal2 may
be no wider than 30 um in both directions without a slit. The sign-off command runs that deck with
the main one (ihp-sg13g2.drc) on the whole chip, except with --release, which leaves it out on a chip
of this size, and it holds the kit's pad cells and SRAMs as black boxes. The chip's widest metal is
where each core supply pad is joined to its ring, across the pad cell's own rails. This check clips
each such window (scripts/strap_windows.tcl) out of the GDS with every cell's own layout, flattens
it and runs the kit's run_drc.py on it with both decks and every table but density, whose figures
mean nothing on a clip.

Cutting the layout at a window's edge makes faults of its own: cut vias, wires, cells and fill. A
marker that lies wholly within BAND um (5 by default) of the window's edge is counted as such an
edge marker and listed by rule; every other marker fails the check. A shape cut at the edge breaks
a width rule only where less than that width remains, so such a marker lies no deeper than the
rule's width. On the six windows of run release_14's GDS the edge markers reach at most 4.45 um in:
TopMetal1 and TopMetal2 fill squares cut under their 5 um minimum width (TM1Fil.a, TM2Fil.a). The
windows reach 40 um past the straps, so a fault of the straps or their joins lies far inside.

The check fails on any marker inside a window; on a window file that is missing, empty or has a line
it cannot read; on a run that times out, writes no merged report or leaves a deck's log without its
closing line; and on a report that lacks the slit rules' categories.

Usage: $PYTHON_EXE check_strap_drc.py --gds GDS --top CELL --windows CSV --out DIR
       [--threads N] [--band UM] [--timeout S]
"""

import argparse
import csv
import glob
import os
import shutil
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

# Categories that each report must hold: the slit rules of the second deck and a width rule of the
# main deck's TopMetal2 table
REQUIRED = ["Slt.c.M1", "Slt.c.M2", "Slt.c.M3", "Slt.c.M4", "Slt.c.M5", "Slt.c.TM1", "Slt.c.TM2", "TM2.a"]


def fail(message):
    print(f"FAIL  {message}")
    print("strap DRC check FAILED")
    sys.exit(1)


def read_windows(path):
    if not os.path.exists(path):
        fail(f"window file {path} does not exist")
    windows = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != ["pad", "x1", "y1", "x2", "y2", "straps"]:
            fail(f"{path} has the header {header}, not pad,x1,y1,x2,y2,straps")
        for number, row in enumerate(reader, start=2):
            try:
                name = row[0]
                x1, y1, x2, y2 = (float(value) for value in row[1:5])
                int(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not read: {row}")
            if len(row) != 6 or not name or x2 <= x1 or y2 <= y1:
                fail(f"{path} line {number} is not a window: {row}")
            windows.append((name, x1, y1, x2, y2))
    if not windows:
        fail(f"{path} holds no window")
    return windows


def clip(layout, top, window, path):
    name, x1, y1, x2, y2 = window
    box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell("clip")
    cell.copy_tree(clipped)
    cell.flatten(True)
    out.write(path)


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return box


def check_window(window, gds, run_dir, threads, band, timeout, kit_drc):
    name, x1, y1, x2, y2 = window
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(run_dir)
    log = os.path.join(run_dir, "run_drc.log")
    command = [sys.executable, kit_drc, f"--path={gds}", "--topcell=clip", f"--run_dir={run_dir}",
               "--no_density", f"--mp={threads}"]
    try:
        with open(log, "w") as output:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: run_drc.py did not end in {timeout} s, see {log}")
    # run_drc.py exits 1 on any marker, so its code says nothing; its logs and report are read instead
    with open(log) as source:
        if "Total DRC Run time" not in source.read():
            fail(f"{name}: run_drc.py did not finish, see {log}")
    # Each deck or table writes <layout>_clip_<table>.log
    deck_logs = glob.glob(os.path.join(run_dir, f"{name}_clip_*.log"))
    if not any(path.endswith("_sg13g2_maximal.log") for path in deck_logs):
        fail(f"{name}: the second deck (sg13g2_maximal) wrote no log in {run_dir}")
    for path in deck_logs:
        with open(path) as source:
            if " completed in " not in source.read():
                fail(f"{name}: {path} has no closing line")
    reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(reports) != 1:
        fail(f"{name}: {len(reports)} merged reports in {run_dir}, not 1")
    report = rdb.ReportDatabase("")
    report.load(reports[0])
    categories = {category.name() for category in report.each_category()}
    missing = [category for category in REQUIRED if category not in categories]
    if missing:
        fail(f"{name}: {reports[0]} lacks the categories {', '.join(missing)}")
    inside = Counter()
    edge = Counter()
    first = {}
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        box = marker_box(item)
        if box.empty():
            fail(f"{name}: a {category} marker has no shape")
        depth = min(box.right - x1, box.top - y1, x2 - box.left, y2 - box.bottom)
        if depth <= band:
            edge[category] += 1
        else:
            inside[category] += 1
            first.setdefault(category, box)
    return len(categories), inside, edge, first


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--band", type=float, default=5.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_drc = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.exists(kit_drc):
        fail(f"the kit's {kit_drc} does not exist")
    windows = read_windows(args.windows)
    if not os.path.exists(args.gds):
        fail(f"{args.gds} does not exist")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    os.makedirs(args.out, exist_ok=True)

    print(f"strap DRC check of {args.gds} (top {args.top}): {len(windows)} windows, both kit decks, "
          f"density left out, edge band {args.band} um")
    faults = 0
    for window in windows:
        name, x1, y1, x2, y2 = window
        gds = os.path.abspath(os.path.join(args.out, f"{name}.gds"))
        clip(layout, top, window, gds)
        count, inside, edge, first = check_window(window, gds, os.path.abspath(os.path.join(args.out, name)),
                                                  args.threads, args.band, args.timeout, kit_drc)
        state = "FAIL" if inside else "pass"
        print(f"{state}  {name} ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um: {count} rules, "
              f"{sum(inside.values())} markers inside, {sum(edge.values())} at the cut edge in "
              f"{len(edge)} rules")
        for category in sorted(inside):
            box = first[category]
            print(f"      {category}: {inside[category]} inside, first at ({box.center().x:.3f}, "
                  f"{box.center().y:.3f}) um")
        faults += sum(inside.values())
    if faults:
        print(f"FAIL  {faults} markers inside the windows")
        print("strap DRC check FAILED")
        sys.exit(1)
    print("strap DRC check passed")


if __name__ == "__main__":
    main()
