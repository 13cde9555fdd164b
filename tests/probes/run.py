"""The bench's runs with its internal probes (tb/hinterland_lwr_probes.sv) on the RTL: every
clock gate pulses at every scan_clk rising edge in shift mode; in the workload run every clock
gate below the clock root blocks some edges of its clock input, at least those at which its
enable is low; and each SRAM's enables per pass match the access schedule of the specification,
with no single-port macro seeing REN and WEN together. Sign-off's bench stays at the ports, so
these checks run here, outside sign-off."""
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import (Check, bench_files, bench_folder, design, design_option, probes_file, rtl_files,  # noqa: E402
                    use_design)

SECONDS = 300

CHECK = Check("PROBES", SECONDS)
fail = CHECK.fail

# --design names the design description whose RTL, bench files, bench data (the cases, in the
# folder the bench runs in) and runs are used (default: the repository's design.json). The probes
# are the hinterland_lwr_probes.sv beside the design's bench when there is one (tb/ of a patched
# copy made by flow/eco_source.py, with any bench patch applied), otherwise the repository's
# tb/hinterland_lwr_probes.sv; the check prints which. The probes reach into the bench by name
# (top hinterland_lwr_tb, its instance dut, its signals scan_clk, scan_mode and scan_en), so a
# bench that renames these needs its own probes file beside it.
# --rtl takes the RTL files from another folder, for a copy with a fault.
parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--rtl")
design_option(parser)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--only", nargs="*", help="run names (test=...) to run instead of all")
args = parser.parse_args()

started = time.time()
print(f"PROBES design {use_design(CHECK, args.design)}")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
rtl = rtl_files(args.rtl)
CHECK.need(rtl)
folder = bench_folder(CHECK)
PROBES = probes_file()
print(f"PROBES probes {PROBES}")


# CLOCK GATES IN THE RTL
# Every lwr_clk_gate instance, named by its path below the top; an instance inside a generate
# loop over TAPS once for each kernel tap. The probes must report exactly these.
def expected_gates():
    by_name = {path.name: path for path in rtl}
    package = by_name["lwr_pkg.sv"].read_text()
    taps = re.search(r"KERNEL_TAPS\s*=\s*(\d+)", package)
    if not taps:
        fail("KERNEL_TAPS not found in lwr_pkg.sv")
    taps = int(taps.group(1))
    top = by_name[Path(design()["files"][1]).name].read_text()
    # Every instance of a unit module, a module instantiated more than once (the SRAM wrappers)
    # once for each instance.
    units = re.findall(r"^\s*(lwr_\w+)\s+(u_\w+)\s*\(", top, re.M)
    gates = []
    for module, instance in units:
        text = by_name.get(f"{module}.sv")
        if text is None:
            fail(f"no file for module {module}")
        loop = None
        for line in text.read_text().splitlines():
            found = re.match(r"\s*for \(genvar \w+ = 0; \w+ < (\w+); \w+\+\+\) begin : (\w+)", line)
            if found:
                loop = found.groups()
                continue
            if loop and re.match(r"  end\b", line):
                loop = None
            gate = re.match(r"\s*lwr_clk_gate\s+(u_\w+)\s*\(", line)
            if not gate:
                continue
            if loop is None:
                gates.append(f"{instance}.{gate.group(1)}")
            elif loop[0] == "TAPS" and re.search(r"localparam int TAPS = lwr_pkg::KERNEL_TAPS;", text.read_text()):
                gates += [f"{instance}.{loop[1]}[{t}].{gate.group(1)}" for t in range(taps)]
            else:
                fail(f"{module}: clock gate {gate.group(1)} in a loop over {loop[0]}, which this check cannot count")
    if not gates:
        fail("no lwr_clk_gate instance found in the RTL")
    return sorted(gates)


GATES = expected_gates()

# BUILD
# As make reset-random: the clock mux and buffer from the kit's Liberty functions, the clock gate
# from the scan flush's own model, the SRAMs from the kit's functional models.
binary = CHECK.build_bench(work, args.threads, rtl + bench_files() + [PROBES])
built = time.time()

# RUNS
# Every run of the design description. The shift run must check one window of at least 32
# scan_clk edges; the workload run at least 3 passes of each unit; every run prints both summary
# lines.
RUNS = design()["bench"]["plusargs"]
if args.only:
    RUNS = [plusargs for plusargs in RUNS if plusargs.replace("+", "").replace(" ", ",") in args.only]
    if not RUNS:
        fail(f"no run named {args.only}")
