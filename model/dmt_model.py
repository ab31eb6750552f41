#!/usr/bin/env python3
import math
import os
import sys
from collections import namedtuple

# Cap the numerical libraries at two threads before NumPy loads them.
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "2")

import numpy as np  # noqa: E402

BINS = 4096
SAMPLES = 8192
EXTENSION_LENGTH = 640
SYMBOL_SAMPLES = SAMPLES + EXTENSION_LENGTH
SUFFIX_LENGTH = 255
TABLE_PAIRS = 1024
TWIDDLE_ENTRIES = 1024
WINDOW_ENTRIES = 256

# BUFFER BANKS
BANK_CODES = (1, 2, 1, 3, 2, 1, 3, 2, 1, 3, 2, 3)  # bits 0 to 11 of the bin address


def bank_of(address):
    bank = 0
    for bit, code in enumerate(BANK_CODES):
        if address >> bit & 1:
            bank ^= code
    return bank


def bank_word(address):
    return bank_of(address), address >> 2


def pack_bin(i_value, q_value):
    return (int(i_value) & 0xFFFF) << 16 | (int(q_value) & 0xFFFF)


def unpack_bin(word):
    return signed(word >> 16 & 0xFFFF, 16), signed(word & 0xFFFF, 16)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


# TWIDDLES
def twiddle_entry(k):
    angle = 2 * math.pi * k / SAMPLES
    return round_half_up(32767 * math.cos(angle)), round_half_up(32767 * math.sin(angle))


def twiddle_table():
    return [twiddle_entry(a + 1) for a in range(TWIDDLE_ENTRIES)]


def twiddle_word(a):
    cosine, sine = twiddle_entry(a + 1)
    return (cosine & 0xFFFF) << 16 | (sine & 0xFFFF)


def _table_array(table):
    return np.asarray(table, dtype=np.int64).reshape(TWIDDLE_ENTRIES, 2)


def twiddle_arrays(m, table):
    """Vector form of twiddle(): c, s and the bypass quadrant (-1 where the multiplier is used)."""
    table = _table_array(table)
    m = np.asarray(m, dtype=np.int64)
    quadrant = m >> 11 & 3
    r = m & 2047
    bypass = r == 0

    # octant fold
    low = r <= 1024
    entry = table[np.clip(np.where(low, r, 2048 - r), 1, 1024) - 1]
    c = np.where(low, entry[..., 0], entry[..., 1])
    s = np.where(low, entry[..., 1], entry[..., 0])

    # A bypass angle reports 32768 j^q, which the product formula also turns into an exact result.
    c = np.where(bypass, 32768, c)
    s = np.where(bypass, 0, s)

    # quadrant turn
    turned_c = np.choose(quadrant, [c, -s, -c, s])
    turned_s = np.choose(quadrant, [s, c, -s, -c])
    return turned_c, turned_s, np.where(bypass, quadrant, -1)


def twiddle(m, table):
    c, s, quadrant = twiddle_arrays(m, table)
    return int(c), int(s), (int(quadrant) if quadrant >= 0 else None)


# ARITHMETIC
def saturate(values):
    values = np.asarray(values, dtype=np.int64)
    clipped = np.clip(values, -32768, 32767)
    return clipped, bool(np.any(clipped != values))


def scale_saturate(values, scale_bit):
    values = np.asarray(values, dtype=np.int64)
    if scale_bit:
        values = (values + 1) >> 1
    return saturate(values)


def multiply(v_re, v_im, c, s, quadrant):
    product_re = (v_re * c - v_im * s + (1 << 14)) >> 15
    product_im = (v_re * s + v_im * c + (1 << 14)) >> 15

    # bypass by exchange and negation
    exact_re = np.choose(np.maximum(quadrant, 0), [v_re, -v_im, -v_re, v_im])
    exact_im = np.choose(np.maximum(quadrant, 0), [v_im, v_re, -v_im, -v_re])
    bypass = quadrant >= 0
    return np.where(bypass, exact_re, product_re), np.where(bypass, exact_im, product_im)


