"""Strict antenna check of a GDS.

The sign-off run's antenna check reads the database with the LEF antenna figures, and the pad cells'
LEF has none, so the nets into the pads are not judged there. The kit's antenna deck reads the GDS,
but counts a net as protected by a diode when any diffusion is joined to it, even one that only a
higher metal joins and that is therefore not yet connected while the lower metals are etched. This
check runs the kit's antenna deck with that one change: each layer's ratio counts unless a
diffusion is already joined to the gate through the layers up to that one, and every cumulative
ratio is held to the limit without a diode (rule Ant.b, 200; vias rule Ant.d, 20).

The deck is written at run time from the kit's own, under the output folder; nothing of the kit is
kept in the project. The check fails on any marker, on a deck line that did not change as expected,
on a KLayout error or time-out, and on a report that is missing or lacks one of the deck's
categories.

Usage: python3 check_antenna.py --gds GDS --top CELL --out DIR [--threads N] [--timeout S]
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# The three changes, each with the number of lines it must change in the kit's deck
CHANGES = [
    ("diode flag never set", "area(d) > 0.16 ? 1 : 0", "0", 1),
    ("diffusion read beside each layer", "{ var =>", '{ "d" => diode, var =>', 1),
    ("layer ratio zero once a diffusion is joined", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
CATEGORIES = 31
SHOWN = 20


def fail(message):
    print(f"FAIL  {message}")
    print("strict antenna check FAILED")
    sys.exit(1)


def write_deck(kit_deck, deck):
    if not os.path.exists(kit_deck):
        fail(f"the kit's antenna deck {kit_deck} does not exist")
    with open(kit_deck) as source:
        lines = source.read().split("\n")
    for name, old, new, count in CHANGES:
        hits = [index for index, line in enumerate(lines) if old in line]
        if len(hits) != count:
            fail(f"deck change '{name}' matches {len(hits)} lines of {kit_deck}, not {count}")
        for index in hits:
            lines[index] = lines[index].replace(old, new)
    # The deck finds its rule values beside itself
    hits = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(hits) != 1:
        fail(f"{kit_deck} sets script_dir on {len(hits)} lines, not 1")
    lines[hits[0]] = f"  script_dir = '{os.path.dirname(kit_deck)}'"
    with open(deck, "w") as target:
        target.write("\n".join(lines))


def read_report(report):
    if not os.path.exists(report):
        fail(f"KLayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} does not parse: {error}")
    categories = [category.findtext("name") for category in root.find("categories").findall("category")]
    if len(categories) != CATEGORIES:
        fail(f"{report} holds {len(categories)} categories, not the deck's {CATEGORIES}")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text for value in item.iter("value")]
        markers.append((category, cell, values[0] if values else ""))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.exists(args.gds):
        fail(f"{args.gds} does not exist")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.abspath(os.path.join(args.out, "antenna_strict.drc"))
    report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    write_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"strict antenna check of {args.gds} (top {args.top}), {args.threads} threads")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end in {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"KLayout ended with code {result.returncode}, see {log}")

    categories, markers = read_report(report)
    counts = Counter(category for category, _, _ in markers)
    print(f"{len(categories)} categories read from {report}")
    for category in categories:
        if counts[category]:
            print(f"  {category:18s} {counts[category]:6d}")
    for category, cell, value in markers[:SHOWN]:
        print(f"  marker {category} in {cell}: {value}")
    if markers:
        fail(f"{len(markers)} antenna markers in {len(counts)} categories")
    print("strict antenna check passed: no marker")


if __name__ == "__main__":
    main()
