# DC electromigration check

import csv
import os
import sys

from design_db import open_block


def fail(message):
    print(f"FAIL  {message}")
    print("electromigration check FAILED")
    sys.exit(1)


# Read the limits
# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer and mA per cut on a cut layer.
def read_limits(lef_path):
    if not os.path.exists(lef_path):
        fail(f"{lef_path} does not exist")
    limits = {}
    kinds = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if line.startswith("LAYER ") and layer is None:
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2].rstrip(";"))
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return limits, kinds


# Index the supply shapes
# Wires go into buckets of 20 um by layer, vias by their two metal layers with their cut count. A via's
# outline also stands for its landing pads, which the analysis models as short wires.
BUCKET = 20000


def buckets(box):
    for x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield x, y


def index_net(net):
    wires = {}
    vias = {}
    for swire in net.getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                cut_layer = via_cut_layer(via)
                layers = {}
                for part in via.getBoxes():
                    layers.setdefault(part.getTechLayer().getName(), []).append(part)
                metals = tuple(sorted(name for name in layers if name != cut_layer))
                cuts = len(layers.get(cut_layer, []))
                for key in buckets(box):
                    vias.setdefault((metals, key), []).append((box, cuts, cut_layer))
                    for metal in metals:
                        wires.setdefault((metal, key), []).append(box)
            else:
                layer = shape.getTechLayer().getName()
                for key in buckets(box):
                    wires.setdefault((layer, key), []).append(box)
    return wires, vias


def index_instances(block):
    cells = {}
    for inst in block.getInsts():
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        for key in buckets(box):
            cells.setdefault(key, []).append(box)
    return cells


def in_cell(cells, x, y):
    return any(inside(box, x, y) for box in cells.get((x // BUCKET, y // BUCKET), []))


def via_cut_layer(via):
    for part in via.getBoxes():
        if part.getTechLayer().getType() == "CUT":
            return part.getTechLayer().getName()
    return None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Judge one net's segments
def judge(net_name, path, wires, vias, cells, limits, dbu):
    worst = {}
    misses = {}
    unmatched = 0
    in_cells = 0
    rows = 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: cannot read line {reader.line_num}: {row}")
            try:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5]))
                current = abs(float(row[6])) * 1000.0
            except ValueError:
                fail(f"{path}: cannot read line {reader.line_num}: {row}")
            rows += 1
            if row[0] == row[3]:
                layer = row[0]
                middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                key = (layer, (middle_x // BUCKET, middle_y // BUCKET))
                horizontal = y0 == y1
                widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                          for box in wires.get(key, []) if inside(box, middle_x, middle_y)]
                if not widths and in_cell(cells, middle_x, middle_y):
                    in_cells += 1
                    continue
                if not widths:
                    unmatched += 1
                    misses[layer] = misses.get(layer, 0) + 1
                    continue
                width = max(widths) / dbu
                density = current / width
                limit_layer = layer
            else:
                metals = tuple(sorted((row[0], row[3])))
                middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                key = (metals, (middle_x // BUCKET, middle_y // BUCKET))
                found = [(cuts, cut) for box, cuts, cut in vias.get(key, [])
                         if inside(box, x0, y0) or inside(box, x1, y1) or inside(box, middle_x, middle_y)]
                if not found:
                    # The analysis puts a via's two nodes up to a few um apart, beside a small via array.
                    margin = 3 * dbu
                    near = {(metals, bucket) for bucket in buckets((middle_x - margin, middle_y - margin,
                                                                    middle_x + margin, middle_y + margin))}
                    found = [(cuts, cut) for near_key in near for box, cuts, cut in vias.get(near_key, [])
                             if inside((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), middle_x, middle_y)][:1]
                if not found and in_cell(cells, x0, y0):
                    in_cells += 1
                    continue
                if not found or not sum(cuts for cuts, cut in found):
                    unmatched += 1
                    misses[metals] = misses.get(metals, 0) + 1
                    continue
                cuts = sum(cuts for cuts, cut in found)
                limit_layer = found[0][1]
                density = current / cuts
            if limit_layer not in limits:
                fail(f"{net_name}: no DCCURRENTDENSITY for {limit_layer}")
            ratio = density / limits[limit_layer]
            if limit_layer not in worst or ratio > worst[limit_layer][0]:
                worst[limit_layer] = (ratio, density, row)
    if misses:
        print(f"{net_name}: segments outside every wire, via and cell, by layer: {misses}")
    print(f"{net_name}: {in_cells} segments lie on the pins of cells, pads and SRAMs and are left to their libraries")
    return rows, unmatched, worst


def main():
    database = os.environ.get("EM_DB", "")
    ir_folder = os.environ.get("EM_IR_DIR", "")
    lef_path = os.environ.get("EM_LEF", "")
    nets = os.environ.get("EM_NETS", "VDD VSS").split()
    limits, kinds = read_limits(lef_path)
    print(f"check {database} with the currents in {ir_folder}")
    block = open_block(database, fail)
    dbu = block.getDbUnitsPerMicron()
    failures = 0
    print("indexing the cells")
    cells = index_instances(block)
    for net_name in nets:
        path = os.path.join(ir_folder, f"{net_name}.current.csv")
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        net = block.findNet(net_name)
        if net is None:
            fail(f"{net_name} is not in the database")
        print(f"{net_name}: indexing the supply shapes")
        wires, vias = index_net(net)
        print(f"{net_name}: reading {path}")
        rows, unmatched, worst = judge(net_name, path, wires, vias, cells, limits, dbu)
        if rows == 0:
            fail(f"{path} holds no segment")
        if unmatched:
            print(f"FAIL  {net_name}: {unmatched} of {rows} segments match no wire or via of the database")
            failures += 1
        for layer in sorted(worst, key=lambda name: -worst[name][0]):
            ratio, density, row = worst[layer]
            unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA per cut"
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            if ratio > 1.0:
                failures += 1
            print(f"{verdict}  {net_name} {layer}: worst {density:.4f} {unit} of {limits[layer]} "
                  f"({100.0 * ratio:.1f} %) at {row[1]} {row[2]} um")
        print(f"{net_name}: {rows} segments judged")
    if failures:
        print(f"electromigration check FAILED ({failures} items)")
        sys.exit(1)
    print("electromigration check passed")


main()