SUMMARY = re.compile(r"PROBE memories: (\d+) accumulated records, (\d+) correlator passes, (\d+) deconvolver "
                     r"passes, (\d+) report passes checked")
SHIFT = re.compile(r"PROBE shift: (\d+) shift windows, (\d+) scan_clk rising edges, (\d+) clock gates each")
GATE = re.compile(r"PROBE gate (\S+): (\d+) pulses at (\d+) scan_clk rising edges")
CLOSING = re.compile(r"PROBE closing (\S+): (\d+) of (\d+) clock input edges blocked, enable low at (\d+), "
                     r"open without a load at (\d+)$")
# The gates whose closing the workload run checks: all but the three of the clock root.
CLOSING_GATES = [gate for gate in GATES if not gate.startswith("u_clocks.")]


def simulate(plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = work / f"{name}.log"
    command = [str(binary)] + plusargs.split() + ["+period_ns=5"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"PROBES FAIL {name}: the bench did not finish: {error}"
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or "%Error" in result.stdout + result.stderr or not verdicts \
            or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        failed = [line for line in verdicts if line.startswith("BENCH FAIL")]
        reason = failed[0] if failed else (verdicts[-1] if verdicts else f"no verdict (exit {result.returncode})")
        return f"PROBES FAIL {name}: {reason}, see {log}"
    summary = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    shift = [SHIFT.search(line) for line in lines if SHIFT.search(line)]
    if len(summary) != 1 or len(shift) != 1:
        return f"PROBES FAIL {name}: no probe summary, see {log}"
    passes = [int(count) for count in summary[0].groups()]
    windows, edges, gates = (int(count) for count in shift[0].groups())
    if gates != len(GATES):
        return f"PROBES FAIL {name}: the probes watch {gates} clock gates, the RTL has {len(GATES)}"
    if windows:
        seen = sorted({match.group(1) for match in (GATE.search(line) for line in lines) if match})
        if seen != GATES:
            return f"PROBES FAIL {name}: the probes reported gates {seen}, the RTL has {GATES}"
    if name == "test=shift" and (windows < 1 or edges < 32):
        return f"PROBES FAIL {name}: {windows} shift windows with {edges} scan_clk edges, expected 32 or more"
    if name == "test=workload" and min(passes) < 3:
        return f"PROBES FAIL {name}: passes checked {passes}, expected 3 or more of each unit"
    closing = {}
    for line in lines:
        if line.startswith("PROBE closing "):
            match = CLOSING.search(line)
            if not match or match.group(1) in closing:
                return f"PROBES FAIL {name}: unparsed or repeated closing line '{line}', see {log}"
            closing[match.group(1)] = [int(count) for count in match.groups()[1:]]
    if sorted(closing) != CLOSING_GATES:
        return f"PROBES FAIL {name}: the probes reported closing of {sorted(closing)}, the RTL has {CLOSING_GATES}"
    note = ""
    if name == "test=workload":
        # Each gate must block edges of its clock in the workload run, and at least the edges at
        # which its enable was low: a gate whose enable stays high, or that passes an edge its
        # enable refused, fails.
        for gate in CLOSING_GATES:
            blocked, edges, low, _ = closing[gate]
            if blocked == 0 or blocked < low or edges == 0:
                return (f"PROBES FAIL {name}: clock gate {gate} blocked {blocked} of {edges} edges of its clock "
                        f"input, its enable was low at {low}; see {log}")
        least = min(CLOSING_GATES, key=lambda gate: closing[gate][0] / closing[gate][1])
        note = (f"; {len(CLOSING_GATES)} gates close, least {least} "
                f"({closing[least][0]} of {closing[least][1]} edges blocked)")
    # In every run, no gate may open while its bank's load condition is false outside reset.
    for gate in CLOSING_GATES:
        if closing[gate][3]:
            return (f"PROBES FAIL {name}: clock gate {gate} was open without a load of its bank at "
                    f"{closing[gate][3]} edges of its clock input; see {log}")
    return f"PROBES PASS {name}: {summary[0].group(0)}; {shift[0].group(0)}{note}"


with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(simulate, RUNS))

for line in results:
    print(line)
failed = [line for line in results if not line.startswith("PROBES PASS")]
elapsed = time.time() - started
if failed:
    fail(f"{len(failed)} of {len(RUNS)} runs ({elapsed:.0f} s)")
print(f"PROBES PASS {len(RUNS)} runs, {len(GATES)} clock gates, 8 SRAMs ({elapsed:.0f} s, {built - started:.0f} s to build)")
