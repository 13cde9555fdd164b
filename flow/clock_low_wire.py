# Where the clock nets' wire below Metal4 lies: the Metal1 to Metal3 wire of
# each clock net (signal type CLOCK) is cut into connected pieces (segments
# and vias of Metal1 to Metal3 that touch on a shared layer); each piece is
# counted by the clock pins that it reaches on Metal1 (the pin shapes that it
# overlaps) and the Via3 cuts that take it up to Metal4, and its Metal2 and
# Metal3 length is summed by those counts and by length. A piece with one
# pin and one via up is the pin's access; a piece with two or more pins joins
# sinks below Metal4. Net classes are those of flow/clock_layers.py.
# Run: openroad -threads 1 -python -exit flow/clock_low_wire.py (database in
# the environment variable CLOCK_LOW_WIRE_DB). It prints the tables of the
# clock-layer record (runs/clock_layers.rst, Release 1.2, detailed route) and
# ends with "CLOCK LOW WIRE FAIL" and exit status 1 on a missing database or
# one without clock wire.
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_layers import net_class  # noqa: E402

LOW = {"Metal1", "Metal2", "Metal3"}
MID = {"Metal2", "Metal3"}


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def low_shapes(net, dbu):
    # (layers, rectangle, is_via, Metal2/Metal3 length in um) of the wire on
    # Metal1 to Metal3 and of the vias that touch those layers.
    shapes = []
    path_iter = odb.dbWirePathItr()
    path_iter.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if layers & LOW:
                    shapes.append((layers, rect, True, 0.0))
            else:
                layer = item.getTechLayer().getName()
                if layer in LOW:
                    length = (max(item.getDX(), item.getDY()) - min(item.getDX(), item.getDY())) / dbu
                    shapes.append(({layer}, rect, False, length if layer in MID else 0.0))
    return shapes


def pieces(shapes):
    parent = list(range(len(shapes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if shapes[i][0] & shapes[j][0] and overlaps(shapes[i][1], shapes[j][1]):
                parent[find(i)] = find(j)
    groups = collections.defaultdict(list)
    for i in range(len(shapes)):
        groups[find(i)].append(shapes[i])
    return list(groups.values())


BUCKETS = ["<= 2 um", "<= 7.2 um", "<= 15 um", "> 15 um"]


def bucket(length):
    for bound, name in zip((2.0, 7.2, 15.0), BUCKETS):
        if length <= bound:
            return name
    return BUCKETS[-1]


def main():
    path = os.environ.get("CLOCK_LOW_WIRE_DB", "")
    if not os.path.isfile(path):
        raise SystemExit(f"CLOCK LOW WIRE FAIL: no file {path!r}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_length = collections.defaultdict(float)
    per_net = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        wired += 1
        cls = net_class(net)
        pins = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in (t.getBBox() for t in net.getITerms())]
        total = 0.0
        for piece in pieces(low_shapes(net, dbu)):
            length = sum(s[3] for s in piece)
            ups = sum(1 for s in piece if s[2] and "Metal4" in s[0])
            reached = sum(1 for pin in pins if any("Metal1" in s[0] and overlaps(pin, s[1]) for s in piece))
            kind = "no pin" if reached == 0 else "one pin" if reached == 1 else "two or more pins"
            by_kind[(cls, kind, "no via up" if ups == 0 else "one via up" if ups == 1 else "two or more vias up")][0] += 1
            by_kind[(cls, kind, "no via up" if ups == 0 else "one via up" if ups == 1 else "two or more vias up")][1] += length
            by_length[(cls, "joins pins" if reached >= 2 else "one pin or none", bucket(length))] += length
            total += length
        per_net.append((total, net.getName(), cls, net.getITermCount()))
    if wired == 0:
        raise SystemExit(f"CLOCK LOW WIRE FAIL: no clock net has wire in {path}")
    print(f"== {path}")
    print("Pieces of Metal1 to Metal3 clock wire by the clock pins that they reach and the vias that take them to Metal4")
    print(f"  {'class':<9} {'pins':<17} {'vias up':<20} {'pieces':>7} {'Metal2+3 um':>12}")
    for key in sorted(by_kind):
        count, length = by_kind[key]
        print(f"  {key[0]:<9} {key[1]:<17} {key[2]:<20} {count:>7} {length:>12.0f}")
    print()
    print("Metal2 and Metal3 length of the pieces by piece length")
    for key in sorted(by_length, key=lambda k: (k[0], k[1], BUCKETS.index(k[2]))):
        print(f"  {key[0]:<9} {key[1]:<16} {key[2]:<10} {by_length[key]:>10.0f}")
    print()
    per_net.sort(reverse=True)
    print("Clock nets with the most Metal2 and Metal3 wire (um, class, pins)")
    for total, name, cls, count in per_net[:10]:
        print(f"  {total:8.1f}  {name:<48} {cls:<9} {count}")
    print()
    print(f"CLOCK LOW WIRE: {sum(r[0] for r in per_net) / 1000:.2f} mm of Metal2 and Metal3 clock wire on "
          f"{sum(1 for r in per_net if r[0] > 0)} of {wired} clock nets with wire")


main()
