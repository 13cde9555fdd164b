"""Functional ECO: the changed registers' fan-in cones of a resynthesised netlist, taken into the
routed database. Run by openroad -python with the arguments below."""
import argparse
import os
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed database of the frozen release")
parser.add_argument("--frozen-synth", required=True, help="linked database of the frozen RTL's synthesis")
parser.add_argument("--synth", required=True, help="linked database of the patched RTL's synthesis")
parser.add_argument("--liberty", required=True, help="the kit's cell library, for the cell functions")
parser.add_argument("--module", action="append", required=True, help="instance path of a resynthesised module")
parser.add_argument("--expect", action="append", required=True, help="regular expression of the registers that the plan changes, brackets unescaped")
parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--nets", required=True, help="list of the nets whose pins change")
parser.add_argument("--registers", required=True, help="list of the changed registers")
args = parser.parse_args()
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdfb|dlh|dll|s?lgcp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}

# Cone functions are compared on 256 random patterns of the registers, ports and macro outputs.
WIDTH = 256
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco_cones: {message}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


start_db, block = load(args.start)
frozen_db, frozen = load(args.frozen_synth)
synth_db, synth = load(args.synth)

# CELL FUNCTIONS
functions = {}
text = open(args.liberty).read()
cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
for index, cell in enumerate(cells):
    body = text[cell.end(): cells[index + 1].start() if index + 1 < len(cells) else len(text)]
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    for number, pin in enumerate(pins):
        pin_body = body[pin.end(): pins[number + 1].start() if number + 1 < len(pins) else len(body)]
        found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if found:
            expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = {"0": "0", "1": "MASK"}.get(expression.strip(), expression)
            functions[(cell.group(1), pin.group(1))] = compile(expression, cell.group(1), "eval")
if not functions:
    fail(f"no cell functions in {args.liberty}")


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or SEQUENTIAL.match(name):
        return "register"
    if name in TIE:
        return "tie"
    if BUFFER.match(name):
        return "buffer"
    return "gate"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def output(inst):
    outs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outs) != 1:
        fail(f"{inst.getName()} has {len(outs)} outputs")
    return outs[0]


# RANDOM SIMULATION
# Registers, ports and macro outputs are the sources, with the same names in all three designs.
# A flop's Q_N is the complement of its Q.
rng = random.Random(1)
sources = {}


def source_value(key):
    if key not in sources:
        sources[key] = rng.getrandbits(WIDTH)
    return sources[key]


def evaluate(net, memo):
    if net is None:
        fail("a cone reads an unconnected pin")
    key = net.getName()
    if key in memo:
        return memo[key]
    source = driver(net)
    if source is None:
        bterms = net.getBTerms()
        if not bterms:
            fail(f"net {key} has no driver")
        value = source_value(("port", bterms[0].getName()))
    else:
        inst = source.getInst()
        pin = source.getMTerm().getName()
        category = kind(inst)
        if category == "register":
            if pin == "Q_N":
                value = ~source_value((inst.getName(), "Q")) & MASK
            else:
                value = source_value((inst.getName(), pin))
        elif category == "tie":
            value = MASK if TIE[inst.getMaster().getName()] else 0
        else:
            function = functions.get((inst.getMaster().getName(), pin))
            if function is None:
                fail(f"no function for {inst.getMaster().getName()} pin {pin}")
            names = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), memo) for iterm in inputs(inst)}
            names["MASK"] = MASK
            value = eval(function, {}, names) & MASK
    memo[key] = value
    return value


# CHANGED REGISTERS
# A register of a resynthesised module has changed where an input other than its clock computes
# another function of the sources in the patched synthesis than in the frozen one.
def in_modules(name):
    return any(name.startswith(module + "/") for module in args.module)


frozen_values = {}
synth_values = {}
changed_pins = []
for inst in sorted(synth.getInsts(), key=lambda inst: inst.getName()):
    if kind(inst) != "register" or not in_modules(inst.getName()) or inst.getMaster().isBlock():
        continue
    before = frozen.findInst(inst.getName())
    if before is None or block.findInst(inst.getName()) is None:
        fail(f"register {inst.getName()} is not in the frozen design")
    for iterm in inputs(inst):
        pin = iterm.getMTerm().getName()
        if pin in ("CLK", "GATE"):
            continue
        if evaluate(iterm.getNet(), synth_values) != evaluate(before.findITerm(pin).getNet(), frozen_values):
            changed_pins.append((inst, pin))

names = sorted({inst.getName() for inst, pin in changed_pins})
unplanned = [name for name in names if not any(re.fullmatch(pattern, name.replace("\\", "")) for pattern in args.expect)]
if unplanned:
    fail(f"{len(unplanned)} registers change that the plan does not name, first {unplanned[:5]}")
if not names:
    fail("no register changes")

# START NETS BY FUNCTION
# Every net driven by a gate, register or port of the start design, by its function. A gate of a
# new cone whose function a start net already computes is not made again.
start_values = {}
by_value = {}
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() != "SIGNAL" or net.isSpecial():
        continue
    source = driver(net)
    if source is not None and kind(source.getInst()) == "buffer":
        continue
    if source is None and not net.getBTerms():
        continue
    if source is not None and source.getMTerm().getName() in ("GCLK",):
        continue
    by_value.setdefault(evaluate(net, start_values), net)

# NEW CONES
created = []
new_nets = []
touched = set()


