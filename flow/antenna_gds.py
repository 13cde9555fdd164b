"""Reads the report of flow/antenna_gds.sh's KLayout run and writes the antenna
report: each flagged gate shape with its rule, the cumulative ratio at the
first layer where it breaks the limit and at its worst layer, its location and,
given the layout's OpenROAD database, the instance under it. Gate shapes with
equal ratios on every layer belong to one net piece and are listed as one
group. Exit 0 when no net piece is over 220 on metal (ANTENNA_STAND_RATIO) or
20 on vias, the pieces between 200 and 220 listed as standing; 1 otherwise. An
item that cannot be read fails the run.

Run by openroad -python, with ANTENNA_RDB, ANTENNA_GDS, ANTENNA_TOP,
ANTENNA_REPORT, ANTENNA_SECONDS, ANTENNA_THREADS and ANTENNA_DB (empty for no
database) in the environment."""
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The kit's limits (antenna deck, rules Ant.b and Ant.d, without protection
# diode, which the strict deck applies to every net).
METAL_LIMIT = 200.0
VIA_LIMIT = 20.0
# A metal ratio over the kit's limit up to this figure stands: the fault report
# on release 1.2.1 that asked for this check lets a ratio up to 220 stand in
# this stricter count. A net piece in that range is listed as standing, with
# its figure; the check fails on any piece above it and on any via ratio over
# the kit's limit.
METAL_STAND = float(os.environ.get("ANTENNA_STAND_RATIO", "220"))
RULE = re.compile(r"^'?(Ant\.[a-z])(?:_([A-Za-z0-9]+))?'?$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"ANTENNA FAIL {message}")
    sys.exit(1)


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip()
        match = RULE.match(category)
        if not match:
            fail(f"unknown category {category!r}")
        values = {}
        points = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if POLYGON.match(text):
                points = [tuple(float(c) for c in p.split(",")) for p in POLYGON.match(text).group(1).split(";")]
            elif VALUE.match(text):
                name, number = VALUE.match(text).groups()
                values[name] = float(number)
            else:
                fail(f"unread value {text!r} in {category}")
        if points is None:
            fail(f"an item of {category} has no polygon")
        items.append({"rule": match.group(1), "layer": match.group(2), "points": points, "values": values})
    return items


def cumulative(values, names, labels):
    """The running sums of the per-layer ratios, with each layer's name."""
    total = 0.0
    sums = []
    for name, label in zip(names, labels):
        total += values.get(f"{name}_ratio", 0.0)
        sums.append((label, total))
    return sums


def instance_finder(database):
    """A function from a point in um to the name of the instance whose outline holds it."""
    if not database:
        return lambda x, y: "no database given"
    import odb
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:  # noqa: BLE001 - any read failure fails the check
        fail(f"cannot read {database}: {error}")
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    outlines = []
    for inst in block.getInsts():
        box = inst.getBBox()
        outlines.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName(), inst.getMaster().getName()))

    def find(x, y):
        px, py = x * dbu, y * dbu
        for x0, y0, x1, y1, name, master in outlines:
            if x0 <= px <= x1 and y0 <= py <= y1:
                return f"{name} ({master})"
        return "no instance"
    return find


def main():
    env = os.environ
    items = read_items(env["ANTENNA_RDB"])
    groups = {}
    for item in items:
        key = tuple(sorted((k, round(v, 6)) for k, v in item["values"].items() if k.endswith("_ratio")))
        group = groups.setdefault(key, {"values": item["values"], "shapes": set(), "rules": set()})
        group["shapes"].add(tuple(item["points"]))
        group["rules"].add(item["rule"] + ("_" + item["layer"] if item["layer"] else ""))
    find = instance_finder(env.get("ANTENNA_DB", ""))
    lines = [
        f"Antenna ratios of {env['ANTENNA_GDS']} (top {env['ANTENNA_TOP']}), metal and gates inside the macros included,",
        "by the kit's KLayout antenna deck with a driver or diode counted only from the metal layer that joins it",
        f"(flow/antenna_gds.sh, {env['ANTENNA_THREADS']} threads, {env['ANTENNA_SECONDS']} s).",
        f"Limits: cumulative metal {METAL_LIMIT:.0f}, cumulative via {VIA_LIMIT:.0f}, over the gate area of the net piece.",
        f"flagged gate shapes: {len(set(tuple(i['points']) for i in items))}; net pieces: {len(groups)}; items: {len(items)}",
    ]
    rows = []
    for group in groups.values():
        values = group["values"]
        metals = cumulative(values, METALS, METAL_NAMES)
        vias = cumulative(values, VIAS, VIA_NAMES)
        first = next(((label, total, METAL_LIMIT) for label, total in metals if total >= METAL_LIMIT),
                     next(((label, total, VIA_LIMIT) for label, total in vias if total >= VIA_LIMIT), None))
        worst_metal = max(metals, key=lambda entry: entry[1])
        worst_via = max(vias, key=lambda entry: entry[1])
        points = sorted(group["shapes"])[0]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        # Only a piece that breaks the metal rule (Ant.b) alone, by the report's
        # own ratios, can stand: any other rule, or a flag that the ratios do
        # not explain, is over.
        stands = (first is not None and first[2] == METAL_LIMIT and worst_metal[1] <= METAL_STAND
                  and worst_via[1] < VIA_LIMIT and all(rule.startswith("Ant.b_") for rule in group["rules"]))
        rows.append((first, worst_metal, worst_via, len(group["shapes"]), x, y, sorted(group["rules"]), stands))
    rows.sort(key=lambda row: -(row[0][1] / row[0][2]) if row[0] else 0.0)
    for index, (first, worst_metal, worst_via, shapes, x, y, rules, stands) in enumerate(rows):
        where = find(x, y) if index < 200 else "not looked up"
        if first:
            head = f"{first[1]:.1f} on {first[0]} against {first[2]:.0f}"
        else:
            head = "over no limit by the report's ratios"
        lines.append(f"  {'STANDS' if stands else 'OVER'} {head}; worst metal {worst_metal[1]:.1f} ({worst_metal[0]}),"
                     f" via {worst_via[1]:.2f} ({worst_via[0]}); {shapes} gate shapes at ({x:.2f}, {y:.2f}) um,"
                     f" instance: {where}; rules {' '.join(rules)}")
    over = sum(1 for row in rows if not row[7])
    standing = len(rows) - over
    if not items:
        verdict = "PASS: the deck flags no gate"
    elif over == 0:
        verdict = (f"PASS with {standing} net pieces over the kit's limit of {METAL_LIMIT:.0f} and within the"
                   f" {METAL_STAND:.0f} that may stand, listed above as STANDS")
    else:
        verdict = f"FAIL: {over} net pieces over {METAL_STAND:.0f} on metal or {VIA_LIMIT:.0f} on vias, {standing} standing"
    lines.append(verdict)
    with open(env["ANTENNA_REPORT"], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[5:25] + ([verdict] if len(lines) > 26 else [])))
    sys.exit(0 if over == 0 else 1)


main()
