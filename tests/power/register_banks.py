"""Register banks of the RTL and how often each loads, over the workload run and its window.

A bank is the set of flip-flops that share a clock and a load enable ($_DFFE_*, or $_SDFFCE_*
whose reset also waits for the enable) in a generic Yosys synthesis of the RTL (read_slang with the
hierarchy kept, synth, then flatten, before any mapping to the kit's cells; a flip-flop's unit is
the instance that its cell comes from). The synthesis is simulated in the bench: the enables and
clocks of all banks are brought out as extra ports of the netlist (power_bank_en, power_bank_clk),
a generated probe module bound into the bench counts, at each rising edge of a bank's clock, whether
its enable is active, over the whole run and over the window given (an edge at time t counts when
from_ns < t <= to_ns, as sign-off's power run counts toggles). A bank's load fraction is its loads
over the rising edges of its root clock (clk_core, clk_cfg or clk_smp, the outputs of the dividing
gates in u_clocks), so a unit clock gate that stops the bank's clock lowers it as well.

Prints the flip-flops per unit (all, with an enable) and one line per bank; --table writes the
banks as a tab-separated file. Fails (BANKS FAIL, exit 1) when a tool fails, the bench does not
pass on the synthesis, a count is missing, or a bank's clock does not lead to a root clock."""
import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import (Check, bench_files, bench_folder, design, design_option, kit, liberty, rtl_files,  # noqa: E402
                    use_design)

SECONDS = 900
PERIOD_NS = 5
CHECK = Check("BANKS", SECONDS)
fail = CHECK.fail
ROOTS = {"u_clocks.u_gate_core.u_cell": "clk_core", "u_clocks.u_gate_cfg.u_cell": "clk_cfg",
         "u_clocks.u_gate_smp.u_cell": "clk_smp"}
GATE_CELL = "sg13g2_slgcp_1"
# Flip-flops without an enable ($_DFF_*, $_SDFF_*: they load at every edge of their clock) and with one
# ($_DFFE_*, and $_SDFFCE_* whose reset also waits for the enable). Any other register cell fails.
FLOP = re.compile(r"^\$_(DFF|SDFF|DFFE|SDFFCE)_([PN]+[01]?[PN]?)_$")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="build and log folder")
parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"),
                    help="the window's times, as tests/power/window.py prints them")
parser.add_argument("--rtl", help="take the RTL files from this folder (a copy with a fault)")
parser.add_argument("--table", help="write the banks to this tab-separated file")
parser.add_argument("--threads", type=int, default=3)
design_option(parser)
args = parser.parse_args()

started = time.time()
print(f"BANKS design {use_design(CHECK, args.design)}")
from_ns, to_ns = args.window
if not 0 <= from_ns < to_ns:
    fail(f"the window {from_ns} to {to_ns} ns is empty")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
rtl = rtl_files(args.rtl)
macros = [kit() / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design()["macros"]]
CHECK.need(rtl + bench_files() + macros + [liberty("typ_1p20V_25C")])

# SYNTHESIS
synth_json = work / "synth.json"
script = [f"read_liberty -lib {liberty('typ_1p20V_25C')}"] + [f"read_liberty -lib {path}" for path in macros]
script += [f"read_slang {' '.join(str(path) for path in rtl)} --top {design()['top']} --keep-hierarchy",
           f"hierarchy -top {design()['top']}", f"synth -top {design()['top']}", "flatten", "stat",
           f"write_json {synth_json}"]
(work / "synth.ys").write_text("\n".join(script) + "\n")
CHECK.run(["yosys", "-q", "-l", str(work / "synth.log"), str(work / "synth.ys")], work / "synth.out", SECONDS)
netlist = json.loads(synth_json.read_text())
module = netlist["modules"].get(design()["top"])
if module is None:
    fail(f"no module {design()['top']} in {synth_json}")
cells = module["cells"]

# Names of net bits: every public name, and the shortest as the bit's name.
labels = collections.defaultdict(list)
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            labels[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]")
names = {bit: min(found, key=lambda label: (label.count("."), len(label))) for bit, found in labels.items()}
driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output" or (cell["type"] == GATE_CELL and pin == "GCLK") \
                or (cell["type"].startswith("$_") and pin == "Q"):
            for bit in bits:
                driver[bit] = name


def unit_of(cell_name):
    """The top-level instance that a flattened cell comes from ($flatten\\u_regs.... gives u_regs)."""
    match = re.match(r"^\$flatten\\(u_\w+)\.", cell_name)
    return match[1] if match else "top"


def register_of(bit, unit):
    """The bit's name inside its unit when it has one there, else its shortest name."""
    inside = [label for label in labels.get(bit, []) if label.startswith(unit + ".")]
    return min(inside, key=len) if inside else names.get(bit, f"${bit}")


