import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import lwr_model as lwr

ROOT = Path(__file__).resolve().parent.parent
PARAM_WORDS = 32
MAX_TARGETS = 4
MAX_TAPS = 7

# APD impulse response, one sample of rise and a tail, in relative units
APD_RESPONSE = [6, 8, 5, 3, 2, 1]


def workload_kernel(taps):
    """Two-sample chip shape convolved with the APD response, scaled to sum 32768."""
    apd = APD_RESPONSE[: taps - 1]
    shape = [0] * taps
    for i, weight in enumerate(apd):
        shape[i] += weight
        shape[i + 1] += weight
    total = sum(shape)
    kernel = [(weight << 15) // total for weight in shape]
    remainders = sorted(range(taps), key=lambda i: (-((shape[i] << 15) % total), i))
    for i in remainders[: (1 << 15) - sum(kernel)]:
        kernel[i] += 1
    return kernel


def params_words(records, scene, shift, kernel):
    if len(scene.targets) > MAX_TARGETS or len(kernel) > MAX_TAPS:
        raise ValueError("too many targets or taps")
    words = [records, scene.background, scene.noise_bits, len(scene.targets)]
    for i in range(MAX_TARGETS):
        delay, amplitude = scene.targets[i] if i < len(scene.targets) else (0, 0)
        words += [delay, amplitude]
    words += [shift, len(kernel)]
    words += kernel + [0] * (MAX_TAPS - len(kernel))
    words += [0] * (PARAM_WORDS - len(words))
    return words


def write_words(path, words):
    for word in words:
        if not 0 <= word <= lwr.MASK32:
            raise ValueError(f"{path.name}: word {word} is not 32-bit unsigned")
    path.write_text("".join(f"{word:08x}\n" for word in words))


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def peak_bin(estimate):
    return max(range(lwr.BINS), key=lambda n: (estimate[n], -n))


SHIFT_SCENE = lwr.Scene(background=200, noise_bits=4, targets=[(700, 300), (1400, 120)])


@dataclass
class Case:
    records: int
    scene: lwr.Scene
    shift: int


def case_plan():
    workload = lwr.Scene(
        background=200, noise_bits=4, targets=[(600, 250), (606, 150), (1893, 80)]
    )
    return {
        "workload": Case(3, workload, 7),
        "single": Case(1, lwr.Scene(background=200, targets=[(1000, 100)]), 5),
        "far": Case(1, lwr.Scene(background=200, noise_bits=4, targets=[(1900, 150)]), 6),
        "saturate": Case(2, lwr.Scene(background=200, noise_bits=4, targets=[(800, 2000)]), 0),
        "quiet": Case(1, lwr.Scene(background=0), 8),
        "drops": Case(6, workload, 7),
        # One scene at the smallest, the largest and the reset value of SHIFT, for the bench's
        # changes of SHIFT between records and its record after a reset of the register side.
        "shift0": Case(1, SHIFT_SCENE, 0),
        "shift31": Case(1, SHIFT_SCENE, lwr.SHIFT_MAX),
        "shift8": Case(1, SHIFT_SCENE, lwr.SHIFT_RESET),
    }


def check_table(table):
    scene = lwr.Scene(background=200, noise_bits=8, targets=[(517, 900), (1951, 300)])
    lwr.check_transform(scene.accumulate(0, lwr.m_sequence()), table)


def check_single(records, scene):
    delay = scene.targets[0][0]
    estimate = records[0].estimate
    peak = peak_bin(estimate)
    require(peak in (delay, delay + 1), f"single peaks at bin {peak}, not {delay} or {delay + 1}")
    require(estimate[peak] > 0, "single peak is not positive")


def check_far(records, case, table, kernel):
    periodic = replace(case.scene, periodic=True)
    expected = lwr.run_scene(periodic, 1, table, case.shift, kernel)[0]
    require(records[0].words == expected.words, "far differs from the periodic result")


def check_headers(plan, results):
    """Every header carries its case's SHIFT in [6:2] and 0 in [7]."""
    for name, case in plan.items():
        for record in results[name]:
            field = (record.words[0] >> 2) & 0x3F
            require(field == case.shift, f"{name} record {record.number}: header bits [7:2] are {field},"
                                         f" the shift is {case.shift}")


def check_shift_cases(results):
    require(results["shift0"][0].corr_flag == 1, "shift0 does not saturate the correlation")
    require(results["shift8"][0].corr_flag == 0, "shift8 saturates the correlation")
    require(any(results["shift8"][0].words[1:]), "shift8 data are all zero")
    require(not any(results["shift31"][0].words[1:]), "shift31 data not zero")


def check_cases(plan, results, table, kernel):
    check_headers(plan, results)
    check_shift_cases(results)
    for record in results["workload"] + results["drops"]:
        require(record.corr_flag == 0 and record.deconv_flag == 0, "workload saturates")
    for mine, other in zip(results["workload"], results["drops"]):
        require(mine.words == other.words, "drops differs from workload")
    check_single(results["single"], plan["single"].scene)
    check_far(results["far"], plan["far"], table, kernel)
    for record in results["saturate"]:
        require(record.corr_flag == 1 and record.deconv_flag == 1, "saturate flags not set")
    quiet = results["quiet"][0]
    require(quiet.words[0] == lwr.header_word(0, plan["quiet"].shift, 0, 0), "quiet header")
    require(not any(quiet.words[1:]), "quiet data not zero")


def generate(out, package):
    taps = lwr.read_kernel_taps(package)
    kernel = workload_kernel(taps)
    table = lwr.perm_table()
    check_table(table)
    plan = case_plan()
    results = {
        name: lwr.run_scene(case.scene, case.records, table, case.shift, kernel)
        for name, case in plan.items()
    }
    check_cases(plan, results, table, kernel)

    out.mkdir(parents=True, exist_ok=True)
    write_words(out / "table.hex", table)
    for name, case in plan.items():
        params = params_words(case.records, case.scene, case.shift, kernel)
        write_words(out / f"{name}.params.hex", params)
        words = [word for record in results[name] for word in record.words]
        write_words(out / f"{name}.expect.hex", words)
    return kernel, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "lwr_pkg.sv")
    args = parser.parse_args()
    kernel, results = generate(args.out, args.package)
    print(f"KERNEL_TAPS {len(kernel)}, kernel {kernel}")
    for name, records in results.items():
        for record in records:
            peak = peak_bin(record.estimate)
            print(
                f"{name} record {record.number}: header {record.words[0]:08x},"
                f" peak bin {peak} = {record.estimate[peak]}"
            )
    return 0


if __name__ == "__main__":
    sys.exit(main())
