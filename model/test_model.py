import random
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

import gen_cases
import lwr_model as lwr

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = Path(__file__).resolve().parent / "gen_cases.py"
CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def table():
    return lwr.perm_table()


def random_acc(seed, top=16 * lwr.SAMPLE_MAX):
    generator = random.Random(seed)
    return [generator.randint(0, top) for _ in range(lwr.BINS)]


def unit_scene_transform(table, scene):
    acc = scene.accumulate(0, lwr.m_sequence())
    xfa = lwr.transform(acc, table)
    return [[xfa[p][(table[j] >> 16) & 0x3FF] for j in range(lwr.CHIPS)] for p in (0, 1)]


# SEQUENCE
def test_lfsr_period_and_balance():
    states = lwr.lfsr_states()
    assert len(set(states)) == lwr.CHIPS
    assert 0 not in states
    assert lwr.lfsr_next(states[-1]) == lwr.LFSR_START
    sequence = lwr.m_sequence()
    assert sum(sequence) == 512
    assert sequence[0] == 1


def test_lfsr_step_follows_the_taps():
    assert lwr.lfsr_next(0x3FF) == 0x3FE
    assert lwr.lfsr_next(0x200) == 0x001
    assert lwr.lfsr_next(0x004) == 0x009


# PERMUTATION TABLE
def test_table_is_a_permutation(table):
    assert len(table) == lwr.WORDS
    assert all(word & ~0x03FF03FF == 0 for word in table)
    assert sorted(word & 0x3FF for word in table) == list(range(lwr.WORDS))
    assert sorted((word >> 16) & 0x3FF for word in table) == list(range(lwr.WORDS))
    assert table[0] & 0x3FF == lwr.CHIPS
    assert table[lwr.WORDS - 1] >> 16 == 0


# CORRELATOR
def test_hadamard_equals_direct_correlation(table):
    for seed in (1, 2):
        lwr.check_transform(random_acc(seed), table)


def test_full_scale_sum_does_not_overflow(table):
    lwr.check_transform([16 * lwr.SAMPLE_MAX] * lwr.BINS, table)


def test_overflow_is_detected():
    with pytest.raises(OverflowError):
        lwr.hadamard([1 << 22] * lwr.WORDS)


def test_wrong_table_fails_the_correlation_check(table):
    swapped_out = list(table)
    swapped_out[5] = (table[5] & 0x3FF) | (table[6] & 0x03FF0000)
    swapped_out[6] = (table[6] & 0x3FF) | (table[5] & 0x03FF0000)
    with pytest.raises(AssertionError):
        lwr.check_transform(random_acc(3), swapped_out)
    swapped_in = list(table)
    swapped_in[5] = (table[5] & 0x03FF0000) | (table[6] & 0x3FF)
    swapped_in[6] = (table[6] & 0x03FF0000) | (table[5] & 0x3FF)
    with pytest.raises(AssertionError):
        lwr.check_transform(random_acc(3), swapped_in)


def test_r1_sign_before_negation(table):
    delay = 1000
    scene = lwr.Scene(background=200, targets=[(delay, 100)])
    lag = delay // 2
    for values in unit_scene_transform(table, scene):
        assert values[lag] == -822400
        assert all(value == -3200 for j, value in enumerate(values) if j != lag)


def test_r1_correlation_after_negation(table):
    delay = 1000
    scene = lwr.Scene(background=200, targets=[(delay, 100)])
    corr, flag = lwr.correlate(scene.accumulate(0, lwr.m_sequence()), table, 5)
    assert flag == 0
    assert corr[delay] == corr[delay + 1] == 822400 >> 5
    assert all(value == 3200 >> 5 for n, value in enumerate(corr) if n not in (delay, delay + 1))