def root_of(bit, seen=()):
    """The root clock (clk_core, clk_cfg, clk_smp) of a clock bit, through the unit clock gates."""
    name = driver.get(bit)
    if name in ROOTS:
        return ROOTS[name]
    if name is None or cells[name]["type"] != GATE_CELL or name in seen:
        fail(f"clock net {names.get(bit, bit)} is driven by {name}, not by a clock gate leading to a root clock")
    return root_of(cells[name]["connections"]["CLK"][0], seen + (name,))


flops = []
for name, cell in cells.items():
    match = FLOP.match(cell["type"])
    if not match:
        if "DFF" in cell["type"] or "DLATCH" in cell["type"] or "$_SR" in cell["type"]:
            fail(f"register cell {name} of type {cell['type']} is not handled")
        continue
    conn = cell["connections"]
    unit = unit_of(name)
    label = register_of(conn["Q"][0], unit)
    kind, letters = match.groups()
    enable = (conn["E"][0], letters[-1] == "P") if kind in ("DFFE", "SDFFCE") else None
    flops.append({"cell": name, "type": cell["type"], "q": label, "unit": unit, "clock": conn["C"][0],
                  "enable": enable})
if not flops:
    fail("the synthesis has no flip-flop")

# UNITS
units = collections.defaultdict(lambda: [0, 0])
for flop in flops:
    units[flop["unit"]][0] += 1
    units[flop["unit"]][1] += flop["enable"] is not None
print(f"BANKS flip-flops {len(flops)}, with an enable {sum(count[1] for count in units.values())}")
for unit, (count, enabled) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"BANKS unit {unit:16s} {count:5d} flip-flops, {enabled:5d} with an enable")

# BANKS
groups = collections.defaultdict(list)
for flop in flops:
    if flop["enable"] is not None:
        groups[(flop["clock"], flop["enable"])].append(flop)
banks = []
for (clock, (enable, active_high)), members in groups.items():
    registers = sorted({re.sub(r"\[\d+\]$", "", flop["q"]) for flop in members})
    banks.append({"clock": clock, "root": root_of(clock), "enable": enable, "high": active_high,
                  "flops": len(members), "unit": collections.Counter(f["unit"] for f in members).most_common(1)[0][0],
                  "registers": registers, "types": sorted({f["type"] for f in members})})
banks.sort(key=lambda bank: (bank["unit"], bank["registers"][0]))
clock_bits = sorted({bank["clock"] for bank in banks})
root_bits = {}
for name, root in ROOTS.items():
    if name not in cells:
        fail(f"no root clock gate {name} in the synthesis")
    root_bits[root] = cells[name]["connections"]["GCLK"][0]
probe_clocks = sorted(set(clock_bits) | set(root_bits.values()))

# The netlist with the banks' enables and all clocks brought out as ports.
top = module
next_bit = max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
top["ports"]["power_bank_en"] = {"direction": "output", "bits": [bank["enable"] for bank in banks]}
top["ports"]["power_bank_clk"] = {"direction": "output", "bits": probe_clocks}
top["netnames"]["power_bank_en"] = {"hide_name": 0, "bits": [bank["enable"] for bank in banks], "attributes": {}}
top["netnames"]["power_bank_clk"] = {"hide_name": 0, "bits": probe_clocks, "attributes": {}}
probed_json = work / "probed.json"
probed_json.write_text(json.dumps(netlist))
probed_v = work / "synth_probed.v"
CHECK.run(["yosys", "-q", "-p", f"read_json {probed_json}; write_verilog -noattr {probed_v}"], work / "write.log",
          SECONDS)

# PROBES
lines = ["// Generated by tests/power/register_banks.py; do not edit.",
         "module hinterland_lwr_bank_probes;",
         f"  localparam int BANKS = {len(banks)};", f"  localparam int CLOCKS = {len(probe_clocks)};",
         "  real from_ns = -1.0;", "  real to_ns = -1.0;",
         "  longint loads_all [BANKS];", "  longint loads_in [BANKS];",
         "  longint edges_all [CLOCKS];", "  longint edges_in [CLOCKS];",
         "  initial begin",
         "    void'($value$plusargs(\"window_from_ns=%f\", from_ns));",
         "    void'($value$plusargs(\"window_to_ns=%f\", to_ns));",
         "    for (int i = 0; i < BANKS; i++) begin loads_all[i] = 0; loads_in[i] = 0; end",
         "    for (int i = 0; i < CLOCKS; i++) begin edges_all[i] = 0; edges_in[i] = 0; end",
         "  end",
         "  function automatic bit inside_window();",
         "    return from_ns >= 0.0 && $realtime > from_ns && $realtime <= to_ns;",
         "  endfunction"]
