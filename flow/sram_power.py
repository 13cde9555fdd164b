# Checks that the power grid reaches every SRAM macro of a database: each
# Metal4 shape of each supply pin (VDD!, VDDARRAY!, VSS!) of each macro must
# carry at least one Metal4-to-Metal5 via of the net that the pin connects to,
# and no shape of VDD may overlap or touch a shape of VSS on the same layer.
# Run: openroad -threads 1 -python -exit flow/sram_power.py
# with SRAM_POWER_DB naming the database (the power-grid stage's 2_pdn.odb or
# any later one).
#
# It prints one line a macro (supply pin shapes, the vias on them, the fewest
# on any one shape) and ends with "SRAM POWER PASS" or with "SRAM POWER FAIL"
# and exit status 1: on a missing database, on a database without SRAM macros,
# without a VDD or VSS special net, with a supply pin shape that no via
# reaches, or with a VDD shape on a VSS shape.
import os
import sys

import odb

SUPPLY_LAYER = "Metal4"
STRAP_LAYER = "Metal5"


def fail(message):
    print(f"SRAM POWER FAIL: {message}")
    sys.exit(1)


def via_layers(sbox):
    via = sbox.getBlockVia()
    if via is None:
        via = sbox.getTechVia()
    if via is None:
        return None, None
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def rect_of(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(transform, box):
    # The box of a master's shape where the instance puts it.
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return odb.Rect(min(xs), min(ys), max(xs), max(ys))


def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def main():
    path = os.environ.get("SRAM_POWER_DB", "")
    if not path or not os.path.isfile(path):
        fail(f"no database '{path}'")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        fail(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    # Supply vias and shapes per net.
    vias = {}
    shapes = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.isSpecial():
            fail(f"no special net {name} in {path}")
        vias[name] = []
        shapes[name] = {}
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    bottom, top = via_layers(sbox)
                    if bottom == SUPPLY_LAYER and top == STRAP_LAYER:
                        box = rect_of(sbox)
                        vias[name].append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
                else:
                    layer = sbox.getTechLayer().getName()
                    shapes[name].setdefault(layer, []).append(rect_of(sbox))
        if not vias[name]:
            fail(f"net {name} has no {SUPPLY_LAYER}-{STRAP_LAYER} via")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail(f"no SRAM macro in {path}")
    bad = []
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        transform = inst.getTransform()
        pin_shapes = 0
        via_count = 0
        fewest = None
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() not in vias:
                bad.append(f"{inst.getName()}/{mterm.getName()} is not on VDD or VSS")
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != SUPPLY_LAYER:
                        continue
                    rect = placed(transform, geometry)
                    count = sum(1 for x, y in vias[net.getName()]
                                if rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax())
                    pin_shapes += 1
                    via_count += count
                    fewest = count if fewest is None else min(fewest, count)
                    if count == 0:
                        bad.append(f"{inst.getName()}/{mterm.getName()} shape at "
                                   f"({rect.xMin() / dbu:.2f}, {rect.yMin() / dbu:.2f}) has no via")
        if pin_shapes == 0:
            bad.append(f"{inst.getName()} has no supply pin shape on {SUPPLY_LAYER}")
        box = inst.getBBox()
        print(f"{inst.getName():28s} {inst.getOrient():3s} x {box.xMin() / dbu:8.2f} y {box.yMin() / dbu:8.2f}: "
              f"{pin_shapes} supply pin shapes, {via_count} vias, fewest on one shape {fewest}")

    shorts = 0
    for layer in sorted(set(shapes["VDD"]) & set(shapes["VSS"])):
        events = sorted([(box.xMin(), 0, box) for box in shapes["VDD"][layer]]
                        + [(box.xMin(), 1, box) for box in shapes["VSS"][layer]], key=lambda item: item[0])
        open_boxes = ([], [])
        for x, net, box in events:
            for side in (0, 1):
                open_boxes[side][:] = [other for other in open_boxes[side] if other.xMax() >= x]
            for other in open_boxes[1 - net]:
                if touches(box, other):
                    shorts += 1
                    if shorts <= 5:
                        bad.append(f"VDD and VSS touch on {layer} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
            open_boxes[net].append(box)
    print(f"{len(macros)} macros; VDD-VSS shapes touching: {shorts}")
    if bad:
        for line in bad[:20]:
            print(f"  {line}")
        fail(f"{len(bad)} problems in {path}")
    print(f"SRAM POWER PASS: {path}")


main()