def new_net(path):
    net = odb.dbNet_create(block, f"{path}{args.prefix}n{len(new_nets) + 1}")
    new_nets.append(net)
    return net


# FANOUT
# A start net that the release's repair split into a buffer tree keeps its fanout limit: a new
# gate's input joins the net of that tree nearest to the changed registers that has room. Where
# no net of the tree has room, the gate that drives it is made again for the new cone.
FANOUT = 8


def tree_nets(net, found):
    found.append(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
            tree_nets(output(inst).getNet(), found)
    return found


def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())


def distance(net):
    source = driver(net)
    if source is None or not source.getInst().isPlaced():
        return 0
    x, y = source.getInst().getLocation()
    return abs(x - centre[0]) + abs(y - centre[1])


def has_room(net):
    return any(loads(candidate) < FANOUT for candidate in tree_nets(net, []))


def tree_net(net):
    candidates = tree_nets(net, [])
    roomy = [candidate for candidate in candidates if loads(candidate) < FANOUT]
    if roomy:
        return min(roomy, key=lambda candidate: (distance(candidate), candidate.getName()))
    return min(candidates, key=lambda candidate: (loads(candidate), candidate.getName()))


def take(net):
    """The start net that carries the patched net's function, with new cells where none does."""
    value = evaluate(net, synth_values)
    source = driver(net)
    anchor = source is None or kind(source.getInst()) not in ("gate", "buffer")
    if value in by_value and (anchor or has_room(by_value[value])):
        return by_value[value]
    if anchor:
        fail(f"{net.getName()} has no counterpart in the start design")
    gate = source.getInst()
    if kind(gate) == "buffer":
        return take(inputs(gate)[0].getNet())
    pins = {iterm.getMTerm().getName(): take(iterm.getNet()) for iterm in inputs(gate)}
    name = gate.getName()
    path = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
    inst = odb.dbInst_create(block, start_db.findMaster(gate.getMaster().getName()),
                             f"{path}{args.prefix}{name.rsplit('/', 1)[-1].strip('_')}")
    if inst is None:
        fail(f"{gate.getName()} would be made twice")
    for pin, start in pins.items():
        branch = tree_net(start)
        inst.findITerm(pin).connect(branch)
        touched.add(branch.getName())
    out = new_net(path)
    output(inst).connect(out)
    created.append(inst)
    by_value[value] = out
    start_values[out.getName()] = value
    return out


xs = sorted(block.findInst(inst.getName()).getLocation()[0] for inst, pin in changed_pins)
ys = sorted(block.findInst(inst.getName()).getLocation()[1] for inst, pin in changed_pins)
centre = (xs[len(xs) // 2], ys[len(ys) // 2])

changed = []
for inst, pin in changed_pins:
    start_iterm = block.findInst(inst.getName()).findITerm(pin)
    changed.append((start_iterm, take(inst.findITerm(pin).getNet())))

# RECONNECTION AND SWEEP
# Each changed input takes the new cone; the old cone's cells that then drive nothing are removed,
# back to registers, ports and cells that still have loads.
lines = []
old_nets = []
for iterm, value in changed:
    old_nets.append(iterm.getNet())
    touched.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(value)
    touched.add(value.getName())
    lines.append(f"  {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

removed = []
pending = [net.getName() for net in old_nets if net is not None]
while pending:
    net = block.findNet(pending.pop())
    if net is None or any(not iterm.isOutputSignal() for iterm in net.getITerms()) or len(net.getBTerms()) > 0:
        continue
    source = driver(net)
    if source is not None and kind(source.getInst()) == "register":
        continue
    if source is not None:
        inst = source.getInst()
        feeding = [iterm.getNet().getName() for iterm in inputs(inst) if iterm.getNet() is not None]
        touched.update(feeding)
        pending.extend(feeding)
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)

# PLACEMENT
# A new cell starts at the median of the cells that it connects; the legaliser moves it to a site.
for inst in created:
    xs = []
    ys = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            if other.getInst().getName() != inst.getName() and other.getInst().isPlaced():
                x, y = other.getInst().getLocation()
                xs.append(x)
                ys.append(y)
    xs.sort()
    ys.sort()
    inst.setLocation(xs[len(xs) // 2], ys[len(ys) // 2])
    inst.setPlacementStatus("PLACED")

with open(args.report, "w") as report:
    report.write(f"changed registers {len(names)}\n")
    for name in names:
        report.write(f"  {name}\n")
    report.write(f"reconnected pins {len(lines)}\n")
    report.write("\n".join(lines) + "\n")
    report.write(f"cells added {len(created)}\n")
    for inst in created:
        x, y = inst.getLocation()
        report.write(f"  {inst.getName()} {inst.getMaster().getName()} at {x / 1000:.2f} {y / 1000:.2f}\n")
    report.write(f"cells removed {len(removed)}\n")
    for name, master in sorted(removed):
        report.write(f"  {name} {master}\n")
    report.write(f"nets added {len(new_nets)}\n")
with open(args.registers, "w") as listing:
    listing.write("".join(name + "\n" for name in names))
with open(args.nets, "w") as listing:
    for name in sorted(touched | {net.getName() for net in new_nets}):
        if block.findNet(name) is not None:
            listing.write(name + "\n")
odb.write_db(start_db, args.output)
print(f"eco_cones: {len(names)} registers changed, {len(created)} cells added, {len(removed)} removed")