for index, bit in enumerate(probe_clocks):
    lines.append(f"  always @(posedge hinterland_lwr_tb.dut.power_bank_clk[{index}]) begin")
    lines.append(f"    edges_all[{index}]++;")
    lines.append(f"    if (inside_window()) edges_in[{index}]++;")
    for number, bank in enumerate(banks):
        if bank["clock"] == bit:
            level = "1'b1" if bank["high"] else "1'b0"
            lines.append(f"    if (hinterland_lwr_tb.dut.power_bank_en[{number}] === {level}) begin "
                         f"loads_all[{number}]++; if (inside_window()) loads_in[{number}]++; end")
    lines.append("  end")
lines += ["  final begin",
          "    for (int i = 0; i < CLOCKS; i++) $display(\"BANKS clock %0d %0d %0d\", i, edges_all[i], edges_in[i]);",
          "    for (int i = 0; i < BANKS; i++) $display(\"BANKS bank %0d %0d %0d\", i, loads_all[i], loads_in[i]);",
          "  end", "endmodule", "", "bind hinterland_lwr_tb hinterland_lwr_bank_probes u_bank_probes ();", ""]
probes = work / "hinterland_lwr_bank_probes.sv"
probes.write_text("\n".join(lines))

# SIMULATION
# The bench imports the RTL's package, the first file of the design.
binary = CHECK.build_bench(work, args.threads, [rtl[0], probed_v] + bench_files() + [probes])
log = work / "workload.log"
command = [str(binary), "+test=workload", f"+window_from_ns={from_ns}", f"+window_to_ns={to_ns}",
           f"+period_ns={PERIOD_NS}"]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, cwd=bench_folder(CHECK))
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"the bench did not finish: {error}")
log.write_text(result.stdout + result.stderr)
out = result.stdout.splitlines()
verdicts = [line for line in out if line.startswith("BENCH ")]
if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
    fail(f"the bench did not pass on the synthesis ({verdicts[-1] if verdicts else 'no verdict'}), see {log}")
edges = {int(m[1]): (int(m[2]), int(m[3])) for m in (re.match(r"^BANKS clock (\d+) (\d+) (\d+)$", l) for l in out) if m}
loads = {int(m[1]): (int(m[2]), int(m[3])) for m in (re.match(r"^BANKS bank (\d+) (\d+) (\d+)$", l) for l in out) if m}
if sorted(edges) != list(range(len(probe_clocks))) or sorted(loads) != list(range(len(banks))):
    fail(f"{len(edges)} clock counts and {len(loads)} bank counts, expected {len(probe_clocks)} and {len(banks)}")
root_edges = {root: edges[probe_clocks.index(bit)] for root, bit in root_bits.items()}
for root in ("clk_core", "clk_cfg"):
    if not all(root_edges[root]):
        fail(f"no {root} edge counted over the run or the window")

rows = []
for number, bank in enumerate(banks):
    whole, inside = loads[number]
    clock = edges[probe_clocks.index(bank["clock"])]
    base = root_edges[bank["root"]]
    rows.append([bank["unit"], " ".join(bank["registers"]), bank["flops"], bank["root"], names.get(bank["clock"], "?"),
                 ("" if bank["high"] else "!") + names.get(bank["enable"], f"${bank['enable']}"),
                 clock[0] / base[0], clock[1] / base[1], whole / base[0], inside / base[1]])
header = ["unit", "registers", "flops", "root", "clock", "enable", "clock_whole", "clock_window", "load_whole",
          "load_window"]
print(f"BANKS root clock edges: " + ", ".join(f"{root} {counts[0]} (window {counts[1]})" for root, counts in root_edges.items()))
print("BANKS " + "\t".join(header))
for row in rows:
    print("BANKS " + "\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row))
if args.table:
    with open(args.table, "w") as table:
        table.write(f"# Generated by tests/power/register_banks.py --window {from_ns} {to_ns} from {design()['top']}'s RTL "
                    f"({len(banks)} banks); do not edit.\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")
summary = collections.defaultdict(lambda: [0, 0.0, 0.0])
for row in rows:
    summary[row[0]][0] += row[2]
    summary[row[0]][1] += row[2] * row[8]
    summary[row[0]][2] += row[2] * row[9]
for unit, (count, whole, inside) in sorted(summary.items()):
    print(f"BANKS unit {unit:16s} {count:5d} enabled flip-flops, mean load fraction {whole / count:.4f} whole run, "
          f"{inside / count:.4f} window")
print(f"BANKS PASS {len(banks)} banks of {sum(b['flops'] for b in banks)} flip-flops ({time.time() - started:.0f} s)")
