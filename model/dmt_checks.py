import argparse
import math
import time
import traceback

import numpy as np

import dmt_model as model

CHECK_SCALE = 0x1555  # split stage and radix-2 stages 1, 3, 5, 7, 9 and 11 shift
CHECK_WINDOW = 128

# The full-load symbol below leaves the chain near 2,840 rms, 21 dB under full scale, and the
# 13 rounding passes add about 1.3 LSB rms, which gives about 66 dB. A 60 dB floor keeps 6 dB for
# other seeds and fails on any lost bit above the bottom five, a wrong twiddle or a wrong sign.
SQNR_FLOOR_DB = 60.0
TONE_BINS = (1, 2, 1023, 1024, 1025, 2047, 2048, 2049, 3072, 4095)


def _check_table(fault):
    if fault == "twiddle-shift":
        return [model.twiddle_entry(a) for a in range(model.TWIDDLE_ENTRIES)]
    return model.twiddle_table()


# FAULTS
def _wrong_bank_codes():
    model.BANK_CODES = (1, 2, 3) * 4


def _wrong_schedule():
    correct = model.radix2_addresses

    def shifted(stage):
        if stage in (0, 11):
            return correct(stage)
        h = 2048 >> stage
        q = h // 2
        p = q.bit_length()
        cycle = np.arange(1024)
        i1 = (cycle >> p) << (p + 2) | (cycle & ((1 << p) - 1))
        return np.stack([i1, i1 + h, i1 + q, i1 + q + h], axis=1)

    model.radix2_addresses = shifted


def _wrong_termination():
    def termination(state, position):
        s0, s1, s2, s3 = (state >> bit & 1 for bit in range(4))
        if position == 2:
            return s1 ^ s2, s0 ^ s1
        return s2 ^ s3, s2

    model.termination_inputs = termination