def test_odd_delay_splits_phases(table):
    delay = 1001
    scene = lwr.Scene(background=200, targets=[(delay, 100)])
    phase0, phase1 = unit_scene_transform(table, scene)
    assert phase0[delay // 2 + 1] == -822400
    assert phase1[delay // 2] == -822400


def test_scale_clamps_and_saturates():
    assert lwr.scale(-5, 0) == (0, 0)
    assert lwr.scale(0, 0) == (0, 0)
    assert lwr.scale(65535, 0) == (65535, 0)
    assert lwr.scale(65536, 0) == (65535, 1)
    assert lwr.scale(65536 * 2 + 1, 1) == (65535, 1)
    assert lwr.scale(131071, 1) == (65535, 0)
    assert lwr.scale(7, 1) == (3, 0)


# DECONVOLVER
def test_unit_kernel_leaves_the_estimate():
    y = random_acc(4, lwr.VALUE_MAX)
    y[10:20] = [0] * 10
    y[30] = lwr.VALUE_MAX
    x, flag = lwr.deconvolve(y, [32768, 0, 0, 0, 0, 0])
    assert x == y
    assert flag == 0


def test_zero_input_stays_zero():
    kernel = gen_cases.workload_kernel(6)
    x, flag = lwr.deconvolve([0] * lwr.BINS, kernel)
    assert x == [0] * lwr.BINS
    assert flag == 0


def test_flat_input_with_unit_gain_kernel():
    kernel = gen_cases.workload_kernel(6)
    assert sum(kernel) == 32768
    x, flag = lwr.deconvolve([1000] * lwr.BINS, kernel)
    assert x == [1000] * lwr.BINS
    assert flag == 0


def test_deconvolver_flag_on_saturation():
    y = [0] * lwr.BINS
    y[100] = lwr.VALUE_MAX
    y[101] = lwr.VALUE_MAX
    x, flag = lwr.deconvolve(y, gen_cases.workload_kernel(6))
    assert flag == 1
    assert max(x) <= lwr.VALUE_MAX


def test_workload_kernel_sums_to_one():
    for taps in (5, 6, 7):
        kernel = gen_cases.workload_kernel(taps)
        assert len(kernel) == taps
        assert sum(kernel) == 32768
        assert max(kernel) == kernel[1]


# REPORT AND SCENE
def test_header_word():
    assert lwr.header_word(0, 0, 0, 0) == 0xA5000000
    assert lwr.header_word(0x1234, 0, 1, 0) == 0xA5123402
    assert lwr.header_word(0x10001, 0, 0, 1) == 0xA5000101
    assert lwr.header_word(0, lwr.SHIFT_RESET, 0, 0) == 0xA5000020
    assert lwr.header_word(0x1234, 31, 1, 1) == 0xA512347F
    assert lwr.header_word(0, 0b10101, 0, 0) == 0xA5000054
    assert lwr.header_word(0, 0b01010, 0, 0) == 0xA5000028


def test_header_shift_range():
    for shift in (-1, 32):
        with pytest.raises(ValueError):
            lwr.header_word(0, shift, 0, 0)


def test_report_header_carries_the_record_shift(table):
    kernel = gen_cases.workload_kernel(6)
    for shift in (0, 8, 31):
        record = lwr.run_scene(gen_cases.SHIFT_SCENE, 1, table, shift, kernel)[0]
        assert (record.words[0] >> 2) & 0x3F == shift
        assert record.words[0] == lwr.header_word(0, shift, record.deconv_flag, record.corr_flag)


def test_header_check_fails_on_a_wrong_shift(table):
    kernel = gen_cases.workload_kernel(6)
    plan = {"shift8": gen_cases.Case(1, gen_cases.SHIFT_SCENE, 8)}
    results = {"shift8": lwr.run_scene(gen_cases.SHIFT_SCENE, 1, table, 8, kernel)}
    gen_cases.check_headers(plan, results)
    wrong = {"shift8": gen_cases.Case(1, gen_cases.SHIFT_SCENE, 7)}
    with pytest.raises(AssertionError):
        gen_cases.check_headers(wrong, results)
    results["shift8"][0].words[0] |= 0x80
    with pytest.raises(AssertionError):
        gen_cases.check_headers(plan, results)


def test_shift_cases_cover_the_field():
    plan = gen_cases.case_plan()
    shifts = {plan[name].shift for name in ("shift0", "shift31", "shift8")}
    assert shifts == {0, lwr.SHIFT_MAX, lwr.SHIFT_RESET}


def test_noise_formula():
    scene = lwr.Scene(background=0, noise_bits=4)
    assert scene.noise(0) == 0
    assert scene.noise(1) == 0x9E3779B1 >> 28
    assert scene.noise(3) == ((3 * 0x9E3779B1) & 0xFFFFFFFF) >> 28
    assert lwr.Scene(background=0).noise(12345) == 0


def test_period_zero_is_not_accumulated():
    scene = lwr.Scene(background=0, targets=[(0, 1)])
    acc = scene.accumulate(0, lwr.m_sequence())
    sequence = lwr.m_sequence()
    assert acc == [16 * sequence[n // 2] for n in range(lwr.BINS)]


def test_far_check_fails_beyond_one_period(table):
    case = gen_cases.Case(1, lwr.Scene(background=200, targets=[(2100, 150)]), 6)
    kernel = gen_cases.workload_kernel(6)
    records = lwr.run_scene(case.scene, 1, table, case.shift, kernel)
    with pytest.raises(AssertionError):
        gen_cases.check_far(records, case, table, kernel)
    near = replace(case, scene=lwr.Scene(background=200, targets=[(2000, 150)]))
    records = lwr.run_scene(near.scene, 1, table, near.shift, kernel)
    gen_cases.check_far(records, near, table, kernel)


def test_single_check_fails_on_a_moved_peak(table):
    kernel = gen_cases.workload_kernel(6)
    scene = lwr.Scene(background=200, targets=[(1000, 100)])
    records = lwr.run_scene(scene, 1, table, 5, kernel)
    gen_cases.check_single(records, scene)
    moved = lwr.Scene(background=200, targets=[(1010, 100)])
    with pytest.raises(AssertionError):
        gen_cases.check_single(records, moved)


def test_kernel_taps_parse(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int KERNEL_TAPS = 7;  // taps\nendpackage\n")
    assert lwr.read_kernel_taps(package) == 7
    package.write_text("package p;\n  localparam int KERNEL_TAPS = 9;\nendpackage\n")
    with pytest.raises(ValueError):
        lwr.read_kernel_taps(package)
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        lwr.read_kernel_taps(package)


# GENERATOR
def run_generator(out):
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(out)], check=True,
                   capture_output=True)
    return {path.name: path.read_bytes() for path in sorted(out.iterdir())}


def test_generator_is_deterministic_and_committed_cases_are_current(tmp_path):
    first = run_generator(tmp_path / "first")
    second = run_generator(tmp_path / "second")
    assert first == second
    records = {name: case.records for name, case in gen_cases.case_plan().items()}
    expected_names = {"table.hex"}
    for name in records:
        expected_names |= {f"{name}.params.hex", f"{name}.expect.hex"}
    assert set(first) == expected_names
    assert first["table.hex"].count(b"\n") == lwr.WORDS
    for name, count in records.items():
        assert first[f"{name}.params.hex"].count(b"\n") == gen_cases.PARAM_WORDS
        assert first[f"{name}.expect.hex"].count(b"\n") == count * lwr.WORDS
    taps = lwr.read_kernel_taps(ROOT / "rtl" / "lwr_pkg.sv")
    params = first["workload.params.hex"].split()
    assert int(params[13], 16) == taps
    for name, data in first.items():
        assert (CASES / name).read_bytes() == data, f"{name} in tests/cases is out of date"
