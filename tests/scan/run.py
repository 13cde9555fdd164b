import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import ROOT, Check, liberty  # noqa: E402

BENCH = ROOT / "tests/scan/hinterland_lwr_scan_tb.sv"
SCAN_FLOP = "sg13g2_sdfrbp_1"
CHAINS = 8
MARGIN = 64
SECONDS = 120


CHECK = Check("SCAN", SECONDS)
fail = CHECK.fail
run = CHECK.run


# Seen to fail on scratch copies of the placed netlist: with scan_in[2] and scan_in[5] swapped at
# their input buffers (chain 2 traced from scan_in[5]), with one flop's SCE tied low (chain 7:
# the pattern never comes out whole) and with one flop clocked from the clk_smp port (chain 0:
# the pattern comes out after 421 cycles, not 422).
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()
netlist = Path(args.netlist)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
CHECK.need([netlist])

# NETLIST
# Instances as (cell, name, {pin: net}); an assign joins two names of one net.
text = re.sub(r"//[^\n]*", "", netlist.read_text())
net_name = r"(\\\S+|[^\s(),;]+)"
instances = []
aliases = {}
for statement in text.split(";"):
    statement = statement.strip()
    match = re.match(r"assign\s+" + net_name + r"\s*=\s*" + net_name + r"\s*$", statement)
    if match:
        aliases[match.group(1)] = match.group(2)
        continue
    match = re.match(r"(\w+)\s+" + net_name + r"\s*\((.*)\)$", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    pins = {pin: net for pin, net in re.findall(r"\.(\w+)\(\s*" + net_name + r"\s*\)", match.group(3))}
    instances.append((match.group(1), match.group(2), pins))

drivers = {}
for cell, name, pins in instances:
    for pin in ("X", "Y", "Q", "Q_N"):
        if pin in pins:
            drivers[pins[pin]] = (cell, name, pin, pins)

# CHAINS
# Each chain is traced back from scan_out[k] through buffers and inverters to a scan flop, from
# its SCD to the one before, and so on to a scan_in port. This gives the length and polarity
# that the shift must show.
def trace(net):
    inverted = False
    while True:
        net = aliases.get(net, net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return ("port", int(port.group(1)), inverted)
        if net not in drivers:
            return ("undriven", net, inverted)
        cell, name, pin, pins = drivers[net]
        if cell == SCAN_FLOP:
            return ("flop", name, inverted ^ (pin == "Q_N"))
        if re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", cell):
            net = pins["A"]
        elif re.fullmatch(r"sg13g2_inv_\d+", cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return ("cell", f"{name} ({cell})", inverted)


flops = {name: pins for cell, name, pins in instances if cell == SCAN_FLOP}
plain = [f"{name} ({cell})" for cell, name, _ in instances
         if re.match(r"sg13g2_(s?df|dl[lh])", cell) and cell != SCAN_FLOP]
if plain:
    fail(f"{len(plain)} registers are not scan flops, such as {plain[:3]}")
chains = []
seen = {}
for chain in range(CHAINS):
    members = []
    inverted = False
    kind, where, flip = trace(f"scan_out[{chain}]")
    while kind == "flop":
        inverted ^= flip
        if where in seen:
            fail(f"chain {chain}: {where} is also on chain {seen[where]}")
        seen[where] = chain
        members.append(where)
        kind, where, flip = trace(flops[where]["SCD"])
    inverted ^= flip
    if kind != "port":
        fail(f"chain {chain}: traced from scan_out[{chain}] to {kind} {where}, not to a scan_in port")
    if where != chain:
        fail(f"chain {chain}: scan_out[{chain}] is reached from scan_in[{where}]")
    chains.append((len(members), inverted))
    print(f"SCAN chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(members)} flops"
          + (", inverted" if inverted else ""))
off_chain = sorted(set(flops) - set(seen))
if off_chain:
    fail(f"{len(off_chain)} of {len(flops)} scan flops are on no chain, such as {off_chain[:3]}")
print(f"SCAN netlist {netlist}: {len(flops)} scan flops, all on the {CHAINS} chains")

# PATTERN
# The specification's m-sequence (x^10 + x^7 + 1, from 10'h3FF), a different phase for each
# chain so that crossed chains show, longer than the longest chain by MARGIN.
sequence = []
state = 0x3FF
for _ in range(1023):
    sequence.append(state >> 9)
    state = ((state << 1) & 0x3FF) | ((state >> 9) ^ ((state >> 2) & 1))
longest = max(length for length, _ in chains)
length = longest + MARGIN
cycles = longest + length + 1
patterns = [[sequence[(n + 128 * chain) % 1023] for n in range(length)] for chain in range(CHAINS)]
pattern_file = work / "pattern.hex"
words = []
for n in range(cycles):
    word = 0
    for chain in range(CHAINS):
        if n < length:
            word |= patterns[chain][n] << chain
    words.append(f"{word:02x}")
pattern_file.write_text("\n".join(words) + "\n")

# BUILD
# Cells from the kit's Liberty functions, the clock gate from the project's own model, the SRAMs
# from the kit's functional models.
binary = CHECK.build(work, args.threads, "hinterland_lwr_scan_tb", [BENCH, netlist], liberty("slow_1p08V_125C"))
built = time.time()

# SHIFT
shifted = work / "scan_out.hex"
output = run([str(binary), f"+pattern={pattern_file}", f"+out={shifted}",
              f"+cycles={cycles}"], work / "sim.log")
if "SCAN SHIFTED" not in output:
    fail(f"the shift did not finish, see {work / 'sim.log'}")
observed = [int(word, 16) for word in shifted.read_text().split()]
if len(observed) != cycles:
    fail(f"{len(observed)} scan_out words recorded for {cycles} cycles")

# COMPARE
# Chain k of L flops shows pattern bit n on scan_out[k] before rising edge n + L. A mismatch
# gives the delay, if any, at which the pattern does come out.
def shows(bits, delay, pattern):
    return all(bits[delay + n] == pattern[n] for n in range(len(pattern)))


failures = 0
for chain, (flops_on_chain, inverted) in enumerate(chains):
    bits = [((word >> chain) & 1) ^ inverted for word in observed]
    pattern = patterns[chain]
    if shows(bits, flops_on_chain, pattern):
        print(f"SCAN chain {chain}: pattern of {length} bits out after {flops_on_chain} cycles")
        continue
    failures += 1
    delays = [delay for delay in range(cycles - length + 1) if shows(bits, delay, pattern)]
    found = f"out after {delays[0]} cycles" if delays else "never out whole"
    first = next(n for n in range(length) if bits[flops_on_chain + n] != pattern[n])
    print(f"SCAN FAIL chain {chain}: {flops_on_chain} flops, but the pattern is {found}; "
          f"first wrong bit {first}")
elapsed = time.time() - started
if failures:
    fail(f"{failures} of {CHAINS} chains ({elapsed:.0f} s)")
lengths = " ".join(str(flops_on_chain) for flops_on_chain, _ in chains)
print(f"SCAN PASS {CHAINS} chains of {lengths} flops shift a {length}-bit pattern "
      f"({elapsed:.0f} s, {built - started:.0f} s to build)")
