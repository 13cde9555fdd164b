"""The sustained window of the workload run for sign-off's power check, and how often the clock
gates pass an edge, the SRAM ports are enabled and the memory wrappers' output registers load.

Builds the bench (design.json's bench top and files) on the RTL with Verilator, with the probes
tests/power/hinterland_lwr_window_probes.sv bound into it, and runs +test=workload +period_ns=5
twice: the first run finds the times, the second counts edges over the whole run and over the
window. The RTL run is cycle for cycle the netlist's, so the times are those of sign-off's power
run (its activity simulation starts at 0 ns with the same bench and clock).

  from_ns: the clk_core rising edge that puts record 1's first chip (chip 0 of sequence period 17
           after the start) on seq_chip_o. Phase 0 of that chip is taken at the west pins 5 ns later.
  to_ns:   the clk_cfg rising edge that takes the last data beat of record 2 at the report port.

Sign-off counts an edge at time t in the window when from_ns < t <= to_ns, and so do the probes.
Fails (WINDOW FAIL, exit 1) when the bench does not pass, a time or a count is missing, or a
record's first chip is not where the sequence puts it."""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import Check, bench_files, bench_folder, design, design_option, rtl_files, use_design  # noqa: E402

SECONDS = 600
CHIPS = 1023
PERIODS = 16
PERIOD_NS = 5
START_RECORD = 1
END_RECORD = 2

CHECK = Check("WINDOW", SECONDS)
fail = CHECK.fail

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="build and log folder")
parser.add_argument("--rtl", help="take the RTL files from this folder (a copy with a fault)")
parser.add_argument("--probes", default=str(Path(__file__).with_name("hinterland_lwr_window_probes.sv")))
parser.add_argument("--threads", type=int, default=3)
design_option(parser)
args = parser.parse_args()

started = time.time()
print(f"WINDOW design {use_design(CHECK, args.design)}")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
rtl = rtl_files(args.rtl)
probes = Path(args.probes).resolve()
CHECK.need(rtl + bench_files() + [probes])
folder = bench_folder(CHECK)
if "+test=workload" not in design()["bench"]["plusargs"]:
    fail("the design's bench has no run +test=workload")
binary = CHECK.build_bench(work, args.threads, rtl + bench_files() + [probes])


def simulate(name, extra):
    log = work / f"{name}.log"
    command = [str(binary), "+test=workload"] + extra + [f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: the bench did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or \
            any(line.startswith("BENCH FAIL") for line in verdicts):
        fail(f"{name}: the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'}), see {log}")
    if any(line.startswith("WINDOW FAIL") for line in lines):
        fail(f"{name}: {next(line for line in lines if line.startswith('WINDOW FAIL'))}, see {log}")
    return lines


def one(pattern, lines, what):
    found = [match for match in (re.search(pattern, line) for line in lines) if match]
    if len(found) != 1:
        fail(f"{len(found)} lines for {what}, expected 1")
    return found[0]


# FIRST RUN: THE TIMES
lines = simulate("workload_times", [])
starts = {}
for line in lines:
    match = re.match(r"WINDOW record (\d+) first chip: clk_core edge (\d+) at (\S+) ns, (\d+) clk_core cycles after", line)
    if match:
        record, edge, at, after = int(match[1]), int(match[2]), float(match[3]), int(match[4])
        if record in starts:
            fail(f"record {record} starts twice")
        if after != (PERIODS * record + 1) * CHIPS:
            fail(f"record {record} starts {after} clk_core cycles after the first chip, the sequence gives "
                 f"{(PERIODS * record + 1) * CHIPS}")
        starts[record] = (edge, at)
ends = {}
for line in lines:
    match = re.match(r"WINDOW record (\d+) last beat: taken at (\S+) ns, data beat (\d+)", line)
    if match:
        if int(match[3]) != CHIPS:
            fail(f"record {match[1]} ended at data beat {match[3]}, not {CHIPS}")
        ends[int(match[1])] = float(match[2])
if START_RECORD not in starts:
    fail(f"no first chip of record {START_RECORD} found")
if END_RECORD not in ends:
    fail(f"no last beat of record {END_RECORD} found")
from_ns = starts[START_RECORD][1]
to_ns = ends[END_RECORD]
if not from_ns < to_ns:
    fail(f"the window {from_ns} to {to_ns} ns is empty")
total_ns = float(one(r"^WINDOW end (\S+) ns", lines, "the run's end")[1])
for record in sorted(starts):
    print(f"WINDOW record {record} first chip at seq_chip_o: clk_core edge {starts[record][0]}, {starts[record][1]:.3f} ns")
for record in sorted(ends):
    print(f"WINDOW record {record} last beat taken at the report port: {ends[record]:.3f} ns")
print(f"WINDOW run ends at {total_ns:.3f} ns")

# SECOND RUN: COUNTS OVER THE WHOLE RUN AND THE WINDOW
lines = simulate("workload_counts", [f"+window_from_ns={from_ns}", f"+window_to_ns={to_ns}"])
if float(one(r"^WINDOW end (\S+) ns", lines, "the run's end")[1]) != total_ns:
    fail("the second run ends at another time than the first")
edges = {}
for clock in ["clk_core", "clk_cfg"]:
    match = one(rf"^WINDOW edges {clock} (\d+) (\d+)$", lines, f"the {clock} edges")
    edges[clock] = (int(match[1]), int(match[2]))
    if not all(edges[clock]):
        fail(f"no {clock} edge counted")
counted = [re.match(r"^WINDOW (gate|men|rdata) (.+?) (clk_core |clk_cfg )?(\d+) (\d+)$", line) for line in lines]
counted = [match for match in counted if match]
kinds = {kind: [match for match in counted if match[1] == kind] for kind in ["gate", "men", "rdata"]}
for kind, wanted in [("gate", 5), ("men", 10), ("rdata", 8)]:
    if len(kinds[kind]) < wanted:
        fail(f"{len(kinds[kind])} {kind} counts, expected at least {wanted}")

print(f"WINDOW clk_core edges: whole run {edges['clk_core'][0]}, window {edges['clk_core'][1]}")
print(f"WINDOW clk_cfg edges: whole run {edges['clk_cfg'][0]}, window {edges['clk_cfg'][1]}")
print("WINDOW fractions of the clock's rising edges (whole run, window):")
for kind, title in [("gate", "clock gate passes an edge"), ("men", "SRAM port MEN high"),
                    ("rdata", "wrapper output register rdata_o loads (read_q)")]:
    for match in kinds[kind]:
        clock = (match[3] or "clk_core ").strip()
        whole, inside = int(match[4]), int(match[5])
        print(f"WINDOW {title:48s} {match[2]:42s} {whole / edges[clock][0]:7.4f} {inside / edges[clock][1]:7.4f}"
              f"  ({clock})")
print(f"WINDOW [power] from_ns = {from_ns:.3f}")
print(f"WINDOW [power] to_ns = {to_ns:.3f}")
print(f"WINDOW PASS window {from_ns:.3f} to {to_ns:.3f} ns ({(to_ns - from_ns) / (2 * PERIOD_NS):.1f} clk_core cycles), "
      f"run {total_ns:.3f} ns ({time.time() - started:.0f} s)")
