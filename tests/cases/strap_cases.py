"""Write the two layouts and the window file that show the strap DRC check telling a bad join from a good one.

Generator of the test inputs of `make check-strap-drc-fault`; the layouts are written under build/
at run time and are not committed.

The bad layout holds one TopMetal2 strap 40 um wide and 88 um long, the span of a supply pad's join
laid as one strap: wider than 30 um in both directions without a slit, so the kit's second
deck must report rule Slt.c.TM2 inside the window. The good layout holds the same span as two straps
18 um wide with 4 um between them, so the check must pass it. Each layout also holds a TopMetal2
wire 2 um wide that the window's edge cuts along its length, leaving 1 um, under the layer's minimum
width (rule TM2.a): that marker lies in the edge band and must not fail the good layout.

Usage: python strap_cases.py OUTDIR   (needs the klayout module)
"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WINDOW = (-40.0, -40.0, 80.0, 128.0)


def write_case(path, split):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strap_case")
    layer = layout.layer(*TOPMETAL2)
    if split:
        top.shapes(layer).insert(db.DBox(0.0, 0.0, 18.0, 88.0))
        top.shapes(layer).insert(db.DBox(22.0, 0.0, 40.0, 88.0))
    else:
        top.shapes(layer).insert(db.DBox(0.0, 0.0, 40.0, 88.0))
    top.shapes(layer).insert(db.DBox(-41.0, 0.0, -39.0, 20.0))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "strap_bad.gds"), split=False)
    write_case(os.path.join(out, "strap_good.gds"), split=True)
    with open(os.path.join(out, "windows.csv"), "w") as target:
        target.write("pad,x1,y1,x2,y2,straps\n")
        target.write("case,%.3f,%.3f,%.3f,%.3f,1\n" % WINDOW)


if __name__ == "__main__":
    main()
