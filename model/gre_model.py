from dataclasses import dataclass, field
import argparse
import random
import sys
from math import isqrt

# OUTCOMES

PASS = "pass"
FLAG = "flag"
REPAIR = "repair"

ORDER_MAX = 8
GAP_MAX = 32
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1

REG_SHAPE = 0x004
REG_FRAME_BINS = 0x008
REG_ORDER = 0x00C


# INTEGER HELPERS

def sat16(value, events=None, stage=None):
    result = max(SAMPLE_MIN, min(SAMPLE_MAX, value))
    if events is not None and result != value:
        events.add(stage)
    return result


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def floor_log2(value):
    return value.bit_length() - 1


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    # a * conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def unpack_sample(word):
    return (to_signed16(word), to_signed16(word >> 16))


def pack_beat(low, high):
    return pack_sample(low) | (pack_sample(high) << 32)


# CLASSIFICATION

def clean_pairs(clean):
    size = len(clean)
    return [sum(1 for n in range(k, size) if clean[n] and clean[n - k]) for k in range(ORDER_MAX + 1)]


def gaps_of(clean):
    gaps = []
    start = None
    for n, is_clean in enumerate(clean):
        if not is_clean and start is None:
            start = n
        if is_clean and start is not None:
            gaps.append((start, n - 1))
            start = None
    if start is not None:
        gaps.append((start, len(clean) - 1))
    return gaps


# LANE ARITHMETIC

@dataclass
class BinResult:
    output: list                 # samples (I, Q) as they leave the lane
    outcome: str
    repaired: bool
    flagged: bool
    clamped: bool
    order: int
    clean_count: int = 0
    longest_gap: int = 0
    pairs: list = field(default_factory=list)
    lag_limit: int = 0
    autocorrelation: list = field(default_factory=list)
    shift_r: int = 0
    shift_w: int = 0
    log2_pairs: list = field(default_factory=list)
    reciprocals: list = field(default_factory=list)
    scaled: list = field(default_factory=list)
    coefficients: list = field(default_factory=list)
    reflections: list = field(default_factory=list)
    error_powers: list = field(default_factory=list)
    forward: list = field(default_factory=list)
    backward: list = field(default_factory=list)
    saturated: set = field(default_factory=set)   # stages where sat16 clipped


def autocorrelation(samples, clean, lag_count):
    size = len(samples)
    result = []
    for k in range(lag_count + 1):
        total_re = 0
        total_im = 0
        for n in range(k, size):
            if clean[n] and clean[n - k]:
                product = mul_conj(samples[n], samples[n - k])
                total_re += product[0]
                total_im += product[1]
        result.append((total_re, total_im))
    return result


