"""What each candidate change to the clocking and the memory wrappers would save over the workload
window at the typical corner, and what it costs, from sign-off's power run over that window:

  --power   the run's power folder (instances.tsv, clocks.log; the activity is ../activity/activity.tcl)
  --banks   the bank table that tests/power/register_banks.py --table writes for the same window
  --window  the output of tests/power/window.py for the same window (clock-gate and MEN fractions)

Unit energies come from sign-off's own instance power where the run has an instance in the state
needed (an idle flip-flop, a closed clock gate), and from the kit's typical Liberty otherwise; both
are printed. Each figure is printed with its formula. Fails (SAVINGS FAIL, exit 1) when an input is
missing, a line does not parse, or an instance or Liberty value needed is not found."""
import argparse
import collections
import csv
import os
import re
import statistics
import sys
from pathlib import Path

CORE_HZ = 100e6
RATE = {"clk_core": 100e6, "clk_cfg": 50e6, "clk_smp": 200e6}
VDD = 1.2


def fail(reason):
    print(f"SAVINGS FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--banks", required=True)
parser.add_argument("--window", required=True)
args = parser.parse_args()
power = Path(args.power)
paths = {"instances": power / "instances.tsv", "groups": power / "clocks.log",
         "activity": power.parent / "activity" / "activity.tcl", "banks": Path(args.banks), "window": Path(args.window)}
kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
paths["cells"] = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]:
    paths[macro] = kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
for name, path in paths.items():
    if not path.is_file():
        fail(f"missing {name} file {path}")

# INPUTS
rows = list(csv.reader(open(paths["instances"]), delimiter="\t"))
if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{paths['instances']} does not start with sign-off's header")
instances = {}
for row in rows[1:]:
    if len(row) != 6:
        fail(f"{paths['instances']}: {row[:2]} has {len(row)} fields")
    instances[row[0]] = (row[1], *(float(value) for value in row[2:]))
groups = dict(reversed(match.groups()) for match in
              (re.match(r"^GROUP (\w+) (\S+)$", line) for line in paths["groups"].read_text().splitlines()) if match)
