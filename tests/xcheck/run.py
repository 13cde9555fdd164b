import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import ROOT, Check, design_option, kit, rtl_files, sram_models, use_design  # noqa: E402

BENCH = ROOT / "tests/xcheck/hinterland_lwr_xcheck_tb.sv"
PHASES = range(4)
SECONDS = 120
CHECK = Check("XCHECK", SECONDS)
fail = CHECK.fail


# SOURCES
# The RTL as the design description lists it, with the kit's models of the clock gate, mux and buffer
# cells and the SRAMs' functional models. --design names the design description that lists the
# RTL and the SRAM macros (default: the repository's design.json; a patched copy's design.json
# for the ECO); this bench is the project's own and always the repository's. --rtl takes the same
# file names from another folder, for a copy with a fault: with the reset of out_last_q removed
# from the report unit, every phase fails at 81 ns with rpt_last_o unknown.
parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--rtl")
design_option(parser)
args = parser.parse_args()

print(f"XCHECK design {use_design(CHECK, args.design)}")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
rtl = rtl_files(args.rtl)
stdcell = kit() / "sg13g2_stdcell/verilog"
models = [stdcell / "sg13g2_stdcell.v", stdcell / "sg13g2_udp.v"] + sram_models()
CHECK.need([BENCH] + rtl + models)

# COMPILE
image = work / "xcheck.vvp"
compile_log = work / "compile.log"
started = time.time()
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "hinterland_lwr_xcheck_tb", "-o", str(image),
           str(BENCH)] + [str(path) for path in rtl + models]
CHECK.run(command, compile_log)


# RUNS
# One run for each start value of the clock phase counter, at most four at a time.
def simulate(phase):
    log = work / f"phase{phase}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+phase={phase}"], capture_output=True,
                                text=True, timeout=SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return phase, f"XCHECK FAIL phase {phase}: vvp did not finish: {error}"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK ")]
    if result.returncode != 0 or not lines or not lines[-1].startswith("XCHECK PASS"):
        reason = lines[-1] if lines else f"XCHECK FAIL phase {phase}: no verdict, see {log}"
        if not reason.startswith("XCHECK FAIL"):
            reason = f"XCHECK FAIL phase {phase}: exit {result.returncode}, see {log}"
        return phase, reason
    return phase, lines[-1]


with ThreadPoolExecutor(max_workers=4) as pool:
    verdicts = list(pool.map(simulate, PHASES))

for phase, line in verdicts:
    print(line)
failed = [phase for phase, line in verdicts if not line.startswith("XCHECK PASS")]
elapsed = time.time() - started
if failed:
    fail(f"in phases {' '.join(str(phase) for phase in failed)} ({elapsed:.1f} s)")
print(f"XCHECK PASS all four phase counter start values ({elapsed:.1f} s)")