# TRANSFORM SCHEDULE
def split_addresses():
    k = np.arange(BINS // 2)
    partner = BINS - k
    partner[0] = BINS // 2
    return np.stack([k, partner], axis=1)


def radix2_addresses(stage):
    """Addresses of stage 0 to 11 by cycle: butterfly (i1, i1 + h), then (i1 + q, i1 + q + h)."""
    h = 2048 >> stage
    cycle = np.arange(1024)
    if stage == 11:
        i1 = cycle << 2
        return np.stack([i1, i1 + 1, i1 + 2, i1 + 3], axis=1)
    q = h // 2
    p = q.bit_length() - 1
    i1 = (cycle >> p) << (p + 2) | (cycle & (q - 1))
    return np.stack([i1, i1 + h, i1 + q, i1 + q + h], axis=1)


def pass_addresses(pass_index):
    return split_addresses() if pass_index == 0 else radix2_addresses(pass_index - 1)


def transform_schedule():
    """Yields (pass, cycle, reads, writes); pass 0 is the split stage, pass 1 + s radix-2 stage s."""
    for pass_index in range(13):
        for cycle, addresses in enumerate(pass_addresses(pass_index).tolist()):
            yield pass_index, cycle, tuple(addresses), tuple(addresses)


# TRANSFORM PASSES
def _as_bins(bins):
    return np.array(bins, dtype=np.int64).reshape(BINS, 2)


def split_stage(bins, scale_bit, table):
    source = _as_bins(bins)
    result = np.zeros_like(source)
    addresses = split_addresses()
    saturated = False

    # cycle 0: bins 0 and 2048
    a = source[0]
    z0, flag0 = scale_saturate([a[0] - a[1], a[0] + a[1]], scale_bit)
    b = source[BINS // 2]
    z2048, flag2048 = scale_saturate([2 * b[0], -2 * b[1]], scale_bit)
    result[0] = z0
    result[BINS // 2] = z2048
    saturated = flag0 or flag2048

    # cycles 1 to 2047: bins k and 4096 - k
    k = addresses[1:, 0]
    mirror = addresses[1:, 1]
    a_re, a_im = source[k, 0], source[k, 1]
    c_re, c_im = source[mirror, 0], source[mirror, 1]
    s_re, s_im = a_re + c_re, a_im - c_im
    d_re, d_im = a_re - c_re, a_im + c_im
    c, s, quadrant = twiddle_arrays(k, table)
    t_re, t_im = multiply(d_re, d_im, c, s, quadrant)

    z_k, flag_k = scale_saturate(np.stack([s_re - t_im, s_im + t_re], axis=1), scale_bit)
    z_mirror, flag_mirror = scale_saturate(np.stack([s_re + t_im, t_re - s_im], axis=1), scale_bit)
    result[k] = z_k
    result[mirror] = z_mirror
    return result, saturated or flag_k or flag_mirror


def radix2_stage(bins, stage, scale_bit, table):
    result = _as_bins(bins)
    h = 2048 >> stage
    butterflies = radix2_addresses(stage).reshape(-1, 2)
    top, bottom = butterflies[:, 0], butterflies[:, 1]
    a, b = result[top], result[bottom]
    u = a + b
    v = a - b

    m = (top % h) << (stage + 1)
    c, s, quadrant = twiddle_arrays(m, table)
    vw_re, vw_im = multiply(v[:, 0], v[:, 1], c, s, quadrant)

    upper, flag_upper = scale_saturate(u, scale_bit)
    lower, flag_lower = scale_saturate(np.stack([vw_re, vw_im], axis=1), scale_bit)
    result[top] = upper
    result[bottom] = lower
    return result, flag_upper or flag_lower


def bit_reverse(values, width):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(width):
        result |= (values >> bit & 1) << (width - 1 - bit)
    return result


def sample_address(i):
    """Buffer address of sample i after the transform, and the half that holds it (0 for I)."""
    return int(bit_reverse(i >> 1, 12)), i & 1


def buffer_samples(buffer):
    """Samples x[0..8191] from a transformed buffer, which holds z[bitrev12(a)] at address a."""
    z = _as_bins(buffer)[bit_reverse(np.arange(BINS), 12)]
    return z.reshape(-1)


def transform_buffer(bins, scale, table):
    buffer, saturated = split_stage(bins, scale & 1, table)
    for stage in range(12):
        buffer, flag = radix2_stage(buffer, stage, scale >> (stage + 1) & 1, table)
        saturated = saturated or flag
    return buffer, saturated


def transform(bins, scale, table):
    buffer, saturated = transform_buffer(bins, scale, table)
    return buffer_samples(buffer), saturated


def float_reference(bins, scale):
    """Real IFFT of the Hermitian extension in floating point, with the same 2^-shifts as SCALE."""
    source = _as_bins(bins).astype(np.float64)
    spectrum = np.zeros(SAMPLES // 2 + 1, dtype=np.complex128)
    spectrum[1:BINS] = source[1:, 0] + 1j * source[1:, 1]
    x = np.fft.irfft(spectrum, SAMPLES) * SAMPLES

    # bin 0 enters as (1 + j) B[0], like the split stage
    x[0::2] += source[0, 0] - source[0, 1]
    x[1::2] += source[0, 0] + source[0, 1]
    return x / 2.0 ** bin(scale & 0x1FFF).count("1")


# TONE TABLE
Pair = namedtuple("Pair", "x_index x_bits x_gain y_index y_bits y_gain")


def pack_pair(x_index, x_bits, x_gain, y_index, y_bits, y_gain):
    return ((x_index & 0xFFF) | (x_bits & 0xF) << 12 | (x_gain & 0xFFF) << 16
            | (y_index & 0xFFF) << 28 | (y_bits & 0xF) << 40 | (y_gain & 0xFFF) << 44)


def unpack_pair(word):
    return Pair(word & 0xFFF, word >> 12 & 0xF, word >> 16 & 0xFFF,
                word >> 28 & 0xFFF, word >> 40 & 0xF, word >> 44 & 0xFFF)


def as_pair(pair):
    return unpack_pair(int(pair)) if isinstance(pair, (int, np.integer)) else Pair(*(int(field) for field in pair))


def pair_class(pair):
    if pair.x_bits >= 2 and pair.y_bits >= 2:
        return "coded"
    if pair.x_bits == 1 and pair.y_bits == 1:
        return "one-bit"
    return "empty"


def symbol_bits(pairs):
    pairs = [as_pair(pair) for pair in pairs]
    total = 0
    for index, pair in enumerate(pairs):
        kind = pair_class(pair)
        if kind == "coded":
            total += pair.x_bits + pair.y_bits - 1
            if index >= len(pairs) - 2:
                total -= 2
        elif kind == "one-bit":
            total += 2
    return total


def words_per_symbol(pairs):
    return -(-symbol_bits(pairs) // 32)


# TRELLIS
def termination_inputs(state, position):
    """(u1, u2) forced at pair P - 2 (position 2) or P - 1 (position 1)."""
    s0, s1, s2, s3 = (state >> bit & 1 for bit in range(4))
    if position == 2:
        return s1 ^ s2, s0 ^ s1
    return s2 ^ s3, s3


def next_state(state, u1, u2):
    s0, s1, s2, s3 = (state >> bit & 1 for bit in range(4))
    n0 = s0 ^ s1 ^ u2
    n1 = s2 ^ u1 ^ u2
    n2 = s3 ^ u2
    n3 = s0
    return n0 | n1 << 1 | n2 << 2 | n3 << 3


class BitStream:
    def __init__(self, words, word_count):
        self.words = [int(word) & 0xFFFFFFFF for word in list(words)[:word_count]]
        self.position = 0

    def take(self):
        word, bit = divmod(self.position, 32)
        self.position += 1
        return self.words[word] >> bit & 1 if word < len(self.words) else 0


def trellis_walk(pairs, words, word_count):
    """Values per pair (None for an empty pair), final state and the number of bits taken."""
    pairs = [as_pair(pair) for pair in pairs]
    stream = BitStream(words, word_count)
    state = 0
    values = []
    for index, pair in enumerate(pairs):
        kind = pair_class(pair)
        if kind == "empty":
            values.append(None)
            continue
        if kind == "one-bit":
            d0 = stream.take()
            d1 = stream.take()
            values.append((d0, d1))
            continue

        bx, by = pair.x_bits, pair.y_bits
        z = bx + by - 1
        u = [state & 1] + [0] * z
        position = len(pairs) - index
        if position <= 2:
            u[1], u[2] = termination_inputs(state, position)
            first_taken = 3
        else:
            first_taken = 1
        for i in range(first_taken, z + 1):
            u[i] = stream.take()

        # bit conversion
        v = [u[3], u[1] ^ u[3]] + [u[i + 2] for i in range(2, bx)]
        w = [u[2] ^ u[3], u[0] ^ u[1] ^ u[2] ^ u[3]] + [u[bx + i] for i in range(2, by)]
        values.append((sum(bit << i for i, bit in enumerate(v)),
                       sum(bit << i for i, bit in enumerate(w))))
        state = next_state(state, u[1], u[2])
    return values, state, stream.position


def encode_data_symbol(pairs, words, word_count):
    pairs = [as_pair(pair) for pair in pairs]
    values, state, _ = trellis_walk(pairs, words, word_count)
    if len(pairs) >= 2 and all(pair_class(pair) == "coded" for pair in pairs[-2:]) and state != 0:
        raise AssertionError(f"trellis ends in state {state}")
    return values


# MAPPER
def constellation(value, bits):
    if bits == 1:
        return (-1, -1) if value & 1 else (1, 1)

    if bits % 2 == 0:
        x_bits = [value >> i & 1 for i in range(1, bits, 2)]
        y_bits = [value >> i & 1 for i in range(0, bits, 2)]
    else:
        x_bits = [value >> i & 1 for i in range(0, bits, 2)]
        y_bits = [value >> i & 1 for i in range(1, bits, 2)]
    x = 2 * signed(sum(bit << i for i, bit in enumerate(x_bits)), len(x_bits)) + 1
    y = 2 * signed(sum(bit << i for i, bit in enumerate(y_bits)), len(y_bits)) + 1

    # cross constellation
    if bits % 2 == 1:
        s = 1 << (bits - 1) // 2
        if 2 * abs(x) > 3 * s:
            x, y = (y - s if y > 0 else y + s), (x - s // 2 if x > 0 else x + s // 2)
    return x, y


def apply_gain(coordinate, gain, bits):
    e = -(-bits // 2)
    product = coordinate * gain
    if e <= 3:
        return product << (3 - e)
    return (product + (1 << (e - 4))) >> (e - 3)


def sync_sequence(length):
    d = [0] + [1] * 11
    while len(d) <= length:
        n = len(d)
        d.append(d[n - 9] ^ d[n - 11])
    return d


def map_symbol(pairs, values=None, sync_flag=None):
    """Bins (I, Q) of a data symbol (values given) or a sync symbol (sync_flag given)."""
    pairs = [as_pair(pair) for pair in pairs]
    bins = np.zeros((BINS, 2), dtype=np.int64)
    if values is None and sync_flag is None:
        raise ValueError("map_symbol needs values or a sync flag")

    if values is None:
        d = sync_sequence(4 * len(pairs) + 2)
        sign = -1 if sync_flag else 1
        for p, pair in enumerate(pairs):
            slots = [(2 * p, pair.x_index, pair.x_gain), (2 * p + 1, pair.y_index, pair.y_gain)]
            if pair.x_index == pair.y_index:
                slots = slots[1:]
            for t, index, gain in slots:
                if index == 0:
                    continue
                point = (1 - 2 * d[2 * t + 1], 1 - 2 * d[2 * t + 2])
                bins[index] = [sign * apply_gain(coordinate, gain, 1) for coordinate in point]
        return bins

    for pair, value in zip(pairs, values):
        if value is None:
            continue
        if pair_class(pair) == "one-bit":
            x_bits = y_bits = 1
        else:
            x_bits, y_bits = pair.x_bits, pair.y_bits
        tones = [(pair.x_index, value[0], x_bits, pair.x_gain), (pair.y_index, value[1], y_bits, pair.y_gain)]
        if pair.x_index == pair.y_index:
            tones = tones[1:]
        for index, tone_value, bits, gain in tones:
            if index == 0:
                continue
            bins[index] = [apply_gain(coordinate, gain, bits) for coordinate in constellation(tone_value, bits)]
    return bins


# EXTENSION
def window_coefficients(beta):
    """Raised-cosine rising window for length beta, with c[j] + c[beta - 1 - j] = 32768."""
    coefficients = [0] * WINDOW_ENTRIES
    for j in range(beta):
        coefficients[j] = round_half_up(32768 * math.sin(math.pi * (j + 1) / (2 * (beta + 1))) ** 2)
    for j in range(beta // 2):
        coefficients[j] = 32768 - coefficients[beta - 1 - j]
    return coefficients


class Extension:
    def __init__(self):
        self.suffix = np.zeros(SUFFIX_LENGTH, dtype=np.int64)
        self.suffix_valid = False
        self.last_saturated = False

    def reset(self):
        self.suffix_valid = False

    def _previous(self, beta):
        if not self.suffix_valid:
            return np.zeros(beta, dtype=np.int64)
        return self.suffix[:beta].copy()

    def symbol(self, x, beta, coefficients):
        x = np.asarray(x, dtype=np.int64)
        c = np.asarray(coefficients, dtype=np.int64)
        e = x[(np.arange(SYMBOL_SAMPLES) + SAMPLES - EXTENSION_LENGTH) % SAMPLES]
        out = e.copy()

        # overlap with the previous suffix
        j = np.arange(beta)
        mixed = (c[j] * e[j] + c[beta - 1 - j] * self._previous(beta) + (1 << 14)) >> 15
        out[:beta], saturated = saturate(mixed)

        self.suffix = e[EXTENSION_LENGTH:EXTENSION_LENGTH + SUFFIX_LENGTH].copy()
        self.suffix_valid = True
        self.last_saturated = saturated
        return out, saturated

    def tail(self, beta, coefficients):
        c = np.asarray(coefficients, dtype=np.int64)
        j = np.arange(beta)
        samples, self.last_saturated = saturate((c[beta - 1 - j] * self._previous(beta) + (1 << 14)) >> 15)
        return samples


# TRANSMITTER
class Transmitter:
    """Symbol-level model of the whole chain. Every register value in force at a call applies to
    that symbol's fill, transform and drain alike."""

    def __init__(self, twiddles=None, coefficients=None, scale=0, window=0):
        self.twiddles = list(twiddles) if twiddles is not None else twiddle_table()
        self.coefficients = list(coefficients) if coefficients is not None else [0] * WINDOW_ENTRIES
        self.scale = scale
        self.window = window
        self.tables = [[Pair(0, 0, 0, 0, 0, 0)] * TABLE_PAIRS for _ in range(2)]
        self.pairs_count = [0, 0]
        self.words_count = [0, 0]
        self.active = 0
        self.armed = False
        self.running = False
        self.table_ready = False
        self.extension = Extension()
        self.saturation = False
        self.underrun = False
        self.swap_done = False
        self.shadow_refused = False

    @property
    def shadow(self):
        return 1 - self.active

    def active_pairs(self):
        return self.tables[self.active][:self.pairs_count[self.active]]

    def set_shadow(self, pairs, word_count=None):
        if self.armed:
            self.shadow_refused = True
            return
        pairs = [as_pair(pair) for pair in pairs]
        table = self.tables[self.shadow]
        table[:len(pairs)] = pairs
        self.pairs_count[self.shadow] = len(pairs)
        self.words_count[self.shadow] = words_per_symbol(pairs) if word_count is None else word_count

    def swap(self):
        self.active = self.shadow
        self.armed = False
        self.table_ready = True
        self.swap_done = True

    def arm_swap(self):
        if self.running:
            self.armed = True
        else:
            self.swap()

    def enable(self):
        self.running = True
        self.extension.reset()

    def _send(self, bins):
        x, fft_saturated = transform(bins, self.scale, self.twiddles)
        samples, extension_saturated = self.extension.symbol(x, self.window, self.coefficients)
        self.saturation = self.saturation or fft_saturated or extension_saturated
        return samples

    def data_symbol(self, words):
        pairs = self.active_pairs()
        word_count = self.words_count[self.active]
        # UNDERRUN: the fill closed before the symbol's first word and the further words that its
        # L bits need (at most W - 1).
        needed = 1 + min(max(words_per_symbol(pairs) - 1, 0), max(word_count - 1, 0))
        if len(words) < needed:
            self.underrun = True
        values = encode_data_symbol(pairs, words, word_count)
        return self._send(map_symbol(pairs, values))

    def sync_symbol(self, flag):
        samples = self._send(map_symbol(self.active_pairs(), sync_flag=flag & 1))
        if flag & 1 and self.armed:
            self.swap()
        return samples

    def disable_tail(self):
        """Tail after a disable, empty when no symbol has been drained since the enable. Symbols still
        in fill or transform at the disabling boundary never leave, so call it after the last symbol
        that did leave and feed the model no others."""
        self.running = False
        if not self.extension.suffix_valid:
            return np.zeros(0, dtype=np.int64)
        samples = self.extension.tail(self.window, self.coefficients)
        self.saturation = self.saturation or self.extension.last_saturated
        self.extension.reset()
        return samples

    def clear_status(self, bits):
        if bits >> 1 & 1:
            self.underrun = False
        if bits >> 3 & 1:
            self.saturation = False
        if bits >> 4 & 1:
            self.shadow_refused = False
        if bits >> 6 & 1:
            self.swap_done = False

    def status(self):
        return (self.underrun << 1 | self.saturation << 3 | self.shadow_refused << 4 | self.swap_done << 6
                | self.running << 8
                | self.armed << 10 | self.table_ready << 11)


if __name__ == "__main__":
    from dmt_checks import main
    sys.exit(main(sys.argv[1:]))