activity = {match[1].replace("\\", ""): (float(match[2]), float(match[3])) for match in
            re.finditer(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', paths["activity"].read_text(), re.M)}
if not groups or not activity:
    fail("no GROUP line in clocks.log or no activity in activity.tcl")
window = paths["window"].read_text().splitlines()
fractions = {}
for line in window:
    match = re.match(r"^WINDOW (clock gate passes an edge|SRAM port MEN high|wrapper output register rdata_o loads "
                     r"\(read_q\))\s+(.+?)\s+(\d\.\d+)\s+(\d\.\d+)\s+\((clk_core|clk_cfg)\)$", line)
    if match:
        fractions[(match[1].split()[0], match[2])] = float(match[4])
if not any(line.startswith("WINDOW PASS") for line in window) or len(fractions) < 20:
    fail(f"{paths['window']} is not a passing output of tests/power/window.py")
bank_lines = [line for line in paths["banks"].read_text().splitlines() if not line.startswith("#")]
header = bank_lines[0].split("\t") if bank_lines else []
if header[:2] != ["unit", "registers"] or "load_window" not in header:
    fail(f"{paths['banks']} is not a table of tests/power/register_banks.py")
banks = []
for line in bank_lines[1:]:
    fields = dict(zip(header, line.split("\t")))
    try:
        banks.append({"unit": fields["unit"], "registers": fields["registers"].split(), "flops": int(fields["flops"]),
                      "root": fields["root"], "clock": float(fields["clock_window"]), "load": float(fields["load_window"])})
    except (KeyError, ValueError):
        fail(f"{paths['banks']}: {line[:100]}")


def liberty_energy(path, cell, pin, when=None, related=None, pick=0):
    """(rise, fall) energy in pJ of the internal_power group of a pin (its default one, or the one with
    this when or related pin), at index pick of its table."""
    text = path.read_text()
    start = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not start:
        fail(f"no cell {cell} in {path}")
    end = text.find("\n  cell (", start.end())
    body = text[start.end():end if end > 0 else None]
    pin_at = re.search(rf"\n\s*(?:pin|bus)\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
    if not pin_at:
        fail(f"no pin {pin} of {cell} in {path}")
    after = re.search(r"\n\s*(?:pin|bus)\s*\(", body[pin_at.end():])
    block = body[pin_at.end():pin_at.end() + after.start() if after else None]
    for group in re.finditer(r"internal_power\s*\(\)\s*\{(.*?)fall_power.*?values\s*\(([^;]*)\);", block, re.S):
        head, fall_values = group[1], group[2]
        found_when = re.search(r'when\s*:\s*"([^"]*)"', head)
        found_related = re.search(r'related_pin\s*:\s*"([^"]*)"', head)
        if (found_when[1].replace(" ", "") if found_when else None) != (when.replace(" ", "") if when else None):
            continue
        if related and (not found_related or found_related[1] != related):
            continue
        rise = re.search(r"rise_power[^{]*\{.*?values\s*\(([^;]*)\);", head, re.S)
        numbers = [re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", part) for part in (rise[1] if rise else "", fall_values)]
        if not all(numbers):
            fail(f"{cell} {pin}: no table values")
        return tuple(float(values[min(pick, len(values) - 1)]) for values in numbers)
    fail(f"no internal_power of {cell} {pin} with when {when} related {related} in {path}")


def say(text):
    print(f"SAVINGS {text}")


def flops_of(unit, register):
    """Instances of the flip-flops of a register: UNIT/NAME[i]$_TYPE_ as the flow names them."""
    prefix = register.replace(".", "/", 1)
    pattern = re.compile(rf"^{re.escape(prefix)}(\[\d+\])?\$_\w+_$")
    return [name for name in instances if pattern.match(name)]


# UNIT ENERGIES
# An idle flip-flop: a bank on the free-running clk_core that never loads in the window; its cells
# switch nothing, so their power is the clock pin's internal power and leakage.
idle = []
for bank in banks:
    if bank["root"] == "clk_core" and bank["clock"] > 0.999 and bank["load"] == 0.0 and not bank["unit"].startswith("u_mem"):
        for register in bank["registers"]:
            idle += [instances[name][1] + instances[name][3] for name in flops_of(bank["unit"], register)
                     if instances[name][2] == 0.0]
if len(idle) < 8:
    fail(f"{len(idle)} idle flip-flops on the free-running clk_core found in the instances, need 8")
flop_idle_w = statistics.median(idle)
flop_pj = flop_idle_w / CORE_HZ * 1e12
rise, fall = liberty_energy(paths["cells"], "sg13g2_sdfrbp_1", "CLK", pick=1)
say(f"idle sg13g2_sdfrbp_1 on clk_core: {flop_idle_w * 1e6:.2f} uW in sign-off's instances (median of {len(idle)} "
    f"flip-flops that never load), {flop_pj:.4f} pJ a cycle; the typical Liberty's CLK pin gives {rise:.4f} + {fall:.4f} "
    f"= {rise + fall:.4f} pJ a cycle at 0.097 ns slew, {(rise + fall) * 1e-12 * CORE_HZ * 1e6:.2f} uW at 100 MHz")
# A clock gate: closed, only its CLK pin (the kernel gates, shut over the window, on clk_cfg); open, its
# output side too (the correlator's gate, with its measured open fraction).
closed = [instances[name] for name in instances if re.match(r"^u_regs/g_kernel\[\d+\]\.u_kernel_gate/u_cell$", name)]
if not closed or "u_correlator/u_clk_gate/u_cell" not in instances or ("clock", "u_correlator.u_clk_gate") not in fractions:
    fail("the kernel gates, the correlator's gate or its open fraction are missing")
gate_pj = statistics.median(cell[4] for cell in closed) / RATE["clk_cfg"] * 1e12
open_fraction = fractions[("clock", "u_correlator.u_clk_gate")]
gate_open_pj = (instances["u_correlator/u_clk_gate/u_cell"][4] / CORE_HZ * 1e12 - gate_pj) / open_fraction
rise, fall = liberty_energy(paths["cells"], "sg13g2_slgcp_1", "CLK", pick=1)
say(f"sg13g2_slgcp_1 closed: {gate_pj:.4f} pJ a cycle in sign-off's instances ({gate_pj * 1e-12 * CORE_HZ * 1e6:.2f} uW "
    f"at 100 MHz); Liberty's CLK pin {rise + fall:.4f} pJ. Open, with its output net: {gate_open_pj:.4f} pJ more a "
    f"passed edge (u_correlator's gate, open {open_fraction:.4f} of the window)")


def gate_cost_w(clock, load, root):
    return (gate_pj * clock + gate_open_pj * load) * 1e-12 * RATE[root]


def bank_saving(bank):
    rate = RATE[bank["root"]]
    flops = bank["flops"] * flop_pj * 1e-12 * rate * (bank["clock"] - bank["load"])
    return flops, gate_cost_w(bank["clock"], bank["load"], bank["root"])


results = collections.OrderedDict()

# 1. A CLOCK GATE PER REGISTER BANK, outside the memory wrappers
saved = cost = 0.0
gated = 0
for bank in banks:
    if bank["unit"].startswith("u_mem"):
        continue
    flops, gate = bank_saving(bank)
    if flops - gate > 0:
        saved += flops
        cost += gate
        gated += 1
    say(f"1 bank {bank['unit']} {' '.join(bank['registers'])[:60]}: {bank['flops']} flip-flops on {bank['root']}, "
        f"clock {bank['clock']:.4f}, load {bank['load']:.4f}: saves {flops * 1e3:.4f} mW, gate {gate * 1e3:.4f} mW")
say(f"1 bank gates: {gated} banks with a positive net, flip-flops x {flop_pj:.4f} pJ x root rate x (clock - load "
    f"fraction) = {saved * 1e3:.3f} mW, gates (closed {gate_pj:.4f} pJ x clock + open {gate_open_pj:.4f} pJ x load) "
    f"{cost * 1e3:.3f} mW, net {(saved - cost) * 1e3:.3f} mW")
results["bank clock gates"] = (saved, cost, gated)

# 2. MEMORY WRAPPERS: INPUT REGISTERS LOADED ONLY WITH A REQUEST, OUTPUT REGISTERS GATED
ports = {"u_mem_acc0 A": 10, "u_mem_acc0 B": 42, "u_mem_acc1 A": 10, "u_mem_acc1 B": 42, "u_mem_perm A": 42,
         "u_mem_xfa A": 74, "u_mem_xfb A": 74, "u_mem_corr A": 42, "u_mem_est0 A": 42, "u_mem_est1 A": 42}
saved = cost = 0.0
for port, count in ports.items():
    if ("SRAM", port) not in fractions:
        fail(f"no MEN fraction of {port} in {paths['window']}")
    men = fractions[("SRAM", port)]
    saved += count * flop_pj * 1e-12 * CORE_HZ * (1 - men)
    cost += gate_cost_w(1.0, men, "clk_core")
say(f"2a wrapper input registers (addr_q, wdata_q; {sum(ports.values())} flip-flops) loaded with MEN only: "
    f"flip-flops x {flop_pj:.4f} pJ x 100 MHz x (1 - MEN) = {saved * 1e3:.3f} mW, one gate a port {cost * 1e3:.3f} mW, "
    f"net {(saved - cost) * 1e3:.3f} mW")
results["wrapper input registers"] = (saved, cost, len(ports))
pins = 0.0
energies = {}
for name, (cell, *_) in instances.items():
    if not cell.startswith("RM_"):
        continue
    path = paths[cell]
    for pin, (rate, _duty) in ((key.split(".u_macro.")[1], value) for key, value in activity.items()
                               if key.startswith(name.split("/")[0] + ".u_macro.")):
        base = re.match(r"^([AB])_(ADDR|DIN)\[\d+\]$", pin)
        if not base:
            continue
        key = (cell, base[1], base[2])
        if key not in energies:
            bus = "ADDR[9:0]" if base[2] == "ADDR" else f"DIN[{'63' if '1024x64' in cell else '31'}:0]"
            energies[key] = liberty_energy(path, cell, f"{base[1]}_{bus}", when=f"!{base[1]}_MEN")
        pins += rate * sum(energies[key]) / 2 * 1e-12
say(f"2b SRAM ADDR and DIN pins: all their toggles in the window draw {pins * 1e3:.3f} mW at the macros (toggle rate x "
    f"Liberty's mean of rise and fall energy with MEN low); loading the input registers only with a request removes "
    f"the part of it that falls in cycles without an access, at most this")
results["SRAM ADDR and DIN pin toggles (bound)"] = (pins, 0.0, 0)
saved = cost = 0.0
for bank in banks:
    if bank["unit"].startswith("u_mem"):
        flops, gate = bank_saving(bank)
        saved += flops
        cost += gate
say(f"2c wrapper output registers (rdata_o, loaded on read_q) behind a gate each: {saved * 1e3:.3f} mW, gates "
    f"{cost * 1e3:.3f} mW, net {(saved - cost) * 1e3:.3f} mW")
results["wrapper output registers"] = (saved, cost, 8)

# 3. SRAM CLOCK PINS
for cell in ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]:
    low = liberty_energy(paths[cell], cell, "A_CLK", when="!A_MEN & !A_WEN & !A_REN")
    read = liberty_energy(paths[cell], cell, "A_CLK", when="A_MEN & !A_WEN & A_REN")
    write = liberty_energy(paths[cell], cell, "A_CLK", when="A_MEN & A_WEN & !A_REN")
    say(f"3 {cell} A_CLK: {sum(low):.4f} pJ an edge pair with MEN, WEN and REN low; read {sum(read):.4f}, write "
        f"{sum(write):.4f} pJ")
buffers = sum(value[4] for name, value in instances.items() if name.startswith("sram_clock_buffer"))
say(f"3 a stopped SRAM clock saves nothing inside the macros over MEN low; at most the SRAM clock buffers' "
    f"{buffers * 1e3:.3f} mW (all sram_clock_buffer cells, the pins' and wires' charge included) when every macro is idle")
results["stopped SRAM clocks (bound)"] = (buffers, 0.0, 0)

# 4. SRAM ENABLES
for name, (cell, *_, total) in sorted(instances.items()):
    if cell.startswith("RM_"):
        unit = name.split("/")[0]
        men = sum(value for (kind, port), value in fractions.items() if kind == "SRAM" and port.startswith(unit + " "))
        say(f"4 {unit}: {total * 1e3:.3f} mW, MEN high in {men:.4f} of the clk_core cycles (both ports added), "
            f"{total / (men * CORE_HZ) * 1e12 if men else float('nan'):.2f} pJ an enabled cycle")
results["SRAM enables"] = (0.0, 0.0, 0)

# 5. OPERAND ISOLATION
logic = collections.defaultdict(float)
for name, (cell, _i, _s, _l, total) in instances.items():
    if groups.get(name) not in ("clock", "sequential") and not cell.startswith("RM_"):
        logic[name.split("/")[0] if "/" in name else "top"] += total
say("5 logic by unit in the window (mW): " + ", ".join(f"{unit} {watts * 1e3:.3f}" for unit, watts in
                                                        sorted(logic.items(), key=lambda item: -item[1])[:6]))
bound = logic["u_correlator"] + logic["u_deconvolver"]
say(f"5 operand isolation saves at most the toggles of the correlator's and deconvolver's logic in cycles whose "
    f"results no register takes: bounded by their logic power, {bound * 1e3:.3f} mW")
results["operand isolation (bound)"] = (bound, 0.0, 0)

# 6. CLOCK-TREE LEAF BUFFERS
e16 = liberty_energy(paths["cells"], "sg13g2_buf_16", "X", related="A", pick=0)
e4 = liberty_energy(paths["cells"], "sg13g2_buf_4", "X", related="A", pick=0)
caps = {}
for cell in ["sg13g2_buf_16", "sg13g2_buf_4"]:
    text = paths["cells"].read_text()
    at = text.find(f"cell ({cell})")
    match = re.search(r"pin \(A\)\s*\{[^}]*?\bcapacitance : ([\d.]+);", text[at:at + 20000])
    if at < 0 or not match:
        fail(f"no A capacitance of {cell}")
    caps[cell] = float(match[1])
leaves = [value for name, value in instances.items() if name.startswith("clkbuf_leaf_") and value[0] == "sg13g2_buf_16"]
if not leaves:
    fail("no clkbuf_leaf_ instance of sg13g2_buf_16")
internal = sum(value[1] for value in leaves)
cycles = sum(value[1] / (sum(e16) * 1e-12) for value in leaves)
smaller = internal * (1 - sum(e4) / sum(e16))
# A leaf net's capacitance from its switching power: P = C x VDD^2 x edge pairs a second.
loads = [2 * value[2] / (VDD ** 2 * 2 * value[1] / (sum(e16) * 1e-12)) * 1e15 for value in leaves if value[1] > 0]
say(f"6 leaf nets: {statistics.mean(loads):.1f} fF on average, {max(loads):.1f} fF at most (from each leaf buffer's "
    f"switching power and its edge rate)")
upstream = cycles * (caps["sg13g2_buf_16"] - caps["sg13g2_buf_4"]) * 1e-12 * VDD ** 2
say(f"6 {len(leaves)} leaf sg13g2_buf_16 draw {internal * 1e3:.3f} mW internal; as sg13g2_buf_4 (Liberty "
    f"{sum(e4):.4f} against {sum(e16):.4f} pJ an edge pair at the lightest load): {smaller * 1e3:.3f} mW less, and "
    f"{upstream * 1e3:.3f} mW less on the nets above ({caps['sg13g2_buf_16'] * 1e3:.2f} against "
    f"{caps['sg13g2_buf_4'] * 1e3:.2f} fF input)")
results["leaf clock buffers sg13g2_buf_4"] = (smaller + upstream, 0.0, len(leaves))
say("summary (mW saved, mW cost, net):")
for name, (saved, cost, _count) in results.items():
    say(f"  {name:40s} {saved * 1e3:7.3f} {cost * 1e3:7.3f} {(saved - cost) * 1e3:7.3f}")
say("PASS")
