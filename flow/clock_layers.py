# Generates the clock-layer tables of runs/clock_layers.rst: the global-route
# guides and the routed wire of the clock nets (signal type CLOCK), per layer,
# from one or more OpenROAD databases.
# Run: openroad -threads 2 -python -exit flow/clock_layers.py -- DB [DB ...]
# (the arguments after "--" are read from the environment variable
# CLOCK_LAYERS_DBS when OpenROAD does not pass them on).
#
# Net classes follow the global router's rule for the clock layer range: a
# clock net with an input pin that is a clock pin of a sequential cell or a
# macro (a register, a clock gate or an SRAM clock pin) is a leaf net; any
# other clock net (one that drives buffers and inverters only) is a non-leaf
# net. The SRAM clock nets (sram_clock_*) are leaf nets and are also shown on
# their own.
#
# Guides: the global route's guide boxes held in the database, per layer, in
# global-route cells. A box one cell long is a via stack or a pin cell; a box
# longer than one cell carries wire along its layer ("run" cells: its length
# in cells less one).
#
# Wire: the centre-line length of every wire segment (the segment's long side
# less its width). A segment on Metal1, Metal2 or Metal3 that overlaps the
# bounding box of one of its net's pins and is at most STUB_UM long is a
# pin-access stub; the rest of the low-layer wire is routing.
#
# With CLOCK_LAYERS_MIN_HIGH_PCT set (a percentage), the script also bounds
# each database: the share of the clock wire on Metal4 and Metal5 (pin-access
# stubs counted as wire below Metal4), or on a database without wire the
# share of the clock nets' guide run cells on Metal4 and Metal5, must be at
# least that much, or it ends with "CLOCK LAYERS FAIL" and exit status 1.
import os
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LOW = {"Metal1", "Metal2", "Metal3"}
STUB_UM = 2.0


