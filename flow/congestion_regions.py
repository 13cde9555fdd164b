# Generates the congestion tables of runs/congestion.rst: where the global
# route's guides ask for more tracks than a global-route cell has, per layer,
# against the SRAM macros, the band of logic between the macro rows and the
# pins, from one OpenROAD database that holds a global route.
# Run: CONGESTION_DB=DB openroad -threads 2 -python -exit flow/congestion_regions.py
#
# The demand model is that of flow/congestion_png.py, which draws
# runs/congestion.png: each net's guide box on a layer takes one track in every
# cell that it covers, and a cell's capacity on a layer is its tracks after
# the global-route adjustments of flow/global_route.tcl. A cell is over
# capacity when its demand on Metal2 to Metal5 together exceeds its capacity
# on those layers (the picture's rule); per layer, when the layer's demand
# exceeds that layer's capacity.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_png import ADJUSTMENT, PITCH  # noqa: E402  the picture's demand model

LAYERS = list(PITCH)


def fail(message):
    raise SystemExit(f"CONGESTION REGIONS FAIL: {message}")


def main():
    path = os.environ.get("CONGESTION_DB", "")
    if not os.path.isfile(path):
        fail(f"no database {path!r}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    cell = None
    boxes = []
    clock_boxes = 0
    for net in block.getNets():
        clock = net.getSigType() == "CLOCK"
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            box = guide.getBox()
            size = min(box.dx(), box.dy())
            cell = size if cell is None else min(cell, size)
            if layer in PITCH:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), layer, clock))
                clock_boxes += clock
    if not boxes:
        fail(f"no guides in {path}")
    width = max(b[2] for b in boxes) // cell + 1
    height = max(b[3] for b in boxes) // cell + 1
    demand = {layer: [[0] * width for _ in range(height)] for layer in LAYERS}
    clock_demand = [[0] * width for _ in range(height)]
    single_demand = [[0] * width for _ in range(height)]
    for x0, y0, x1, y1, layer, clock in boxes:
        single = max(x1 - x0, y1 - y0) <= cell
        for row in range(y0 // cell, (y1 - 1) // cell + 1):
            for column in range(x0 // cell, (x1 - 1) // cell + 1):
                demand[layer][row][column] += 1
                clock_demand[row][column] += clock
                single_demand[row][column] += single
    capacity = {layer: cell / dbu / PITCH[layer] * (1.0 - ADJUSTMENT[layer]) for layer in LAYERS}
    total_capacity = sum(capacity.values())
    um = lambda v: v / dbu

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    macros.sort(key=lambda m: (m[2], m[1]))
    print(f"== {path}")
    print(f"cells of {um(cell):g} um, {width} x {height}; capacity per cell "
          + ", ".join(f"{layer} {capacity[layer]:.1f}" for layer in LAYERS)
          + f", {total_capacity:.1f} in all")
    print(f"{len(boxes)} guide boxes on Metal2 to Metal5, {clock_boxes} of them on clock nets")
    print("macros (x0 y0 x1 y1 um):")
    for name, x0, y0, x1, y1 in macros:
        print(f"  {name:<40} {um(x0):8.1f} {um(y0):8.1f} {um(x1):8.1f} {um(y1):8.1f}")
    pins = {"west": 0, "east": 0, "other": 0}
    core = block.getCoreArea()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.xMax() <= core.xMin():
                pins["west"] += 1
            elif box.xMin() >= core.xMax():
                pins["east"] += 1
            else:
                pins["other"] += 1
    print(f"pins: {pins['west']} west, {pins['east']} east, {pins['other']} elsewhere; core "
          f"{um(core.xMin()):.1f} {um(core.yMin()):.1f} {um(core.xMax()):.1f} {um(core.yMax()):.1f}")
    print()

    def in_macro(row, column):
        x = (column + 0.5) * cell
        y = (row + 0.5) * cell
        return any(m[1] <= x <= m[3] and m[2] <= y <= m[4] for m in macros)

    def macro_distance(row, column):
        x = (column + 0.5) * cell
        y = (row + 0.5) * cell
        best = None
        for name, x0, y0, x1, y1 in macros:
            dx = max(x0 - x, 0, x - x1)
            dy = max(y0 - y, 0, y - y1)
            d = max(dx, dy)
            if best is None or d < best[0]:
                best = (d, name)
        return best

    over = []
    layer_over = {layer: 0 for layer in LAYERS}
    free_cells = 0
    macro_over = 0
    for row in range(height):
        for column in range(width):
            if in_macro(row, column):
                macro_over += sum(demand[layer][row][column] for layer in LAYERS) > total_capacity
                continue
            free_cells += 1
            total = sum(demand[layer][row][column] for layer in LAYERS)
            for layer in LAYERS:
                layer_over[layer] += demand[layer][row][column] > capacity[layer]
            if total > total_capacity:
                over.append((row, column, total))
    print(f"{free_cells} cells outside the macros; over capacity on all layers together: {len(over)} "
          f"outside the macros and {macro_over} with their centre on a macro")
    print("over capacity per layer: " + ", ".join(f"{layer} {layer_over[layer]}" for layer in LAYERS))
    print()
    if not over:
        return
    rows = [o[0] for o in over]
    columns = [o[1] for o in over]
    print(f"over-capacity cells lie in x {um(min(columns) * cell):.0f} to {um((max(columns) + 1) * cell):.0f} um, "
          f"y {um(min(rows) * cell):.0f} to {um((max(rows) + 1) * cell):.0f} um")
    by_y = {}
    for row, column, total in over:
        by_y.setdefault(row, []).append(column)
    print("per row of cells (y um: count, x range um):")
    for row in sorted(by_y):
        cs = by_y[row]
        print(f"  y {um(row * cell):7.1f}: {len(cs):3d}, x {um(min(cs) * cell):7.1f} to {um((max(cs) + 1) * cell):7.1f}")
    print()
    near = {}
    for row, column, total in over:
        d, name = macro_distance(row, column)
        band = "within 50 um of" if d <= 50 * dbu else "more than 50 um from"
        near[f"{band} {name}"] = near.get(f"{band} {name}", 0) + 1
    print("nearest macro of the over-capacity cells:")
    for key in sorted(near):
        print(f"  {near[key]:4d} {key}")
    print()
    print("mean demand / capacity in the over-capacity cells and in all cells outside the macros:")
    for layer in LAYERS:
        hot = sum(demand[layer][r][c] for r, c, _ in over) / len(over) / capacity[layer]
        everywhere = sum(demand[layer][r][c] for r in range(height) for c in range(width)
                         if not in_macro(r, c)) / free_cells / capacity[layer]
        print(f"  {layer}: {hot:.2f} over-capacity cells, {everywhere:.2f} everywhere")
    hot_clock = sum(clock_demand[r][c] for r, c, _ in over)
    hot_all = sum(t for _, _, t in over)
    hot_single = sum(single_demand[r][c] for r, c, _ in over)
    print(f"clock-net share of the demand in the over-capacity cells: {100 * hot_clock / hot_all:.1f}%")
    print(f"share of one-cell boxes (via stacks and pin cells) in that demand: {100 * hot_single / hot_all:.1f}%")


main()
