import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from checks import Check, bench_files, bench_folder, design_option, rtl_files, use_design  # noqa: E402

SECONDS = 300


CHECK = Check("RESET", SECONDS)
fail = CHECK.fail


# SOURCES
# The bench's run reset_random from random power-up states: Verilator fills every register of
# the block and every bench variable without an initial value from +verilator+seed, and the
# bench fails when its own such variable is 0. --design names the design description whose RTL,
# bench files and bench data (the cases, in the folder the bench runs in) are used (default: the
# repository's design.json). --rtl takes the RTL files from another folder, for a copy with a fault.
parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--rtl")
design_option(parser)
parser.add_argument("--seeds", type=int, default=4)
parser.add_argument("--fill", type=int, default=2)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()
print(f"RESET design {use_design(CHECK, args.design)}")
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
rtl = rtl_files(args.rtl)
folder = bench_folder(CHECK)

# BUILD
# The clock mux and buffer come from the kit's Liberty functions, the clock gate from the scan
# flush's own model.
binary = CHECK.build_bench(work, args.threads, bench_files() + rtl)
built = time.time()


# RUNS
# Each seed twice: the resets fall after 12 clk_smp cycles of the random state, and they are
# held low from time 0 (+power_up=held).
RUNS = [(mode, seed) for mode in ("falling", "held") for seed in range(1, args.seeds + 1)]


def simulate(run_key):
    mode, seed = run_key
    name = f"{mode} seed {seed}"
    log = work / f"{mode}_seed{seed}.log"
    command = [str(binary), f"+verilator+seed+{seed}", f"+verilator+rand+reset+{args.fill}",
               "+test=reset_random", f"+seed={seed}", "+period_ns=5"]
    if mode == "held":
        command.append("+power_up=held")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"RESET FAIL {name}: the bench did not finish: {error}"
    log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    summary = [line for line in result.stdout.splitlines() if line.startswith("random-state resets")]
    if result.returncode != 0 or "%Error" in result.stdout + result.stderr or not verdicts \
            or verdicts[-1] != "BENCH PASS" or not summary:
        reason = verdicts[-1] if verdicts else f"no verdict (exit {result.returncode})"
        return f"RESET FAIL {name}: {reason}, see {log}"
    return f"RESET PASS {name}: {summary[-1]}"


with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(simulate, RUNS))

for line in results:
    print(line)
failed = [line for line in results if not line.startswith("RESET PASS")]
elapsed = time.time() - started
if failed:
    fail(f"{len(failed)} of {len(RUNS)} runs ({elapsed:.0f} s)")
print(f"RESET PASS {len(RUNS)} random power-up states, each followed by 16 resets from random running states "
      f"({elapsed:.0f} s, {built - started:.0f} s to build)")
