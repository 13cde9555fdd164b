"""Scan chain order: which scan flop goes on which chain, and in what order.

python3 flow/scan_order.py INPUT OUTPUT, run by flow/scan_stitch.tcl. INPUT, as that script writes
it from the database, holds lines

  core X0 Y0 X1 Y1           the core area, um
  obstacle X0 Y0 X1 Y1       a macro or placement blockage
  in K X Y / out K X Y       the pin of scan_in[K] / scan_out[K]
  flop NAME X Y FIRST        a scan flop's centre; FIRST is 1 for the first stage of a reset synchroniser

and OUTPUT gets one line "K NAME" per flop, chain by chain from scan_in to scan_out.

Every chain leaves its scan_in port on the west edge, runs east and comes back to its scan_out port
on the same edge. The chains are nested: each follows a ring at a given distance from the outline
of the logic band (top edge, east edge, bottom edge, and the walls of the SRAMs that stand in the
band, each joined to the band edge nearer to it so that no ring passes on both sides of one), the
outermost ring on scan_in[7], the innermost on scan_in[0]. Along its ring a chain goes clockwise,
in steps of BIN um swept alternately outwards and inwards. A local search then shortens the
stitches: it moves a flop next to one of its NEIGHBOURS nearest flops or ports, on the same chain
or another whose length stays within LENGTH_SLACK of the mean, trades two flops, reverses a
stretch of one chain, or moves one of a port's NEIGHBOURS nearest flops to the chain's end at
that port (or trades it with the flop there), whenever that lowers the sum over stitches of
span + PENALTY * (span - KNEE)^2 for spans over KNEE. Spans are
Manhattan distances between flop centres and port pins. A stitch still over LONG loses the flop
at one of its ends to the place, on any chain, where it adds least, or takes a flop of another
chain, whichever leaves the longest stitch shortest. No chain ends on a reset synchroniser's
first stage. Every choice is made by sorting on positions and names, so the order is the same
from the same placement.
"""
import heapq
import math
import sys

CHAINS = 8
GRID = 10.0          # um, raster of the band for the ring distances
BIN = 30.0           # um along a ring between outward and inward sweeps
NEIGHBOURS = 10      # nearest flops tried for each move
KNEE = 150.0         # um; longer stitches cost quadratically more
PENALTY = 0.02       # per um, for the quadratic part
LENGTH_SLACK = 0.05  # chain lengths within 5% of the mean
PASSES = 100
LONG = 300.0         # um; stitches still longer after the search lose a flop to a cheaper place
LONG_SLACK = 0.08    # chain lengths within 8% of the mean for those moves


def fail(message):
    sys.exit(f"scan_order: {message}")