def scale_lags(r, pairs, lag_limit, events=None):
    log2_pairs = [floor_log2(pairs[k]) for k in range(lag_limit + 1)]
    reciprocals = [(1 << (14 + log2_pairs[k])) // pairs[k] for k in range(lag_limit + 1)]

    shift_r = 0
    while (r[0][0] >> shift_r) >= (1 << 15):
        shift_r += 1
    u = [(r[k][0] >> shift_r, r[k][1] >> shift_r) for k in range(lag_limit + 1)]

    w = [((u[k][0] * reciprocals[k]) >> log2_pairs[k], (u[k][1] * reciprocals[k]) >> log2_pairs[k])
         for k in range(lag_limit + 1)]

    shift_w = 0
    while (w[0][0] >> shift_w) >= (1 << 14):
        shift_w += 1
    a = [(sat16(w[k][0] >> shift_w, events, "lags"), sat16(w[k][1] >> shift_w, events, "lags"))
         for k in range(lag_limit + 1)]
    return a, log2_pairs, reciprocals, shift_r, shift_w


def sign(value):
    return -1 if value < 0 else 1


def ceil_sqrt(value):
    root = isqrt(value)
    return root + (root * root != value)


def clamp_divisor(acc_re, acc_im):
    """Returns (base_re, base_im, D) of the clamp, with kappa_c = sign(acc_c) * floor(base_c * (2^14 - 16) / D).

    The magnitudes are brought to 14 bits by the leading one of |acc_re| | |acc_im| (shifted right and rounded up,
    or shifted left), and D is the rounded-up root of the sum of their squares, scaled back for a right shift. So
    base_c / D = |acc_c| / Dacc with |acc| <= Dacc <= |acc| (1 + 2^-11) in every direction of acc."""
    mag_re = abs(acc_re)
    mag_im = abs(acc_im)
    shift = (mag_re | mag_im).bit_length() - 14
    if shift > 0:
        norm_re = -((-mag_re) >> shift)
        norm_im = -((-mag_im) >> shift)
        return mag_re, mag_im, ceil_sqrt(norm_re * norm_re + norm_im * norm_im) << shift
    norm_re = mag_re << -shift
    norm_im = mag_im << -shift
    return norm_re, norm_im, ceil_sqrt(norm_re * norm_re + norm_im * norm_im)


def levinson(a, lag_limit, events=None):
    """Returns (h[1..8] as a list of 9 with h[0] unused, order, clamped, kappas, error powers)."""
    h = [(0, 0)] * (ORDER_MAX + 1)
    error = a[0][0] << 12
    errors = [error]
    kappas = []
    if error == 0 or lag_limit == 0:
        return h, 0, False, kappas, errors

    order = 0
    clamped = False
    for m in range(1, lag_limit + 1):
        if error <= 0:
            break

        acc_re = a[m][0] << 12
        acc_im = a[m][1] << 12
        for i in range(1, m):
            product = mul(h[i], a[m - i])
            acc_re -= product[0]
            acc_im -= product[1]

        overflow = abs(acc_re) >= error or abs(acc_im) >= error
        if not overflow:
            kappa_re = trunc_div(acc_re << 14, error)
            kappa_im = trunc_div(acc_im << 14, error)
            overflow = kappa_re * kappa_re + kappa_im * kappa_im >= (1 << 28)
        if overflow:
            base_re, base_im, divisor = clamp_divisor(acc_re, acc_im)
            kappa_re = sign(acc_re) * ((base_re * ((1 << 14) - 16)) // divisor)
            kappa_im = sign(acc_im) * ((base_im * ((1 << 14) - 16)) // divisor)
        kappa = (kappa_re, kappa_im)
        kappas.append(kappa)

        updated = list(h)
        for i in range(1, m):
            product = mul_conj(kappa, h[m - i])
            updated[i] = (sat16(h[i][0] - (product[0] >> 14), events, "coefficients"),
                          sat16(h[i][1] - (product[1] >> 14), events, "coefficients"))
        updated[m] = (kappa_re >> 2, kappa_im >> 2)
        h = updated
        order = m

        if overflow:
            clamped = True
            break

        error = error - ((kappa_re * acc_re + kappa_im * acc_im) >> 14)
        errors.append(error)

    return h, order, clamped, kappas, errors


def predict(samples, clean, h, events=None):
    size = len(samples)
    forward = [(0, 0)] * size
    backward = [(0, 0)] * size

    for n in range(size):
        if clean[n]:
            forward[n] = samples[n]
            continue
        total_re = 0
        total_im = 0
        for i in range(1, ORDER_MAX + 1):
            if n - i >= 0:
                product = mul(h[i], forward[n - i])
                total_re += product[0]
                total_im += product[1]
        forward[n] = (sat16((total_re + (1 << 11)) >> 12, events, "forward"),
                      sat16((total_im + (1 << 11)) >> 12, events, "forward"))

    for n in range(size - 1, -1, -1):
        if clean[n]:
            backward[n] = samples[n]
            continue
        total_re = 0
        total_im = 0
        for i in range(1, ORDER_MAX + 1):
            if n + i < size:
                product = mul(conj(h[i]), backward[n + i])
                total_re += product[0]
                total_im += product[1]
        backward[n] = (sat16((total_re + (1 << 11)) >> 12, events, "backward"),
                       sat16((total_im + (1 << 11)) >> 12, events, "backward"))

    return forward, backward


def blend(samples, clean, forward, backward):
    size = len(samples)
    output = list(samples)
    for first, last in gaps_of(clean):
        length = last - first + 1
        reciprocal = (1 << 15) // (length + 1)
        for n in range(first, last + 1):
            if first == 0:
                output[n] = backward[n]
            elif last == size - 1:
                output[n] = forward[n]
            else:
                weight_b = (n - first + 1) * reciprocal
                weight_f = (1 << 15) - weight_b
                output[n] = tuple(
                    sat16((forward[n][c] * weight_f + backward[n][c] * weight_b + (1 << 14)) >> 15)
                    for c in range(2))
    return output


def lane_bin(samples, corrupt, order_max=ORDER_MAX):
    """Bit-exact lane result for one bin. samples: list of (I, Q); corrupt: list of 0/1."""
    size = len(samples)
    assert size in (128, 256) and len(corrupt) == size
    samples = [(int(s[0]), int(s[1])) for s in samples]
    clean = [0 if c else 1 for c in corrupt]

    clean_count = sum(clean)
    gaps = gaps_of(clean)
    longest_gap = max((last - first + 1 for first, last in gaps), default=0)
    pairs = clean_pairs(clean)
    common = dict(clean_count=clean_count, longest_gap=longest_gap, pairs=pairs)

    if clean_count == size:
        return BinResult(list(samples), PASS, False, False, False, 0, **common)
    if 2 * clean_count < size or longest_gap > GAP_MAX:
        return BinResult(list(samples), FLAG, False, True, False, 0, **common)

    lag_limit = ORDER_MAX
    for k in range(1, ORDER_MAX + 1):
        if pairs[k] == 0:
            lag_limit = k - 1
            break
    lag_limit = min(lag_limit, min(order_max, ORDER_MAX))

    events = set()
    r = autocorrelation(samples, clean, lag_limit)
    a, log2_pairs, reciprocals, shift_r, shift_w = scale_lags(r, pairs, lag_limit, events)
    h, order, clamped, kappas, errors = levinson(a, lag_limit, events)
    detail = dict(lag_limit=lag_limit, autocorrelation=r, shift_r=shift_r, shift_w=shift_w,
                  log2_pairs=log2_pairs, reciprocals=reciprocals, scaled=a, coefficients=h,
                  reflections=kappas, error_powers=errors, saturated=events)

    if order == 0:
        return BinResult(list(samples), FLAG, False, True, False, 0, **common, **detail)

    forward, backward = predict(samples, clean, h, events)
    output = blend(samples, clean, forward, backward)
    return BinResult(output, REPAIR, True, False, clamped, order, forward=forward, backward=backward,
                     **common, **detail)


def lane_beats(samples):
    return [pack_beat(samples[2 * k], samples[2 * k + 1]) for k in range(len(samples) // 2)]


# BLOCK STREAM

@dataclass
class EgressBeat:
    data: int
    user: int
    last: int


@dataclass
class DealtBin:
    tile: int
    bin: int
    lane: int
    index: int
    first_of_frame: bool
    result: BinResult


class BlockModel:
    """Stream behaviour of gre_top: register effects, tiles, dealing and egress."""

    LANES = 4

    def __init__(self):
        self.shape = 0
        self.frame_bins = 256
        self.order = 8
        self.restart = False
        self.bin_counter = 0
        self.next_lane = 0
        self.tile_count = 0
        self.dealt = []
        self.egress = []

    def write(self, address, data):
        if address == REG_SHAPE:
            self.shape = data & 1
            self.restart = True
        elif address == REG_FRAME_BINS:
            self.frame_bins = data & 0x3FF
            self.restart = True
        elif address == REG_ORDER:
            self.order = data & 0xF

    def frame_size(self):
        return self.frame_bins if self.frame_bins else 1024

    def tile_geometry(self):
        return (4, 256) if self.shape else (8, 128)

    @staticmethod
    def ingress_beats(samples, corrupt):
        """samples[bin][chirp], corrupt[bin][chirp] -> list of (tdata, tuser, tlast) for 512 beats."""
        bins = len(samples)
        chirps = len(samples[0])
        assert bins * chirps == 1024
        beats = []
        for chirp in range(chirps):
            for pair in range(bins // 2):
                low = 2 * pair
                high = low + 1
                data = pack_beat(samples[low][chirp], samples[high][chirp])
                user = (corrupt[low][chirp] & 1) | ((corrupt[high][chirp] & 1) << 1)
                beats.append((data, user, 1 if len(beats) == 511 else 0))
        return beats

    @staticmethod
    def buffer_location(buffer_index, beat, sample):
        """Tile buffer SRAM, word and half of one sample, and its mask SRAM word and bit."""
        data = (2 * buffer_index + beat // 256, beat % 256, sample)
        mask = (buffer_index * 64 + beat // 8, (beat % 8) * 2 + sample)
        return data, mask

    @staticmethod
    def dealer_beat(bins, bin_in_tile, chirp):
        """Ingress beat (buffer word) and half that hold one chirp of one bin."""
        return chirp * (bins // 2) + bin_in_tile // 2, bin_in_tile % 2

    def tile(self, samples, corrupt):
        """Takes one tile at its first beat; returns the bins it deals in order."""
        bins, chirps = self.tile_geometry()
        assert len(samples) == bins and all(len(s) == chirps for s in samples)

        if self.restart:
            self.bin_counter = 0
            self.restart = False
        frame = self.frame_size()
        base = self.bin_counter
        self.bin_counter = (base + bins) % frame
        order_max = min(self.order, ORDER_MAX)

        dealt = []
        for b in range(bins):
            index = (base + b) % frame
            result = lane_bin(samples[b], corrupt[b], order_max)
            entry = DealtBin(self.tile_count, b, self.next_lane, index, index == 0, result)
            self.next_lane = (self.next_lane + 1) % self.LANES
            dealt.append(entry)

            user = index | (int(result.repaired) << 10) | (int(result.flagged) << 11) | (int(index == 0) << 12)
            beats = lane_beats(result.output)
            for k, data in enumerate(beats):
                self.egress.append(EgressBeat(data, user, 1 if k == len(beats) - 1 else 0))

        self.tile_count += 1
        self.dealt.extend(dealt)
        return dealt


# SYNTHETIC DATA

def radar_bin(rng, size, targets=3, amplitude=8000, noise=60.0):
    """Sum of a few complex exponentials plus white noise, quantised to 16 bits."""
    import cmath
    components = []
    for _ in range(targets):
        magnitude = amplitude * rng.uniform(0.05, 1.0) / targets
        frequency = rng.uniform(-0.5, 0.5)
        phase = rng.uniform(0, 2 * cmath.pi)
        components.append((magnitude, frequency, phase))
    samples = []
    for n in range(size):
        value = sum(m * cmath.exp(1j * (2 * cmath.pi * f * n + p)) for m, f, p in components)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((sat16(round(value.real)), sat16(round(value.imag))))
    return samples


def interference(rng, samples, corrupt, level=20000):
    """Overwrites corrupted chirps with large random values, as an interferer would."""
    result = list(samples)
    for n, bad in enumerate(corrupt):
        if bad:
            result[n] = (rng.randint(-level, level), rng.randint(-level, level))
    return result


def random_gaps(rng, size, corrupted, longest=GAP_MAX):
    corrupt = [0] * size
    remaining = corrupted
    attempts = 0
    while remaining > 0 and attempts < 10000:
        attempts += 1
        length = min(remaining, rng.randint(1, longest))
        start = rng.randrange(0, size - length + 1)
        if any(corrupt[max(0, start - 1):min(size, start + length + 1)]):
            continue
        for n in range(start, start + length):
            corrupt[n] = 1
        remaining -= length
    return corrupt


# FLOATING-POINT REFERENCE

def float_predictor(samples, clean, order):
    """Solves the normal equations of the masked, pair-scaled autocorrelation directly."""
    import numpy as np
    r = unbiased_autocorrelation(samples, clean, order)
    matrix = np.array([[r[j - i] if j >= i else np.conj(r[i - j]) for i in range(1, order + 1)]
                       for j in range(1, order + 1)])
    return np.linalg.solve(matrix, r[1:order + 1])


def float_levinson(r, order, clamp=False):
    """Complex Levinson-Durbin on r[0..order]; with clamp it stops as the lane does."""
    import numpy as np
    h = np.zeros(order + 1, dtype=complex)
    error = r[0].real
    reached = 0
    for m in range(1, order + 1):
        if clamp and error <= 0:
            break
        acc = r[m] - sum(h[i] * r[m - i] for i in range(1, m))
        kappa = acc / error
        limited = clamp and abs(kappa) >= 1
        if limited:
            kappa = acc * (1 - 16 / 2 ** 14) / abs(acc)
        updated = h.copy()
        for i in range(1, m):
            updated[i] = h[i] - kappa * np.conj(h[m - i])
        updated[m] = kappa
        h = updated
        reached = m
        if limited:
            break
        error *= 1 - abs(kappa) ** 2
    return h[1:], reached


def unbiased_autocorrelation(samples, clean, order):
    import numpy as np
    size = len(samples)
    x = np.array([complex(*s) for s in samples])
    c = np.array(clean, dtype=bool)
    r = []
    for k in range(order + 1):
        mask = c[k:] & c[:size - k]
        r.append(np.sum(x[k:][mask] * np.conj(x[:size - k][mask])) / max(1, mask.sum()))
    return np.array(r)


def float_repair(samples, clean, h):
    import numpy as np
    size = len(samples)
    order = len(h)
    x = np.array([complex(*s) for s in samples])
    forward = x.copy()
    backward = x.copy()
    for n in range(size):
        if not clean[n]:
            forward[n] = sum(h[i - 1] * forward[n - i] for i in range(1, order + 1) if n - i >= 0)
    for n in range(size - 1, -1, -1):
        if not clean[n]:
            backward[n] = sum(np.conj(h[i - 1]) * backward[n + i] for i in range(1, order + 1) if n + i < size)
    output = x.copy()
    for first, last in gaps_of(clean):
        for n in range(first, last + 1):
            if first == 0:
                output[n] = backward[n]
            elif last == size - 1:
                output[n] = forward[n]
            else:
                weight = (n - first + 1) / (last - first + 2)
                output[n] = (1 - weight) * forward[n] + weight * backward[n]
    return output


# SELF-TEST

def power(values):
    return sum(abs(v) ** 2 for v in values) / max(1, len(values))


def stream_test(rng):
    failures = 0
    block = BlockModel()
    tile_buffer = 0

    # buffer layout against the dealer's addressing
    for shape in (0, 1, 0):
        block.write(REG_SHAPE, shape)
        bins, chirps = block.tile_geometry()
        samples = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(chirps)]
                   for _ in range(bins)]
        corrupt = [[int(rng.random() < 0.1) for _ in range(chirps)] for _ in range(bins)]
        beats = BlockModel.ingress_beats(samples, corrupt)
        words = {}
        masks = {}
        for beat, (data, user, last) in enumerate(beats):
            for sample in range(2):
                (sram, word, half), (mask_word, bit) = BlockModel.buffer_location(tile_buffer, beat, sample)
                words[(sram, word, half)] = (data >> (32 * half)) & 0xFFFFFFFF
                masks[(mask_word, bit)] = (user >> sample) & 1
            if last != (beat == 511):
                failures += 1
        for b in range(bins):
            for chirp in range(chirps):
                beat, half = BlockModel.dealer_beat(bins, b, chirp)
                (sram, word, _), (mask_word, bit) = BlockModel.buffer_location(tile_buffer, beat, half)
                if unpack_sample(words[(sram, word, half)]) != samples[b][chirp] or \
                        masks[(mask_word, bit)] != corrupt[b][chirp]:
                    failures += 1
        block.tile(samples, corrupt)
        tile_buffer ^= 1

    # bin index wrap at a frame size that is no power of two, restart after a write
    block = BlockModel()
    block.write(REG_FRAME_BINS, 12)
    indices = []
    for _ in range(4):
        samples = [[(0, 0)] * 128 for _ in range(8)]
        indices += [entry.index for entry in block.tile(samples, [[0] * 128 for _ in range(8)])]
    block.write(REG_SHAPE, 1)
    samples = [[(0, 0)] * 256 for _ in range(4)]
    indices += [entry.index for entry in block.tile(samples, [[0] * 256 for _ in range(4)])]
    expected = [n % 12 for n in range(32)] + [0, 1, 2, 3]
    lanes = [entry.lane for entry in block.dealt]
    first = [entry.index for entry in block.dealt if entry.first_of_frame]
    if indices != expected or lanes != [n % 4 for n in range(36)] or first != [0, 0, 0, 0]:
        print("bin index or dealing differs")
        failures += 1
    if any(beat.user & 0x3FF != 0 for beat in block.egress[:64]) or block.egress[63].last != 1:
        print("egress beats of the first bin differ")
        failures += 1
    return failures


def self_test(seed, bins):
    import numpy as np
    rng = random.Random(seed)
    failures = 0

    # floating-point Levinson against the normal equations
    for _ in range(20):
        size = 128
        truth = radar_bin(rng, size, noise=800.0)
        corrupt = random_gaps(rng, size, rng.randint(4, 48))
        clean = [1 - c for c in corrupt]
        direct = float_predictor(truth, clean, ORDER_MAX)
        recursive, _ = float_levinson(unbiased_autocorrelation(truth, clean, ORDER_MAX), ORDER_MAX)
        if np.max(np.abs(direct - recursive)) > 1e-6 * max(1.0, np.max(np.abs(direct))):
            print("floating-point Levinson differs from the normal equations")
            failures += 1

    # fixed-point coefficients on well-conditioned bins
    for index in range(20):
        size = 128
        truth = radar_bin(rng, size, targets=2, noise=rng.uniform(800, 2000))
        corrupt = random_gaps(rng, size, rng.randint(8, 40))
        result = lane_bin(truth, corrupt)
        clean = [1 - c for c in corrupt]
        h_float, reached = float_levinson(unbiased_autocorrelation(truth, clean, ORDER_MAX), ORDER_MAX, clamp=True)
        h_fixed = np.array([complex(*h) / 4096 for h in result.coefficients[1:]])
        deviation = np.max(np.abs(h_fixed - h_float))
        if reached != result.order or deviation > 0.03:
            print(f"coefficients of bin {index}: order {result.order}/{reached}, deviation {deviation:.4f}")
            failures += 1

    # fixed point against floating point on radar-like bins
    totals = {"interferer": 0.0, "fixed": 0.0, "float": 0.0, "difference": 0.0}
    counts = {REPAIR: 0, FLAG: 0, PASS: 0}
    clamps = 0
    for index in range(bins):
        size = 256 if index % 4 == 3 else 128
        truth = radar_bin(rng, size, targets=rng.randint(1, 3), noise=rng.uniform(20, 400))
        corrupt = random_gaps(rng, size, rng.randint(1, size // 4))
        received = interference(rng, truth, corrupt)
        result = lane_bin(received, corrupt)
        counts[result.outcome] += 1
        if result.outcome != REPAIR:
            print(f"bin {index}: outcome {result.outcome}, expected repair")
            failures += 1
            continue
        clamps += result.clamped

        clean = [1 - c for c in corrupt]
        h_float, reached = float_levinson(unbiased_autocorrelation(received, clean, result.order),
                                          result.order, clamp=True)
        y_float = float_repair(received, clean, h_float[:reached])
        bad = [n for n in range(size) if corrupt[n]]
        fixed = np.array([complex(*result.output[n]) for n in bad])
        reference = np.array([y_float[n] for n in bad])
        original = np.array([complex(*truth[n]) for n in bad])
        interferer = np.array([complex(*received[n]) for n in bad]) - original
        bin_totals = {"interferer": power(interferer), "fixed": power(fixed - original),
                      "float": power(reference - original), "difference": power(fixed - reference)}
        for key in totals:
            totals[key] += bin_totals[key]

        unchanged = all(result.output[n] == received[n] for n in range(size) if clean[n])
        # some bins are hard for any order-8 predictor, so a bin fails only if floating point does much better
        poor = bin_totals["fixed"] > 0.1 * bin_totals["interferer"] and bin_totals["fixed"] > 4 * bin_totals["float"]
        if not unchanged or poor:
            print(f"bin {index}: N={size} order {result.order}/{reached} " +
                  " ".join(f"{key} {value:.0f}" for key, value in bin_totals.items()))
            failures += 1

    def decibel(key):
        return 10 * np.log10(max(totals[key], 1e-9) / totals["interferer"])

    print(f"self-test: {counts[REPAIR]} of {bins} radar-like bins repaired, {clamps} clamped")
    print(f"self-test: repair error {decibel('fixed'):.1f} dB, floating-point repair error {decibel('float'):.1f} dB, "
          f"fixed to floating point {decibel('difference'):.1f} dB, all against the interferer")
    if decibel("fixed") > -20 or decibel("fixed") > decibel("float") + 6:
        failures += 1

    failures += stream_test(rng)

    # corners
    size = 128
    zero = lane_bin([(0, 0)] * size, [1 if 10 <= n < 20 else 0 for n in range(size)])
    alternate = lane_bin([(n, -n) for n in range(size)], [n % 2 for n in range(size)])
    if not (zero.flagged and zero.order == 0):
        print("all-zero bin not flagged")
        failures += 1
    if not (alternate.flagged and alternate.lag_limit == 0):
        print("alternating bin not flagged")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bins", type=int, default=60)
    arguments = parser.parse_args()
    failures = self_test(arguments.seed, arguments.bins)
    print("SELF-TEST PASS" if failures == 0 else f"SELF-TEST FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
