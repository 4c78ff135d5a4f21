"""Write the two layouts that show the strict antenna check telling a bad net from a good one.

Generator of the test inputs of `make check-antenna-fault`; the layouts are written under build/ at
run time and are not committed.

Both layouts hold one gate (0.2 um2) whose poly is joined through Metal1 and Via1 to a Metal2 wire of
120 um2, 600 times the gate area against the kit's limit of 200 without a protection diode (rule
Ant.b) and 20,000 with one (rule Ant.e). At the wire's far end a Metal3 bridge joins a diffusion of
4 um2. In the bad layout that bridge is the only join, so the diffusion is not yet connected while
Metal2 is etched, and the strict check must report the net; the kit's own antenna deck counts the
diffusion as a diode and passes it. The good layout also joins a diffusion beside the gate on
Metal1, so the strict check must pass it.

Usage: python antenna_cases.py OUTDIR   (needs the klayout module)
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}
WIRE_LENGTH = 300.0


def write_case(path, beside_gate):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    # The gate: poly across an active area, landing on a contact above it
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.4, -0.4, 0.6, 1.5)
    box("GatPoly", 0.3, 1.5, 0.7, 1.9)
    box("Cont", 0.42, 1.62, 0.58, 1.78)
    box("Metal1", 0.3, 1.5, 0.7, 1.9)
    box("Via1", 0.405, 1.605, 0.595, 1.795)

    # The Metal2 wire
    box("Metal2", 0.3, 1.5, 0.3 + WIRE_LENGTH, 1.9)

    # The far diffusion, joined only over a Metal3 bridge
    x = 0.3 + WIRE_LENGTH
    box("Via2", x - 0.3, 1.605, x - 0.11, 1.795)
    box("Metal3", x - 0.4, 1.5, x + 5.0, 1.9)
    box("Via2", x + 4.6, 1.605, x + 4.79, 1.795)
    box("Metal2", x + 4.5, 1.5, x + 5.0, 1.9)
    box("Via1", x + 4.6, 1.605, x + 4.79, 1.795)
    box("Metal1", x + 4.5, 1.0, x + 5.0, 1.9)
    box("Activ", x + 3.5, -1.0, x + 5.5, 1.0)
    box("Cont", x + 4.62, 0.2, x + 4.78, 0.36)
    box("Metal1", x + 4.5, 0.1, x + 5.0, 1.0)

    if beside_gate:
        # A diffusion beside the gate, joined on Metal1
        box("Activ", 1.8, 1.0, 3.8, 3.0)
        box("Cont", 2.72, 1.62, 2.88, 1.78)
        box("Metal1", 0.7, 1.5, 3.0, 1.9)

    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(os.path.join(out, "antenna_bad.gds"), beside_gate=False)
    write_case(os.path.join(out, "antenna_good.gds"), beside_gate=True)
    print(f"antenna cases written to {out}")


if __name__ == "__main__":
    main()