def read_input(path):
    core = None
    obstacles, ports_in, ports_out, flops = [], {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "core":
                    core = tuple(float(v) for v in fields[1:5])
                elif kind == "obstacle":
                    obstacles.append(tuple(float(v) for v in fields[1:5]))
                elif kind == "in":
                    ports_in[int(fields[1])] = (float(fields[2]), float(fields[3]))
                elif kind == "out":
                    ports_out[int(fields[1])] = (float(fields[2]), float(fields[3]))
                elif kind == "flop":
                    flops.append((fields[1], float(fields[2]), float(fields[3]), fields[4] == "1"))
                else:
                    fail(f"{path} line {number}: unknown record {kind}")
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    if core is None:
        fail(f"{path}: no core line")
    for k in range(CHAINS):
        if k not in ports_in or k not in ports_out:
            fail(f"{path}: scan_in[{k}] or scan_out[{k}] missing")
    if len(flops) < 2 * CHAINS:
        fail(f"{path}: only {len(flops)} scan flops")
    return core, obstacles, ports_in, ports_out, sorted(flops)


# RASTER
class Band:
    """The core on a GRID raster: free cells are the band; macros, blockages and each in-band
    macro's join to its nearer band edge are blocked."""

    def __init__(self, core, obstacles):
        self.x0, self.y0, x1, y1 = core
        self.nx = int(math.ceil((x1 - self.x0) / GRID))
        self.ny = int(math.ceil((y1 - self.y0) / GRID))
        self.blocked = [[False] * self.ny for _ in range(self.nx)]
        for box in obstacles:
            self.block(box)
        # An obstacle with free cells both north and south of it stands in the band: over its
        # width, the free cells between it and the blocked cells on its nearer side are blocked.
        for box in sorted(obstacles):
            i0, j0, i1, j1 = self.cells(box)
            gaps = {1: self.gap(i0, i1, j1 + 1, 1), -1: self.gap(i0, i1, j0 - 1, -1)}
            if gaps[1] == 0 or gaps[-1] == 0:
                continue
            step = 1 if gaps[1] <= gaps[-1] else -1
            for i in range(i0, i1 + 1):
                j = j1 + 1 if step == 1 else j0 - 1
                while 0 <= j < self.ny and not self.blocked[i][j]:
                    self.blocked[i][j] = True
                    j += step

    def gap(self, i0, i1, start, step):
        """The most free cells from row start outwards, over columns i0 to i1."""
        longest = 0
        for i in range(i0, i1 + 1):
            j = start
            while 0 <= j < self.ny and not self.blocked[i][j]:
                j += step
            longest = max(longest, abs(j - start))
        return longest

    def cells(self, box):
        bx0, by0, bx1, by1 = box
        i0 = max(0, int((bx0 - self.x0) // GRID))
        j0 = max(0, int((by0 - self.y0) // GRID))
        i1 = min(self.nx - 1, int(math.ceil((bx1 - self.x0) / GRID)) - 1)
        j1 = min(self.ny - 1, int(math.ceil((by1 - self.y0) / GRID)) - 1)
        return i0, j0, i1, j1

    def block(self, box):
        i0, j0, i1, j1 = self.cells(box)
        for i in range(i0, i1 + 1):
            for j in range(j0, j1 + 1):
                self.blocked[i][j] = True

    def cell(self, x, y):
        i = min(self.nx - 1, max(0, int((x - self.x0) // GRID)))
        j = min(self.ny - 1, max(0, int((y - self.y0) // GRID)))
        return i, j

    def nearest_free(self, x, y):
        i, j = self.cell(x, y)
        if not self.blocked[i][j]:
            return i, j
        for radius in range(1, max(self.nx, self.ny)):
            found = []
            for a in range(i - radius, i + radius + 1):
                for b in (j - radius, j + radius):
                    found.append((a, b))
            for b in range(j - radius + 1, j + radius):
                for a in (i - radius, i + radius):
                    found.append((a, b))
            found = [(abs(a - i) + abs(b - j), a, b) for a, b in found
                     if 0 <= a < self.nx and 0 <= b < self.ny and not self.blocked[a][b]]
            if found:
                _, a, b = min(found)
                return a, b
        fail("no free cell in the band")

    def distances(self, sources):
        """Shortest distance in um through free cells (8 neighbours) from the source cells, and
        for each cell the label of its nearest source. Sources are ((i, j), distance, label)."""
        inf = float("inf")
        dist = [[inf] * self.ny for _ in range(self.nx)]
        label = [[None] * self.ny for _ in range(self.nx)]
        heap = []
        for (i, j), d, mark in sources:
            if (d, mark) < (dist[i][j], label[i][j] if label[i][j] is not None else mark):
                dist[i][j] = d
                label[i][j] = mark
                heapq.heappush(heap, (d, mark, i, j))
        steps = [(a, b, GRID * math.hypot(a, b)) for a in (-1, 0, 1) for b in (-1, 0, 1) if a or b]
        while heap:
            d, mark, i, j = heapq.heappop(heap)
            if d > dist[i][j] or mark != label[i][j]:
                continue
            for a, b, length in steps:
                p, q = i + a, j + b
                if 0 <= p < self.nx and 0 <= q < self.ny and not self.blocked[p][q] and d + length < dist[p][q]:
                    dist[p][q] = d + length
                    label[p][q] = mark
                    heapq.heappush(heap, (d + length, mark, p, q))
        return dist, label


def ring_order(core, obstacles, ports_in, ports_out, flops):
    band = Band(core, obstacles)
    # The outline: free cells next to a blocked cell or on the core's north, east or south edge.
    # The west edge stays open for the ports.
    outline = set()
    for i in range(band.nx):
        for j in range(band.ny):
            if band.blocked[i][j]:
                continue
            edge = j == 0 or j == band.ny - 1 or i == band.nx - 1
            if edge or any(0 <= i + a < band.nx and 0 <= j + b < band.ny and band.blocked[i + a][j + b]
                           for a in (-1, 0, 1) for b in (-1, 0, 1)):
                outline.add((i, j))
    # Position along the outline: its length from the north end of the west edge, clockwise.
    west = sorted(j for i, j in outline if i == 0)
    if not west:
        fail("the band does not reach the west edge")
    start = (0, west[-1])
    along = {start: 0.0}
    heap = [(0.0, start)]
    while heap:
        d, (i, j) = heapq.heappop(heap)
        if d > along[(i, j)]:
            continue
        for a in (-1, 0, 1):
            for b in (-1, 0, 1):
                cell = (i + a, j + b)
                if cell in outline and d + GRID * math.hypot(a, b) < along.get(cell, float("inf")):
                    along[cell] = d + GRID * math.hypot(a, b)
                    heapq.heappush(heap, (along[cell], cell))
    # Depth: distance from the outline, each cell taking the position of its nearest outline cell.
    depth, position = band.distances([(cell, GRID / 2, s) for cell, s in sorted(along.items())])
    placed = []
    for name, x, y, _ in flops:
        i, j = band.nearest_free(x, y)
        if math.isinf(depth[i][j]):
            fail(f"flop {name} at {x:.1f} {y:.1f} is not connected to the scan ports through the band")
        placed.append((depth[i][j], name, position[i][j]))
    placed.sort()
    chains = []
    count = len(placed)
    for ring in range(CHAINS):
        members = placed[ring * count // CHAINS:(ring + 1) * count // CHAINS]

        def along(member):
            d, name, s = member
            step = int(math.floor(s / BIN))
            return (step, d if step % 2 == 0 else -d, name)

        chains.append([name for _, name, _ in sorted(members, key=along)])
    # The outermost ring starts nearest the northmost scan_in.
    by_height = sorted(range(CHAINS), key=lambda k: (-ports_in[k][1], k))
    order = [None] * CHAINS
    for ring, k in enumerate(by_height):
        order[k] = chains[ring]
    return order


# LOCAL SEARCH
def improve(chains, where_xy, ports_in, ports_out):
    names = sorted(where_xy)
    total = len(names)
    low = int(math.floor(total / CHAINS * (1 - LENGTH_SLACK)))
    high = int(math.ceil(total / CHAINS * (1 + LENGTH_SLACK)))

    def cost(a, b):
        d = abs(a[0] - b[0]) + abs(a[1] - b[1])
        return d + (PENALTY * (d - KNEE) ** 2 if d > KNEE else 0.0)

    # The nearest flops of each flop, and the scan ports among them: a port stands for the
    # first place on its chain (scan_in) or the last (scan_out).
    points = dict(where_xy)
    for k in range(CHAINS):
        points[("in", k)] = ports_in[k]
        points[("out", k)] = ports_out[k]
    grid = {}
    cell = 60.0
    for n in sorted(points, key=str):
        x, y = points[n]
        grid.setdefault((int(x // cell), int(y // cell)), []).append(n)
    nearest = {}
    for n in names:
        x, y = where_xy[n]
        gx, gy = int(x // cell), int(y // cell)
        radius = 1
        while True:
            found = [m for a in range(gx - radius, gx + radius + 1) for b in range(gy - radius, gy + radius + 1)
                     for m in grid.get((a, b), []) if m != n]
            if len(found) >= NEIGHBOURS or radius > 8:
                break
            radius += 1
        found.sort(key=lambda m: (abs(points[m][0] - x) + abs(points[m][1] - y), str(m)))
        nearest[n] = found[:NEIGHBOURS]

    # The nearest flops of each port, for moves onto the chain's first or last place.
    port_nearest = {}
    for k in range(CHAINS):
        for end, (x, y) in (("in", ports_in[k]), ("out", ports_out[k])):
            port_nearest[(end, k)] = sorted(names, key=lambda m: (abs(where_xy[m][0] - x) + abs(where_xy[m][1] - y), m))[:NEIGHBOURS]

    where = {}

    def index(c):
        for i, n in enumerate(chains[c]):
            where[n] = (c, i)

    for c in range(CHAINS):
        index(c)

    def at(c, i):
        if i < 0:
            return ports_in[c]
        if i >= len(chains[c]):
            return ports_out[c]
        return where_xy[chains[c][i]]

    for _ in range(PASSES):
        moves = 0
        for p in names:
            cp, ip = where[p]
            xy = where_xy[p]
            saved = cost(at(cp, ip - 1), xy) + cost(xy, at(cp, ip + 1)) - cost(at(cp, ip - 1), at(cp, ip + 1))
            best = None
            for q in nearest[p]:
                if isinstance(q, tuple):
                    cq = q[1]
                    places = (0,) if q[0] == "in" else (len(chains[cq]),)
                else:
                    cq, iq = where[q]
                    places = (iq, iq + 1)
                if cq != cp and (len(chains[cq]) >= high or len(chains[cp]) <= low):
                    continue
                for j in places:
                    if cq == cp and j in (ip, ip + 1):
                        continue
                    delta = cost(at(cq, j - 1), xy) + cost(xy, at(cq, j)) - cost(at(cq, j - 1), at(cq, j)) - saved
                    if delta < -1e-9 and (best is None or delta < best[0]):
                        best = (delta, cq, j)
            if best is not None:
                _, cq, j = best
                chains[cp].pop(ip)
                if cq == cp and j > ip:
                    j -= 1
                chains[cq].insert(j, p)
                index(cp)
                if cq != cp:
                    index(cq)
                moves += 1
                continue
            swapped = False
            for q in nearest[p]:
                if isinstance(q, tuple):
                    continue
                cq, iq = where[q]
                if cq == cp and abs(iq - ip) < 2:
                    continue
                # p and q trade places.
                qxy = where_xy[q]
                a, b, c, d = at(cp, ip - 1), at(cp, ip + 1), at(cq, iq - 1), at(cq, iq + 1)
                delta = (cost(a, qxy) + cost(qxy, b) + cost(c, xy) + cost(xy, d)
                         - cost(a, xy) - cost(xy, b) - cost(c, qxy) - cost(qxy, d))
                if delta < -1e-9:
                    chains[cp][ip], chains[cq][iq] = q, p
                    where[p], where[q] = (cq, iq), (cp, ip)
                    moves += 1
                    swapped = True
                    break
            if swapped:
                continue
            for q in nearest[p]:
                if isinstance(q, tuple):
                    continue
                cq, iq = where[q]
                if cq != cp:
                    continue
                i, j = min(ip, iq), max(ip, iq)
                if j - i < 2:
                    continue
                delta = (cost(at(cp, i), at(cp, j)) + cost(at(cp, i + 1), at(cp, j + 1))
                         - cost(at(cp, i), at(cp, i + 1)) - cost(at(cp, j), at(cp, j + 1)))
                if delta < -1e-9:
                    chains[cp][i + 1:j + 1] = chains[cp][i + 1:j + 1][::-1]
                    index(cp)
                    moves += 1
                    break
                delta = (cost(at(cp, i - 1), at(cp, j - 1)) + cost(at(cp, i), at(cp, j))
                         - cost(at(cp, i - 1), at(cp, i)) - cost(at(cp, j - 1), at(cp, j)))
                if delta < -1e-9:
                    chains[cp][i:j] = chains[cp][i:j][::-1]
                    index(cp)
                    moves += 1
                    break
        # Each port's nearest flops onto its chain's end: moved there, or traded with the flop
        # that is there.
        for k in range(CHAINS):
            for end in ("in", "out"):
                for p in port_nearest[(end, k)]:
                    cp, ip = where[p]
                    j = 0 if end == "in" else len(chains[k]) - 1
                    if cp == k and ip == j:
                        continue
                    xy = where_xy[p]
                    best = None
                    if cp != k and len(chains[k]) < high and len(chains[cp]) > low:
                        saved = (cost(at(cp, ip - 1), xy) + cost(xy, at(cp, ip + 1))
                                 - cost(at(cp, ip - 1), at(cp, ip + 1)))
                        place = 0 if end == "in" else len(chains[k])
                        delta = cost(at(k, place - 1), xy) + cost(xy, at(k, place)) - cost(at(k, place - 1), at(k, place)) - saved
                        if delta < -1e-9:
                            best = (delta, "move", place)
                    q = chains[k][j]
                    if not (cp == k and abs(ip - j) < 2):
                        qxy = where_xy[q]
                        a, b, c, d = at(cp, ip - 1), at(cp, ip + 1), at(k, j - 1), at(k, j + 1)
                        delta = (cost(a, qxy) + cost(qxy, b) + cost(c, xy) + cost(xy, d)
                                 - cost(a, xy) - cost(xy, b) - cost(c, qxy) - cost(qxy, d))
                        if delta < -1e-9 and (best is None or delta < best[0]):
                            best = (delta, "trade", j)
                    if best is None:
                        continue
                    if best[1] == "move":
                        chains[cp].pop(ip)
                        chains[k].insert(best[2], p)
                        index(cp)
                        index(k)
                    else:
                        chains[cp][ip], chains[k][j] = q, p
                        where[p], where[q] = (k, j), (cp, ip)
                    moves += 1
        if moves == 0:
            break
    return chains


def shorten_long(chains, where_xy, ports_in, ports_out, first):
    """Stitches still over LONG after the local search: a flop at either end of the longest moves
    to the place, on any chain, where it adds least, or a flop of another chain moves into the
    longest, whichever leaves the longest of the stitches that the move makes or leaves shortest,
    if that is shorter than the longest; chain lengths stay within LONG_SLACK of the mean, and a reset
    synchroniser's first stage never goes to a chain's end. Repeats until no stitch is over LONG or
    no move shortens the longest."""
    mean = sum(len(c) for c in chains) / CHAINS
    low, high = math.floor(mean * (1 - LONG_SLACK)), math.ceil(mean * (1 + LONG_SLACK))

    def span(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def point(k, i):
        if i < 0:
            return ports_in[k]
        if i >= len(chains[k]):
            return ports_out[k]
        return where_xy[chains[k][i]]

    moves = 0
    for _ in range(200):
        longest = None
        for k in range(CHAINS):
            for i in range(-1, len(chains[k])):
                length = span(point(k, i), point(k, i + 1))
                if longest is None or length > longest[0]:
                    longest = (length, k, i)
        if longest[0] <= LONG:
            break
        length, k, i = longest
        best = None
        for j in (i, i + 1):
            if j < 0 or j >= len(chains[k]) or len(chains[k]) <= low:
                continue
            name = chains[k][j]
            xy = where_xy[name]
            gap = span(point(k, j - 1), point(k, j + 1))
            if gap >= length:
                continue
            chains[k].pop(j)
            for c in range(CHAINS):
                if c != k and len(chains[c]) >= high:
                    continue
                last = len(chains[c]) - (1 if name in first else 0)
                for place in range(0, last + 1):
                    a = point(c, place - 1)
                    b = point(c, place)
                    worst = max(gap, span(a, xy), span(xy, b))
                    added = span(a, xy) + span(xy, b) - span(a, b)
                    if worst < length and (best is None or (worst, added) < (best[0], best[1])):
                        best = (worst, added, k, j, c, place, name)
            chains[k].insert(j, name)
        # Or a flop of another chain moves into the long stitch.
        if len(chains[k]) < high:
            a, b = point(k, i), point(k, i + 1)
            for c in range(CHAINS):
                if c == k or len(chains[c]) <= low:
                    continue
                for j, name in enumerate(chains[c]):
                    xy = where_xy[name]
                    if max(span(a, xy), span(xy, b)) >= length:
                        continue
                    if name in first and i + 1 == len(chains[k]):
                        continue
                    gap = span(point(c, j - 1), point(c, j + 1))
                    worst = max(gap, span(a, xy), span(xy, b))
                    added = span(a, xy) + span(xy, b) - span(a, b) + gap - span(point(c, j - 1), xy) - span(xy, point(c, j + 1))
                    if worst < length and (best is None or (worst, added) < (best[0], best[1])):
                        best = (worst, added, c, j, k, i + 1, name)
        if best is None:
            break
        _, _, k, j, c, place, name = best
        chains[k].pop(j)
        chains[c].insert(place, name)
        moves += 1
    return moves


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_order.py INPUT OUTPUT")
    core, obstacles, ports_in, ports_out, flops = read_input(sys.argv[1])
    chains = ring_order(core, obstacles, ports_in, ports_out, flops)
    where_xy = {name: (x, y) for name, x, y, _ in flops}
    chains = improve(chains, where_xy, ports_in, ports_out)
    first = {name for name, _, _, is_first in flops if is_first}
    shortened = shorten_long(chains, where_xy, ports_in, ports_out, first)
    # No chain ends on a reset synchroniser's first stage: the last flop that is not one
    # moves to the end.
    first = {name for name, _, _, is_first in flops if is_first}
    for k, chain in enumerate(chains):
        for i in range(len(chain) - 1, -1, -1):
            if chain[i] not in first:
                chain.append(chain.pop(i))
                break
        else:
            fail(f"chain {k} holds only first stages of reset synchronisers")
    with open(sys.argv[2], "w") as handle:
        for k, chain in enumerate(chains):
            for name in chain:
                handle.write(f"{k} {name}\n")
    spans = []
    for k, chain in enumerate(chains):
        points = [ports_in[k]] + [where_xy[n] for n in chain] + [ports_out[k]]
        spans += [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
    print(f"scan_order: {len(flops)} flops on {CHAINS} chains of "
          f"{' '.join(str(len(c)) for c in chains)}; centre-to-centre spans total {sum(spans):.0f} um, "
          f"longest {max(spans):.0f} um, over 200 um {sum(s > 200 for s in spans)}; "
          f"{shortened} flops moved off stitches over {LONG:.0f} um")


if __name__ == "__main__":
    main()