def _rectangle_constellation():
    correct = model.constellation

    def rectangle(value, bits):
        if bits < 5 or bits % 2 == 0:
            return correct(value, bits)
        x = 2 * model.signed(sum((value >> i & 1) << (i // 2) for i in range(0, bits, 2)), (bits + 1) // 2) + 1
        y = 2 * model.signed(sum((value >> i & 1) << (i // 2) for i in range(1, bits, 2)), (bits - 1) // 2) + 1
        return x, y

    model.constellation = rectangle


def _wrong_split_corner():
    correct = model.split_stage

    def split(bins, scale_bit, table):
        result, saturated = correct(bins, scale_bit, table)
        result[model.BINS // 2, 1] *= -1
        return result, saturated

    model.split_stage = split


def _late_suffix():
    correct = model.Extension._previous

    def late(self, beta):
        return np.roll(correct(self, beta), 1)

    model.Extension._previous = late


FAULTS = {
    "bank-code": ("bank codes 1, 2, 3 repeating", _wrong_bank_codes),
    "schedule": ("radix-2 zero bits inserted one place too high", _wrong_schedule),
    "twiddle-shift": ("twiddle table holding k = 0 to 1,023", None),
    "split-corner": ("Z[2048] without the conjugate", _wrong_split_corner),
    "overlap": ("previous suffix one sample late", _late_suffix),
    "termination": ("u2 = S2 at pair P - 1", _wrong_termination),
    "cross": ("odd constellations left rectangular", _rectangle_constellation),
    "scale": ("SCALE 0 on the full-load symbol", None),
}


# DR-2 BANKS
def check_banks(fault):
    problems = []
    reads = np.zeros((13, model.BINS), dtype=np.int64)
    writes = np.zeros((13, model.BINS), dtype=np.int64)
    cycles = [0] * 13
    bank = [model.bank_of(address) for address in range(model.BINS)]

    for pass_index, cycle, read_addresses, write_addresses in model.transform_schedule():
        cycles[pass_index] += 1
        for port, addresses in (("A", read_addresses), ("B", write_addresses)):
            banks = [bank[address] for address in addresses]
            if len(set(banks)) != len(banks) and len(problems) < 5:
                problems.append(f"pass {pass_index} cycle {cycle}: port {port} addresses {addresses} "
                                f"in banks {banks}")
        reads[pass_index, list(read_addresses)] += 1
        writes[pass_index, list(write_addresses)] += 1

    expected_cycles = [2048] + [1024] * 12
    if cycles != expected_cycles:
        problems.append(f"cycles per pass {cycles}, expected {expected_cycles}")
    for name, counts in (("read", reads), ("written", writes)):
        for pass_index in range(13):
            wrong = np.flatnonzero(counts[pass_index] != 1)
            if len(wrong):
                problems.append(f"pass {pass_index}: {len(wrong)} addresses not {name} exactly once "
                                f"(first {wrong[0]})")

    # mirrored bins of the split stage
    same = [k for k in range(1, 2048) if bank[k] == bank[model.BINS - k]]
    if same:
        problems.append(f"{len(same)} values of k share a bank with 4096 - k (first k = {same[0]})")

    # one word a bank for every address
    places = {model.bank_word(address) for address in range(model.BINS)}
    if len(places) != model.BINS:
        problems.append(f"bank_word maps 4096 addresses onto {len(places)} places")

    summary = f"{sum(cycles)} cycles over 13 passes, bins k and 4096 - k for k = 1 to 2047"
    return problems, summary


# DR-6 TWIDDLES
def check_twiddles(fault):
    problems = []
    table = _check_table(fault)

    # Nearest-integer rounding is only unambiguous away from ties, so the reference checks that
    # no angle comes within 1e-6 of one.
    closest_tie = 1.0
    for m in range(model.SAMPLES):
        c, s, quadrant = model.twiddle(m, table)
        angle = 2 * math.pi * m / model.SAMPLES
        if m % 2048 == 0:
            expected = (round(32768 * math.cos(angle)), round(32768 * math.sin(angle)), m >> 11)
        else:
            exact = (32767 * math.cos(angle), 32767 * math.sin(angle))
            closest_tie = min(closest_tie, *(abs(abs(value - math.floor(value)) - 0.5) for value in exact))
            expected = (round(exact[0]), round(exact[1]), None)
        if (c, s, quadrant) != expected and len(problems) < 5:
            problems.append(f"angle {m}: generator gives {(c, s, quadrant)}, expected {expected}")
    if closest_tie < 1e-6:
        problems.append(f"an angle lies {closest_tie:.2e} from a rounding tie")

    # one read serves both butterflies of a cycle
    m = np.arange(2048)
    c, s, _ = model.twiddle_arrays(m, table)
    c_turned, s_turned, _ = model.twiddle_arrays(m + 2048, table)
    if np.any(c_turned != -s) or np.any(s_turned != c):
        problems.append("twiddle(m + 2048) is not j twiddle(m)")

    # register words
    for a in range(model.TWIDDLE_ENTRIES):
        word = model.twiddle_word(a)
        if (word >> 16, word & 0xFFFF) != tuple(table[a]):
            problems.append(f"TWIDDLE word {a} is {word:#010x}, table holds {table[a]}")
            break

    # bypass products are exact
    rng = np.random.default_rng(6)
    v_re, v_im = rng.integers(-65536, 65536, (2, 4096))
    for quadrant in range(4):
        exact = (v_re + 1j * v_im) * 1j ** quadrant
        c, s, bypass = model.twiddle_arrays(np.full(4096, quadrant * 2048), table)
        product = model.multiply(v_re, v_im, c, s, bypass)
        if np.any(product[0] != exact.real) or np.any(product[1] != exact.imag):
            problems.append(f"bypass product at quadrant {quadrant} is not exact")

    summary = f"8192 angles, closest rounding tie {closest_tie:.1e}"
    return problems, summary


# SINGLE TONES
def check_tones(fault):
    problems = []
    table = _check_table(fault)
    worst = 0.0

    # Each tone is large and shifted once only. Bins 1024, 2048 and 3072 meet exact twiddles after
    # the split, so one table step of angle error shows there as about 20 LSB against a 2 LSB bound.
    # Other bins pass 13 multiplier roundings of up to 1 LSB each.
    for k in TONE_BINS:
        bound = 2 if k % 1024 == 0 else 13
        bins = np.zeros((model.BINS, 2), dtype=np.int64)
        bins[k] = (20000, -15000)
        x, saturated = model.transform(bins, 1, table)
        error = float(np.max(np.abs(x - model.float_reference(bins, 1))))
        worst = max(worst, error)
        if saturated or error > bound:
            problems.append(f"tone at bin {k}: {error:.2f} LSB from the float transform"
                            + (", saturated" if saturated else ""))
    return problems, f"bins {', '.join(map(str, TONE_BINS))} worst {worst:.2f} LSB against the float transform"


# TRELLIS
def random_table(rng, pair_count, max_bits=15, gains=(960, 1088), one_bit=None, empty=0.0, tail_coded=None):
    indices = rng.choice(np.arange(1, model.BINS), 2 * pair_count, replace=False)
    if one_bit is None:
        one_bit = int(rng.integers(0, pair_count // 4 + 1))
    pairs = []
    for p in range(pair_count):
        if p < one_bit:
            x_bits = y_bits = 1
        elif rng.random() < empty:
            x_bits, y_bits = rng.choice([(0, 0), (0, 5), (1, 4), (3, 1), (1, 0)])
        else:
            x_bits, y_bits = rng.integers(2, max_bits + 1, 2)
        if tail_coded and p >= pair_count - 2:
            x_bits, y_bits = rng.integers(2, max_bits + 1, 2)
        x_gain, y_gain = rng.integers(gains[0], gains[1] + 1, 2)
        pairs.append(model.Pair(int(indices[2 * p]), int(x_bits), int(x_gain),
                                int(indices[2 * p + 1]), int(y_bits), int(y_gain)))
    return pairs


def random_words(rng, count):
    return [int(word) for word in rng.integers(0, 1 << 32, count)]


def check_termination(fault):
    problems = []
    rng = np.random.default_rng(3)
    terminated = 0
    entry_states = set()
    empty_pair = model.Pair(0, 0, 0, 0, 0, 0)

    for trial in range(400):
        pair_count = 1024 if trial < 8 else int(rng.integers(1, 80))
        pairs = random_table(rng, pair_count, empty=0.1, tail_coded=rng.random() < 0.8)
        word_count = model.words_per_symbol(pairs)
        words = random_words(rng, word_count)
        values, state, taken = model.trellis_walk(pairs, words, word_count)

        if taken != model.symbol_bits(pairs):
            problems.append(f"trial {trial}: walk takes {taken} bits, symbol_bits gives "
                            f"{model.symbol_bits(pairs)}")
        both_coded = pair_count >= 2 and all(model.pair_class(pair) == "coded" for pair in pairs[-2:])
        if both_coded:
            terminated += 1
            _, entry_state, _ = model.trellis_walk(pairs[:-2] + [empty_pair] * 2, words, word_count)
            entry_states.add(entry_state)
            if state != 0 and len(problems) < 5:
                problems.append(f"trial {trial}: P = {pair_count}, final state {state} from {entry_state}")

    if terminated < 200:
        problems.append(f"only {terminated} tables end in two coded pairs")
    if len(entry_states) != 16:
        problems.append(f"termination entered from {len(entry_states)} of 16 states")
    return problems, f"{terminated} terminated tables, entered from {len(entry_states)} states"


# CONSTELLATION AND GAIN
def check_constellation(fault):
    problems = []
    largest_bin = 0
    for bits in range(1, 16):
        points = [model.constellation(value, bits) for value in range(1 << bits)]
        if len(set(points)) != 1 << bits:
            problems.append(f"b = {bits}: {len(set(points))} distinct points of {1 << bits}")
        if any(x % 2 == 0 or y % 2 == 0 for x, y in points):
            problems.append(f"b = {bits}: a coordinate is even")
        if set(points) != {(-x, -y) for x, y in points}:
            problems.append(f"b = {bits}: the set is not symmetric")

        if bits == 1:
            bound = 1
        elif bits % 2 == 0:
            bound = (1 << bits // 2) - 1
        elif bits == 3:
            bound = 3
        else:
            bound = 3 * (1 << (bits - 1) // 2) // 2 - 1
        largest = max(max(abs(x), abs(y)) for x, y in points)
        if largest != bound:
            problems.append(f"b = {bits}: largest coordinate {largest}, expected {bound}")
        largest_bin = max(largest_bin, max(abs(model.apply_gain(sign * largest, 4095, bits)) for sign in (1, -1)))

    if largest_bin > 32767:
        problems.append(f"a bin reaches {largest_bin} at gain 4095")
    return problems, f"b = 1 to 15, largest bin at gain 4095 is {largest_bin}"


# TRANSMITTER SEQUENCE
def overlap_problems(name, samples, previous, beta, c):
    """Checks a symbol against its own body and the previous symbol's samples 640 to 894."""
    problems = []
    j = np.arange(beta)
    body = samples[model.SAMPLES + j]
    expected, _ = model.saturate((c[j] * body + c[beta - 1 - j] * previous[j] + (1 << 14)) >> 15)
    if np.any(samples[:beta] != expected):
        problems.append(f"{name}: window overlap differs at {np.count_nonzero(samples[:beta] != expected)} samples")
    prefix = np.arange(beta, model.EXTENSION_LENGTH)
    if np.any(samples[prefix] != samples[model.SAMPLES + prefix]):
        problems.append(f"{name}: cyclic prefix differs from the symbol end")
    return problems


def check_sequence(fault):
    problems = []
    rng = np.random.default_rng(29)
    beta = 96
    c = np.asarray(model.window_coefficients(beta), dtype=np.int64)
    transmitter = model.Transmitter(coefficients=c.tolist(), scale=CHECK_SCALE, window=beta)
    first = random_table(rng, 200, tail_coded=True)
    second = random_table(rng, 120, tail_coded=True)
    transmitter.set_shadow(first)
    transmitter.swap()
    transmitter.set_shadow(second)
    transmitter.clear_status(0x7F)
    transmitter.enable()

    # symbols and the expected table after each
    outputs = []
    outputs.append(("data", transmitter.data_symbol(random_words(rng, transmitter.words_count[transmitter.active]))))
    outputs.append(("sync 0", transmitter.sync_symbol(0)))
    transmitter.arm_swap()
    outputs.append(("armed sync 0", transmitter.sync_symbol(0)))
    if transmitter.active_pairs() != first or not transmitter.armed:
        problems.append("a sync symbol with flag 0 changed the table or the armed state")
    outputs.append(("armed sync 1", transmitter.sync_symbol(1)))
    if transmitter.active_pairs() != second or transmitter.armed or not transmitter.status() >> 6 & 1:
        problems.append("a sync symbol with flag 1 did not take the armed swap")
    if transmitter.underrun:
        problems.append("UNDERRUN set with every word delivered")
    short_words = random_words(rng, transmitter.words_count[transmitter.active] - 1)
    outputs.append(("short data", transmitter.data_symbol(short_words)))
    if not transmitter.status() >> 1 & 1:
        problems.append("a short symbol did not set UNDERRUN")
    tail = transmitter.disable_tail()

    # overlap chain from zero after the enable
    previous = np.zeros(model.SUFFIX_LENGTH, dtype=np.int64)
    for name, samples in outputs:
        problems += overlap_problems(name, samples, previous, beta, c)
        previous = samples[model.EXTENSION_LENGTH:model.EXTENSION_LENGTH + model.SUFFIX_LENGTH]
    j = np.arange(beta)
    expected_tail, _ = model.saturate((c[beta - 1 - j] * previous[j] + (1 << 14)) >> 15)
    if len(tail) != beta or np.any(tail != expected_tail):
        problems.append("the tail is not the falling window times the last suffix")

    # sync pattern
    plain = model.map_symbol(first, sync_flag=0)
    flagged = model.map_symbol(first, sync_flag=1)
    if np.any(flagged != -plain):
        problems.append("the flagged sync pattern is not the negated pattern")
    for pair in first:
        for index, gain in ((pair.x_index, pair.x_gain), (pair.y_index, pair.y_gain)):
            if np.any(np.abs(plain[index]) != 4 * gain):
                problems.append(f"sync bin {index} is {plain[index].tolist()} with gain {gain}")
                break

    # missing words are zero
    padded = short_words + [0]
    if model.encode_data_symbol(second, short_words, len(padded)) != model.encode_data_symbol(second, padded, len(padded)):
        problems.append("missing words are not taken as zero")
    if transmitter.saturation:
        problems.append("SATURATION set")
    return problems, f"{len(outputs)} symbols and a {len(tail)}-sample tail, WINDOW {beta}"


# SQNR
def float_extension(x, previous, beta, coefficients):
    j = np.arange(model.SYMBOL_SAMPLES)
    e = x[(j + model.SAMPLES - model.EXTENSION_LENGTH) % model.SAMPLES]
    out = e.copy()
    c = np.asarray(coefficients, dtype=np.float64)
    head = np.arange(beta)
    out[:beta] = (c[head] * e[head] + c[beta - 1 - head] * previous[:beta]) / 32768
    return out, e[model.EXTENSION_LENGTH:model.EXTENSION_LENGTH + model.SUFFIX_LENGTH]


def check_sqnr(fault):
    problems = []
    rng = np.random.default_rng(17)
    scale = 0 if fault == "scale" else CHECK_SCALE
    coefficients = model.window_coefficients(CHECK_WINDOW)
    transmitter = model.Transmitter(twiddles=_check_table(fault), coefficients=coefficients, scale=scale, window=CHECK_WINDOW)
    pairs = random_table(rng, model.TABLE_PAIRS, one_bit=16, tail_coded=True)
    transmitter.set_shadow(pairs)
    transmitter.swap()
    transmitter.enable()

    signal = 0.0
    noise = 0.0
    previous = np.zeros(model.SUFFIX_LENGTH)
    for _ in range(2):
        words = random_words(rng, transmitter.words_count[transmitter.active])
        samples = transmitter.data_symbol(words)
        bins = model.map_symbol(pairs, model.encode_data_symbol(pairs, words, len(words)))
        reference, previous = float_extension(model.float_reference(bins, scale), previous,
                                              CHECK_WINDOW, coefficients)
        signal += float(np.sum(reference ** 2))
        noise += float(np.sum((samples - reference) ** 2))

    sqnr = 10 * math.log10(signal / noise) if noise else math.inf
    print(f"SQNR {sqnr:.2f} dB")
    if transmitter.saturation:
        problems.append(f"SCALE {scale:#06x} saturates")
    if sqnr < SQNR_FLOOR_DB:
        problems.append(f"SQNR {sqnr:.2f} dB below the {SQNR_FLOOR_DB:.0f} dB floor")
    return problems, f"two full-load symbols, SCALE {scale:#06x}, WINDOW {CHECK_WINDOW}, {sqnr:.2f} dB"


CHECKS = [
    ("DR-2 banks", check_banks),
    ("DR-6 twiddles", check_twiddles),
    ("single tones", check_tones),
    ("trellis termination", check_termination),
    ("constellation and gain", check_constellation),
    ("transmitter sequence", check_sequence),
    ("SQNR", check_sqnr),
]


def run_checks(fault):
    start = time.monotonic()
    if fault and FAULTS[fault][1]:
        FAULTS[fault][1]()
    if fault:
        print(f"fault {fault}: {FAULTS[fault][0]}")

    failed = 0
    for name, check in CHECKS:
        try:
            problems, summary = check(fault)
        except Exception:
            problems, summary = [traceback.format_exc().strip()], "crashed"
        if problems:
            failed += 1
            print(f"FAIL  {name}: {summary}")
            for problem in problems:
                print(f"      {problem}")
        else:
            print(f"PASS  {name}: {summary}")

    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks pass, {time.monotonic() - start:.1f} s")
    return 1 if failed else 0


def main(arguments):
    parser = argparse.ArgumentParser(prog="dmt_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="run the model checks")
    check.add_argument("--fault", choices=sorted(FAULTS), help="inject a known error, so the checks must fail")
    options = parser.parse_args(arguments)
    return run_checks(options.fault)
