import re
from dataclasses import dataclass, field
from pathlib import Path

# GEOMETRY
CHIPS = 1023
BINS = 2 * CHIPS
WORDS = 1024
PERIODS = 16
ITERATIONS = 6
STAGES = 10
LFSR_START = 0x3FF
SAMPLE_MAX = 4095
VALUE_MAX = 65535
RATIO_MAX = (1 << 18) - 1
MARKER = 0xA5
NOISE_MULTIPLIER = 0x9E3779B1
MASK32 = 0xFFFFFFFF


# PACKAGE
def read_kernel_taps(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+KERNEL_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no KERNEL_TAPS in {package_path}")
    taps = int(match.group(1))
    if not 5 <= taps <= 7:
        raise ValueError(f"KERNEL_TAPS {taps} is outside 5 to 7")
    return taps


# SEQUENCE
def lfsr_next(state):
    return ((state << 1) & 0x3FF) | (((state >> 9) ^ (state >> 2)) & 1)


def lfsr_states():
    states = []
    state = LFSR_START
    for _ in range(CHIPS):
        states.append(state)
        state = lfsr_next(state)
    if state != LFSR_START or len(set(states)) != CHIPS:
        raise AssertionError("LFSR period is not 1023")
    return states


def m_sequence():
    sequence = [(state >> 9) & 1 for state in lfsr_states()]
    if sum(sequence) != 512 or sequence[0] != 1:
        raise AssertionError("m-sequence is not balanced or chip 0 is not 1")
    return sequence


# PERMUTATION TABLE
def parity(value):
    return value.bit_count() & 1


def perm_fields():
    states = lfsr_states()
    sequence = m_sequence()
    chip_of_state = {state: chip for chip, state in enumerate(states)}
    perm_in = [chip_of_state.get(k, CHIPS) for k in range(WORDS)]
    # The states include every unit vector, so each mask bit is one sequence value.
    unit_chip = [chip_of_state[1 << bit] for bit in range(10)]
    perm_out = []
    for lag in range(CHIPS):
        mask = 0
        for bit in range(10):
            mask |= sequence[(unit_chip[bit] - lag) % CHIPS] << bit
        perm_out.append(mask)
    perm_out.append(0)
    for lag in range(CHIPS):
        mask = perm_out[lag]
        for chip in range(CHIPS):
            if parity(mask & states[chip]) != sequence[(chip - lag) % CHIPS]:
                raise AssertionError(f"mask of lag {lag} fails at chip {chip}")
    return perm_in, perm_out


def perm_table():
    perm_in, perm_out = perm_fields()
    return [perm_in[k] | (perm_out[k] << 16) for k in range(WORDS)]


# CORRELATOR
def check_int32(values, where):
    for value in values:
        if not -(1 << 31) <= value < (1 << 31):
            raise OverflowError(f"{where}: {value} overflows 32 bits")


def hadamard(values):
    values = list(values)
    for stage in range(STAGES):
        step = 1 << stage
        for i in range(WORDS):
            if i & step:
                continue
            a = values[i]
            b = values[i + step]
            values[i] = a + b
            values[i + step] = a - b
        check_int32(values, f"stage {stage}")
    return values


def transform(acc, table):
    """XFA after the tenth stage, one list of 1024 values per phase."""
    result = []
    for phase in (0, 1):
        gathered = []
        for word in table:
            index = word & 0x3FF
            gathered.append(0 if index == CHIPS else acc[2 * index + phase])
        result.append(hadamard(gathered))
    return result


def scale(value, shift):
    if value <= 0:
        return 0, 0
    shifted = value >> shift
    if shifted > VALUE_MAX:
        return VALUE_MAX, 1
    return shifted, 0


def correlate(acc, table, shift):
    """CORR bins and the correlation flag of one record."""
    xfa = transform(acc, table)
    corr = [0] * BINS
    flag = 0
    for j in range(CHIPS):
        out = (table[j] >> 16) & 0x3FF
        for phase in (0, 1):
            value, saturated = scale(-xfa[phase][out], shift)
            corr[2 * j + phase] = value
            flag |= saturated
    return corr, flag


def direct_correlation(acc):
    """Circular correlation with chip 0 = +1 and chip 1 = -1, per bin of the lag."""
    sequence = m_sequence()
    ones = [chip for chip in range(CHIPS) if sequence[chip]]
    result = [0] * BINS
    for phase in (0, 1):
        column = [acc[2 * chip + phase] for chip in range(CHIPS)]
        total = sum(column)
        for lag in range(CHIPS):
            on_ones = sum(column[(one + lag) % CHIPS] for one in ones)
            result[2 * lag + phase] = total - 2 * on_ones
    return result


def check_transform(acc, table):
    """Raise if the Hadamard route differs from the direct correlation."""
    xfa = transform(acc, table)
    direct = direct_correlation(acc)
    for lag in range(CHIPS):
        out = (table[lag] >> 16) & 0x3FF
        for phase in (0, 1):
            if xfa[phase][out] != direct[2 * lag + phase]:
                raise AssertionError(
                    f"transform {xfa[phase][out]} != direct {direct[2 * lag + phase]}"
                    f" at lag {lag} phase {phase}"
                )


# DECONVOLVER
def deconvolve(y, kernel):
    """Final estimate and deconvolution flag after six Richardson-Lucy iterations."""
    taps = [(t, h) for t, h in enumerate(kernel) if h]
    x = list(y)
    flag = 0
    for _ in range(ITERATIONS):
        ratio = [0] * BINS
        for n in range(BINS):
            forward = sum(h * x[(n - t) % BINS] for t, h in taps) >> 15
            if forward:
                ratio[n] = min((y[n] << 14) // forward, RATIO_MAX)
        estimate = [0] * BINS
        for n in range(BINS):
            backward = sum(h * ratio[(n + t) % BINS] for t, h in taps) >> 15
            value = (x[n] * backward) >> 14
            if value > VALUE_MAX:
                value = VALUE_MAX
                flag = 1
            estimate[n] = value
        x = estimate
    return x, flag


# REPORT
SHIFT_MAX = 31
SHIFT_RESET = 8


def header_word(number, shift, deconv_flag, corr_flag):
    """Header beat: marker in [31:24], record number in [23:8], 0 in [7], SHIFT in [6:2], the
    deconvolution flag in [1] and the correlation flag in [0]."""
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError(f"shift {shift} is outside 0 to {SHIFT_MAX}")
    return (MARKER << 24) | ((number & 0xFFFF) << 8) | (shift << 2) | (deconv_flag << 1) | corr_flag


def report_words(number, shift, estimate, deconv_flag, corr_flag):
    words = [header_word(number, shift, deconv_flag, corr_flag)]
    for j in range(CHIPS):
        words.append(estimate[2 * j] | (estimate[2 * j + 1] << 16))
    return words


# SCENE
@dataclass
class Scene:
    background: int
    noise_bits: int = 0
    targets: list = field(default_factory=list)
    periodic: bool = False

    def noise(self, u):
        if self.noise_bits == 0:
            return 0
        return (((u & MASK32) * NOISE_MULTIPLIER) & MASK32) >> (32 - self.noise_bits)

    def period_samples(self, period, sequence):
        start = BINS * period
        samples = []
        for n in range(BINS):
            u = start + n
            if u < 0:
                samples.append(self.background)
                continue
            value = self.background + self.noise(u)
            for delay, amplitude in self.targets:
                v = u - delay
                if v >= 0 or self.periodic:
                    value += amplitude * sequence[(v // 2) % CHIPS]
            samples.append(min(SAMPLE_MAX, value))
        return samples

    def accumulate(self, record, sequence):
        acc = [0] * BINS
        first = PERIODS * record + 1
        for period in range(first, first + PERIODS):
            for n, sample in enumerate(self.period_samples(period, sequence)):
                acc[n] += sample
        return acc


# RECORD CHAIN
@dataclass
class Record:
    number: int
    acc: list
    corr: list
    estimate: list
    corr_flag: int
    deconv_flag: int
    words: list


def process_record(number, acc, table, shift, kernel):
    corr, corr_flag = correlate(acc, table, shift)
    estimate, deconv_flag = deconvolve(corr, kernel)
    words = report_words(number, shift, estimate, deconv_flag, corr_flag)
    return Record(number, acc, corr, estimate, corr_flag, deconv_flag, words)


def run_scene(scene, records, table, shift, kernel):
    sequence = m_sequence()
    return [
        process_record(r, scene.accumulate(r, sequence), table, shift, kernel)
        for r in range(records)
    ]