def net_class(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.isClocked():
            return "leaf"
    return "non-leaf"


def overlaps(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def guide_cells(net, cell):
    cells = {layer: [0, 0] for layer in LAYERS}
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in cells:
            continue
        box = guide.getBox()
        span = max(box.dx(), box.dy()) // cell
        if span <= 1:
            cells[layer][0] += 1
        else:
            cells[layer][1] += span - 1
    return cells


def wire_lengths(net, dbu):
    # Per layer: [pin-access stub um, other um].
    lengths = {layer: [0.0, 0.0] for layer in LAYERS}
    wire = net.getWire()
    if wire is None:
        return lengths, False
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(shape):
            box = shape.shape
            if not box.isSegment():
                continue
            layer = box.getTechLayer().getName()
            if layer not in lengths:
                raise SystemExit(f"CLOCK LAYERS FAIL: {net.getName()} has wire on {layer}")
            length = (max(box.getDX(), box.getDY()) - min(box.getDX(), box.getDY())) / dbu
            stub = layer in LOW and length <= STUB_UM and any(overlaps(box.getBox(), pin) for pin in pins)
            lengths[layer][0 if stub else 1] += length
    return lengths, True


def table(title, rows, columns):
    print(title)
    print("  " + " " * 22 + "".join(f"{c:>10}" for c in columns))
    for name, values in rows:
        print(f"  {name:<22}" + "".join(f"{v:>10}" for v in values))
    print()


def guide_signature(net):
    return sorted((g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax())
                  for g in net.getGuides())


NAMED = ["clock_trunk_1", "clock_trunk_3", "sram_clock_1"]
previous_guides = {}


def report(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    if not nets:
        raise SystemExit(f"CLOCK LAYERS FAIL: no CLOCK nets in {path}")
    cell = None
    for net in nets:
        for guide in net.getGuides():
            box = guide.getBox()
            size = min(box.dx(), box.dy())
            cell = size if cell is None else min(cell, size)
    groups = {"non-leaf": [], "leaf": [], "sram": []}
    for net in nets:
        groups[net_class(net)].append(net)
        if net.getName().startswith("sram_clock_"):
            groups["sram"].append(net)
    print(f"== {path}")
    print(f"{len(nets)} CLOCK nets: {len(groups['non-leaf'])} non-leaf, {len(groups['leaf'])} leaf "
          f"({len(groups['sram'])} of them SRAM clock nets)")
    print()
    if cell is None:
        print("no guides in the database")
        print()
    else:
        rows = []
        for name, members in groups.items():
            sums = {layer: [0, 0] for layer in LAYERS}
            low_run_nets = 0
            for net in members:
                cells = guide_cells(net, cell)
                for layer in LAYERS:
                    sums[layer][0] += cells[layer][0]
                    sums[layer][1] += cells[layer][1]
                low_run_nets += cells["Metal2"][1] + cells["Metal3"][1] > 0
            rows.append((f"{name} single", [sums[layer][0] for layer in LAYERS]))
            rows.append((f"{name} run", [sums[layer][1] for layer in LAYERS] + [low_run_nets]))
        table(f"Guides in cells of {cell / dbu:g} um (single: one-cell boxes; run: cells of wire along the layer;\n"
              "nets: nets with a run on Metal2 or Metal3)",
              rows, LAYERS + ["nets"])
        runs = {layer: 0 for layer in LAYERS}
        for net in nets:
            cells = guide_cells(net, cell)
            for layer in LAYERS:
                runs[layer] += cells[layer][1]
        all_runs = sum(runs.values())
        high_runs = runs["Metal4"] + runs["Metal5"]
        guide_share = 100.0 * high_runs / all_runs if all_runs else 0.0
        print(f"guide run cells of all clock nets on Metal4 and Metal5: {high_runs} of {all_runs} ({guide_share:.1f}%)")
        print()
    if all(net.getWire() is None for net in nets):
        if cell is None:
            raise SystemExit(f"CLOCK LAYERS FAIL: neither guides nor wire on the clock nets of {path}")
        print("no clock net has wire (global route only)")
        print()
        compare_guides(nets)
        bound(path, "guide run cells", guide_share)
        return
    rows = []
    totals = {}
    unrouted = 0
    for name, members in groups.items():
        sums = {layer: [0.0, 0.0] for layer in LAYERS}
        for net in members:
            lengths, routed = wire_lengths(net, dbu)
            unrouted += not routed and name != "sram"
            for layer in LAYERS:
                sums[layer][0] += lengths[layer][0]
                sums[layer][1] += lengths[layer][1]
        total = sum(sum(v) for v in sums.values())
        low = sum(sum(sums[layer]) for layer in LOW)
        stubs = sum(sums[layer][0] for layer in LOW)
        totals[name] = (total, low, stubs)
        rows.append((f"{name} stub", [f"{sums[layer][0]:.0f}" for layer in LAYERS] + [f"{stubs:.0f}"]))
        rows.append((f"{name} other", [f"{sums[layer][1]:.0f}" for layer in LAYERS] + [f"{total - stubs:.0f}"]))
    table(f"Wire in um (stub: Metal1 to Metal3 segments of at most {STUB_UM:g} um on a pin of the net)",
          rows, LAYERS + ["total"])
    total = totals["non-leaf"][0] + totals["leaf"][0]
    low = totals["non-leaf"][1] + totals["leaf"][1]
    stubs = totals["non-leaf"][2] + totals["leaf"][2]
    if total <= 0:
        raise SystemExit(f"CLOCK LAYERS FAIL: no clock wire in {path}")
    print(f"clock wire {total / 1000:.1f} mm, Metal1 to Metal3 {low / 1000:.1f} mm ({100 * low / total:.1f}%), "
          f"of which stubs {stubs / 1000:.2f} mm and routing {(low - stubs) / 1000:.1f} mm "
          f"({100 * (low - stubs) / total:.1f}%); {unrouted} clock nets without wire")
    for name in ("non-leaf", "leaf", "sram"):
        t, l, s = totals[name]
        print(f"  {name}: {t / 1000:.1f} mm, Metal1 to Metal3 {l / 1000:.1f} mm, of which stubs {s / 1000:.2f} mm")
    print()
    wire_share = 100.0 * (total - low) / total
    print(f"clock wire on Metal4 and Metal5: {(total - low) / 1000:.1f} mm of {total / 1000:.1f} mm ({wire_share:.1f}%)")
    print()
    # Named nets and the leaf net with the most sinks.
    named = [block.findNet(name) for name in NAMED]
    leaves = sorted(groups["leaf"], key=lambda net: (-net.getITermCount(), net.getName()))
    rows = []
    for net in [net for net in named if net is not None] + leaves[:1]:
        lengths, routed = wire_lengths(net, dbu)
        cells = guide_cells(net, cell) if cell else {layer: [0, 0] for layer in LAYERS}
        rows.append((f"{net.getName()[:21]}", [net_class(net), net.getITermCount()]
                     + [f"{sum(lengths[layer]):.1f}" for layer in LAYERS]))
        rows.append(("  guide run cells", ["", ""] + [cells[layer][1] for layer in LAYERS]))
    table("Single nets: class, pins, wire um per layer, guide run cells per layer", rows,
          ["class", "pins"] + LAYERS)
    if cell is not None:
        compare_guides(nets)
    bound(path, "wire", wire_share)


def bound(path, what, share):
    text = os.environ.get("CLOCK_LAYERS_MIN_HIGH_PCT", "")
    if not text:
        return
    try:
        limit = float(text)
    except ValueError:
        raise SystemExit(f"CLOCK LAYERS FAIL: CLOCK_LAYERS_MIN_HIGH_PCT is '{text}', not a number")
    if share < limit:
        raise SystemExit(f"CLOCK LAYERS FAIL: {share:.1f}% of the clock {what} on Metal4 and Metal5 in {path}, "
                         f"below {limit:g}%")
    print(f"CLOCK LAYERS PASS: {share:.1f}% of the clock {what} on Metal4 and Metal5 in {path}, at least {limit:g}%")
    print()


def compare_guides(nets):
    signatures = {net.getName(): guide_signature(net) for net in nets}
    if previous_guides:
        same = sum(1 for name, sig in signatures.items() if previous_guides.get(name) == sig)
        new = sum(1 for name in signatures if name not in previous_guides)
        print(f"guides against the previous database with guides: {same} clock nets the same, "
              f"{len(signatures) - same - new} changed, {new} new")
        print()
    previous_guides.clear()
    previous_guides.update(signatures)


def main():
    args = sys.argv[1:]
    if "--" in args:
        args = args[args.index("--") + 1:]
    if not args:
        args = os.environ.get("CLOCK_LAYERS_DBS", "").split()
    if not args:
        raise SystemExit("CLOCK LAYERS FAIL: no database given")
    for path in args:
        if not os.path.isfile(path):
            raise SystemExit(f"CLOCK LAYERS FAIL: no file {path}")
        report(path)


if __name__ == "__main__":
    main()
