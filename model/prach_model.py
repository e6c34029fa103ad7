import math

import numpy as np

# SIZES
OCCASION_SAMPLES = 4096
PREAMBLE_SAMPLES = 3072
SYMBOL_SAMPLES = 256
SYMBOLS = 12
PREAMBLE_BINS = 139
HALF_BINS = 69
ROOT_BINS = 144
ROOTS = 7
PRODUCT_BASE = 1536
MAX_OFFSET = 1024
PHASE_BITS = 24
TURN = 1 << PHASE_BITS

# PACKET TYPES AND STATUS
PKT_SAMPLES = 1
PKT_ROOT = 2
PKT_GRID = 3
PKT_DETECT = 4
PKT_SETUP = 5

STATUS_OK = 0
STATUS_SHORT = 1
STATUS_LONG = 2
STATUS_UNKNOWN = 3
STATUS_BAD_FIELD = 4

BEAT_ECHO = 1
BEAT_HEADER = 2
BEAT_PASS_A = 3
BEAT_PASS_B = 4
BEAT_TRAILER = 5

# CASE FILE ENTRIES
ENTRY_BEAT = 0
ENTRY_IDLE = 1
ENTRY_RESET = 2
ENTRY_STALL = 3
ENTRY_END = 15


# ROUNDING, SATURATION AND WRAPPING

def rhe(value, shift):
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if isinstance(floor, np.ndarray):
        return floor + ((rest > half) | ((rest == half) & ((floor & 1) == 1)))
    return floor + int(rest > half or (rest == half and floor & 1 == 1))


def divide_rhe(numerator, denominator):
    quotient, rest = divmod(numerator, denominator)
    if 2 * rest > denominator or (2 * rest == denominator and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def complex_multiply(ar, ai, br, bi):
    return ar * br - ai * bi, ar * bi + ai * br


# SAMPLE WORDS

def unpack(word):
    word = np.asarray(word, dtype=np.int64)
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)


def pack(real, imag):
    return (np.asarray(real, dtype=np.int64) & 0xFFFF) | ((np.asarray(imag, dtype=np.int64) & 0xFFFF) << 16)


# SECDED CODE

DATA_POSITIONS = [p for p in range(3, 39) if p & (p - 1)]
CHECK_MASKS = [sum(1 << i for i, p in enumerate(DATA_POSITIONS) if p >> j & 1) for j in range(6)]
SYNDROME_BIT = np.full(64, -1, dtype=np.int64)
for _bit, _position in enumerate(DATA_POSITIONS):
    SYNDROME_BIT[_position] = _bit

SECDED_OK = 0
SECDED_CORRECTED = 1
SECDED_UNCORRECTABLE = 2


def parity(value):
    return np.bitwise_count(np.asarray(value, dtype=np.uint64)).astype(np.int64) & 1


def check_bits(data):
    data = np.asarray(data, dtype=np.int64)
    check = np.zeros_like(data)
    for j, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << j
    return check


def secded_encode(data):
    data = np.asarray(data, dtype=np.int64) & 0xFFFFFFFF
    check = check_bits(data)
    check |= (parity(data) ^ parity(check)) << 6
    return data | (check << 32)


def secded_decode(word):
    """Returns the data and the status of each 39-bit word."""
    word = np.asarray(word, dtype=np.int64) & ((1 << 39) - 1)
    data = word & 0xFFFFFFFF
    syndrome = check_bits(data) ^ ((word >> 32) & 0x3F)
    overall = parity(word)

    bit = SYNDROME_BIT[syndrome]
    check_error = (syndrome & (syndrome - 1)) == 0
    fixable = (overall == 1) & (check_error | (bit >= 0))
    flip = np.where((overall == 1) & (bit >= 0), np.left_shift(1, np.maximum(bit, 0)), 0)

    status = np.where(fixable, SECDED_CORRECTED, SECDED_UNCORRECTABLE)
    status = np.where((syndrome == 0) & (overall == 0), SECDED_OK, status)
    return data ^ flip, status


# ANGLE

ATAN_TABLE = [round_away(TURN * math.atan(i / 64) / (2 * math.pi)) for i in range(65)]


def angle(x, y):
    x = int(x)
    y = int(y)
    ax = abs(x)
    ay = abs(y)
    if ax == 0 and ay == 0:
        return 0
    swap = ay > ax
    numerator = min(ax, ay)
    denominator = max(ax, ay)

    ratio = divide_rhe(numerator << 16, denominator)
    index = ratio >> 10
    fraction = ratio & 1023
    if index == 64:
        turn = ATAN_TABLE[64]
    else:
        turn = ATAN_TABLE[index] + rhe((ATAN_TABLE[index + 1] - ATAN_TABLE[index]) * fraction, 10)

    if swap:
        turn = (1 << 22) - turn
    if x < 0:
        turn = (1 << 23) - turn
    if y < 0:
        turn = -turn
    return turn % TURN


# FREQUENCY ESTIMATE

def frequency_estimate(angle1, angle2, angle4):
    e1 = wrap(angle1, 24)
    e2 = 2 * e1 + wrap(angle2 - 2 * e1, 24)
    e4 = 2 * e2 + wrap(angle4 - 2 * e2, 24)
    return wrap(rhe(e4, 10), 24)


def hypothesis_step(estimate, hyp_step, hyp_count, hypothesis):
    return wrap(estimate + wrap(hyp_step, 24) * (hypothesis - hyp_count // 2), 24)


# DIFFERENTIAL CORRELATORS

def correlate(lead_re, lead_im, trail_re, trail_im):
    """Sum of lead times the conjugate of trail, as (X, Y)."""
    x = np.sum(lead_re * trail_re + lead_im * trail_im)
    y = np.sum(lead_im * trail_re - lead_re * trail_im)
    return int(x), int(y)


# NCO AND DEROTATOR

SIN_TABLE = np.array([round_away(32767 * math.sin(math.pi * k / 512)) for k in range(257)], dtype=np.int64)


def nco(phase):
    phase = np.asarray(phase, dtype=np.int64) & (TURN - 1)
    quadrant = phase >> 22
    rest = phase & ((1 << 22) - 1)
    k = rest >> 14
    fraction = rest & ((1 << 14) - 1)

    sq = SIN_TABLE[k] + rhe((SIN_TABLE[k + 1] - SIN_TABLE[k]) * fraction, 14)
    cq = SIN_TABLE[256 - k] + rhe((SIN_TABLE[255 - k] - SIN_TABLE[256 - k]) * fraction, 14)

    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cq, -sq, -cq], sq)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sq, cq, -sq], -cq)
    return cosine, sine


def nco_phases(step, count):
    return (wrap(step, 24) * np.arange(count, dtype=np.int64)) & (TURN - 1)


def derotate(re, im, cosine, sine):
    pr, pi = complex_multiply(re, im, cosine, sine)
    return sat(rhe(pr, 15), 18), sat(rhe(pi, 15), 18)


# FFT ENGINE

BITREV = np.array([int(format(t, "08b")[::-1], 2) for t in range(256)], dtype=np.int64)
TWIDDLE_RE = np.array([round_away(65536 * math.cos(2 * math.pi * e / 256)) for e in range(256)], dtype=np.int64)
TWIDDLE_IM = np.array([-round_away(65536 * math.sin(2 * math.pi * e / 256)) for e in range(256)], dtype=np.int64)
SPANS = (256, 64, 16, 4)
ROTATION_ORDER = (0, 2, 1, 3)


def twiddle_exponents(span):
    quarter = span // 4
    n = np.arange(quarter, dtype=np.int64)
    return np.array([n * r * 256 // span for r in ROTATION_ORDER])


def stage_pair(re, im, span, inverse):
    """One radix-2^2 stage pair on frames of shape (frames, 256)."""
    frames = re.shape[0]
    quarter = span // 4
    xr = re.reshape(frames, 256 // span, 4, quarter)
    xi = im.reshape(frames, 256 // span, 4, quarter)

    # first butterfly
    a0r = sat(xr[:, :, 0] + xr[:, :, 2], 18)
    a0i = sat(xi[:, :, 0] + xi[:, :, 2], 18)
    a1r = sat(xr[:, :, 1] + xr[:, :, 3], 18)
    a1i = sat(xi[:, :, 1] + xi[:, :, 3], 18)
    b0r = sat(xr[:, :, 0] - xr[:, :, 2], 18)
    b0i = sat(xi[:, :, 0] - xi[:, :, 2], 18)
    b1r = sat(xr[:, :, 1] - xr[:, :, 3], 18)
    b1i = sat(xi[:, :, 1] - xi[:, :, 3], 18)

    # rotation by -j or +j
    if inverse:
        b1r, b1i = -b1i, b1r
    else:
        b1r, b1i = b1i, -b1r

    # second butterfly, half scale
    # The rotated operand reaches +2^17 when its source part saturated at -2^17, and
    # the half sum then rounds to 2^17, so the result is saturated.
    yr = np.stack([rhe(a0r + a1r, 1), rhe(a0r - a1r, 1), rhe(b0r + b1r, 1), rhe(b0r - b1r, 1)], axis=2)
    yi = np.stack([rhe(a0i + a1i, 1), rhe(a0i - a1i, 1), rhe(b0i + b1i, 1), rhe(b0i - b1i, 1)], axis=2)
    yr = sat(yr, 18)
    yi = sat(yi, 18)

    # twiddle
    if span > 4:
        exponent = twiddle_exponents(span)
        wr = TWIDDLE_RE[exponent]
        wi = -TWIDDLE_IM[exponent] if inverse else TWIDDLE_IM[exponent]
        pr, pi = complex_multiply(yr, yi, wr, wi)
        yr = sat(rhe(pr, 16), 18)
        yi = sat(rhe(pi, 16), 18)

    return yr.reshape(frames, 256), yi.reshape(frames, 256)


def fft(re, im, inverse=False):
    """Frames in natural order in, bit-reversed order out, scaled by 1/16."""
    re = np.atleast_2d(np.asarray(re, dtype=np.int64))
    im = np.atleast_2d(np.asarray(im, dtype=np.int64))
    for span in SPANS:
        re, im = stage_pair(re, im, span, inverse)
    return re, im


# ROOT MULTIPLY, PROFILE AND PEAK

PREAMBLE_FFT_BIN = (np.arange(PREAMBLE_BINS, dtype=np.int64) - HALF_BINS) % 256


def root_multiply(yr, yi, rr, ri):
    pr, pi = complex_multiply(yr, yi, rr, ri)
    p18r = sat(rhe(pr, 15), 18)
    p18i = sat(rhe(pi, 15), 18)
    return sat(rhe(p18r, 1), 16), sat(rhe(p18i, 1), 16)


def power(re, im):
    return rhe(re * re + im * im, 8)


def window_bins(window_start, window_log2):
    return (window_start + np.arange(1 << window_log2)) % 256


def peak_search(profile, window_start, window_log2, threshold):
    """Returns the peak bin, peak value, window sum and detection flag."""
    bins = window_bins(window_start, window_log2)
    values = np.asarray(profile, dtype=np.int64)[bins]
    peak = int(values.max())
    peak_bin = int(bins[np.argmax(values == peak)])
    window_sum = int(values.sum())
    detect = peak * (1 << (window_log2 + 12)) > threshold * window_sum
    return peak_bin, peak, window_sum, detect


# OCCASION BUFFER

def buffer_place(m):
    m = np.asarray(m, dtype=np.int64)
    return (m >> 8) & 1, ((m >> 9) << 8) | (m & 255)


class OccasionBuffer:
    """The two SECDED banks with stuck bits applied at write time, counting every read."""

    def __init__(self, flips):
        self.flip = np.zeros(2048, dtype=np.int64)
        for address, mask in flips:
            self.flip[address & 0x7FF] ^= mask & ((1 << 39) - 1)
        self.corrected = 0
        self.uncorrectable = 0

    def store(self, address, data):
        return secded_encode(data) ^ self.flip[address]

    def read(self, stored, reads=1):
        data, status = secded_decode(stored)
        reads = np.broadcast_to(reads, np.shape(status))
        self.corrected += int(np.sum(reads * (status == SECDED_CORRECTED)))
        self.uncorrectable += int(np.sum(reads * (status == SECDED_UNCORRECTABLE)))
        return data

    def counts(self):
        return min(self.corrected, 0xFFFF), min(self.uncorrectable, 0xFFFF)


# STAGE ONE

def stage_one(buffer, samples_by_place):
    """Correlates the preamble and returns the estimate and the stored buffer words."""
    m = np.arange(PREAMBLE_SAMPLES)
    _, address = buffer_place(m)
    stored = buffer.store(address, samples_by_place[:PREAMBLE_SAMPLES])

    # lag 1 reads symbols 0 to 10, lag 4 reads symbols 4 to 7 twice
    symbol = m >> 8
    reads = (symbol <= 10).astype(np.int64) + 1 + ((symbol >= 4) & (symbol <= 7))
    decoded = buffer.read(stored, reads)

    received_re, received_im = unpack(samples_by_place[:PREAMBLE_SAMPLES])
    buffer_re, buffer_im = unpack(decoded)

    lag1 = correlate(buffer_re[:2816], buffer_im[:2816], received_re[256:], received_im[256:])
    lag2 = correlate(received_re[:2560], received_im[:2560], received_re[512:], received_im[512:])
    lag4 = correlate(buffer_re[:2048], buffer_im[:2048], buffer_re[1024:], buffer_im[1024:])

    estimate = frequency_estimate(angle(*lag1), angle(*lag2), angle(*lag4))
    return estimate, stored


# STAGE TWO

def forward_symbols(buffer, stored, step):
    data = buffer.read(stored)
    re, im = unpack(data)
    cosine, sine = nco(nco_phases(step, PREAMBLE_SAMPLES))
    re, im = derotate(re, im, cosine, sine)
    return fft(re.reshape(SYMBOLS, 256), im.reshape(SYMBOLS, 256))


def product_symbols(fr, fi, root):
    """Products of the 139 preamble bins, as (symbols, 139) in root bin order."""
    position = BITREV[PREAMBLE_FFT_BIN]
    rr, ri = unpack(root[:PREAMBLE_BINS])
    return root_multiply(fr[:, position], fi[:, position], rr, ri)


def inverse_symbols(pr, pi):
    re = np.zeros((SYMBOLS, 256), dtype=np.int64)
    im = np.zeros((SYMBOLS, 256), dtype=np.int64)
    re[:, PREAMBLE_FFT_BIN] = pr
    im[:, PREAMBLE_FFT_BIN] = pi
    return fft(re, im, inverse=True)


def run_pass(buffer, stored, step, root):
    fr, fi = forward_symbols(buffer, stored, step)
    pr, pi = product_symbols(fr, fi, root)

    address = PRODUCT_BASE + np.arange(PREAMBLE_BINS)
    product_words = buffer.store(address, pack(pr, pi))
    pr, pi = unpack(buffer.read(product_words))

    zr, zi = inverse_symbols(pr, pi)
    profile = np.zeros(256, dtype=np.int64)
    profile[BITREV] = np.sum(power(zr, zi), axis=0)
    return profile


# TRANSACTION-LEVEL MODEL

def echo_beat(packet_type, status, root, count, first):
    data = (BEAT_ECHO << 60) | (packet_type << 56) | (status << 52) | (root << 48)
    return 1, data | (min(count, 0xFFFF) << 32) | (first & 0xFFFFFFFF)


class Configuration:
    def __init__(self):
        self.hyp_count_m1 = 0
        self.hyp_step = 0
        self.threshold = 0x4000
        self.window_start = 0
        self.window_log2 = 8
        self.offset = 0
        self.root_enable = 0


class PrachModel:
    def __init__(self, flips=()):
        self.flips = tuple(flips)
        self.roots = [np.zeros(ROOT_BINS, dtype=np.int64) for _ in range(ROOTS)]
        self.reset()

    def reset(self):
        self.config = Configuration()
        self.loaded = [False] * ROOTS
        self.occasions = 0

    def packet(self, beats):
        """Takes one packet as (tdata, tlast) beats and returns its output beats."""
        header = beats[0][0]
        payload = [data for data, _ in beats[1:]]
        packet_type = (header >> 28) & 0xF
        if packet_type == PKT_SAMPLES:
            return self.samples_packet(payload)
        if packet_type == PKT_ROOT:
            return self.root_packet(header & 7, payload)
        if packet_type in (PKT_GRID, PKT_DETECT, PKT_SETUP):
            return self.config_packet(packet_type, payload)
        return [echo_beat(packet_type, STATUS_UNKNOWN, 0, len(payload), 0)]

    def config_packet(self, packet_type, payload):
        if not payload:
            return [echo_beat(packet_type, STATUS_SHORT, 0, 0, 0)]
        first = payload[0]
        if packet_type == PKT_DETECT:
            bad = not 2 <= (first & 0xF) <= 8
        elif packet_type == PKT_SETUP:
            bad = (first & 0x7FF) > MAX_OFFSET
        else:
            bad = False

        if bad:
            status = STATUS_BAD_FIELD
        elif len(payload) > 1:
            status = STATUS_LONG
        else:
            status = STATUS_OK
            self.apply(packet_type, first)
        return [echo_beat(packet_type, status, 0, len(payload), first)]

    def apply(self, packet_type, word):
        config = self.config
        if packet_type == PKT_GRID:
            config.hyp_step = word & 0xFFFFFF
            config.hyp_count_m1 = (word >> 24) & 0xF
        elif packet_type == PKT_DETECT:
            config.threshold = (word >> 16) & 0xFFFF
            config.window_start = (word >> 8) & 0xFF
            config.window_log2 = word & 0xF
        else:
            config.offset = word & 0x7FF
            config.root_enable = (word >> 16) & 0x7F

    def root_packet(self, index, payload):
        count = len(payload)
        if index == 7:
            return [echo_beat(PKT_ROOT, STATUS_BAD_FIELD, index, count, 0)]

        self.loaded[index] = False
        written = min(count, ROOT_BINS)
        self.roots[index][:written] = np.asarray(payload[:written], dtype=np.int64)
        if count == PREAMBLE_BINS:
            self.loaded[index] = True
            status = STATUS_OK
        elif count < PREAMBLE_BINS:
            status = STATUS_SHORT
        else:
            status = STATUS_LONG
        return [echo_beat(PKT_ROOT, status, index, count, 0)]

    def samples_packet(self, payload):
        count = len(payload)
        if count < OCCASION_SAMPLES:
            return [echo_beat(PKT_SAMPLES, STATUS_SHORT, 0, count, 0)]
        beats = self.occasion(payload[:OCCASION_SAMPLES])
        if count > OCCASION_SAMPLES:
            beats.append(echo_beat(PKT_SAMPLES, STATUS_LONG, 0, count, 0))
        return beats

    def pass_list(self):
        config = self.config
        roots = [r for r in range(ROOTS) if config.root_enable >> r & 1]
        return [(h, r) for h in range(config.hyp_count_m1 + 1) for r in roots]

    def occasion(self, samples):
        config = self.config
        buffer = OccasionBuffer(self.flips)
        samples = np.asarray(samples, dtype=np.int64)
        by_place = samples[(np.arange(OCCASION_SAMPLES) + config.offset) % OCCASION_SAMPLES]

        estimate, stored = stage_one(buffer, by_place)
        passes = self.pass_list()
        header = (BEAT_HEADER << 60) | (self.occasions << 44) | (len(passes) << 36) | (estimate & 0xFFFFFF)
        beats = [(0, header)]

        for hypothesis, root in passes:
            first = (BEAT_PASS_A << 60) | (root << 57) | (hypothesis << 53)
            second = BEAT_PASS_B << 60
            if self.loaded[root]:
                step = hypothesis_step(estimate, config.hyp_step, config.hyp_count_m1 + 1, hypothesis)
                profile = run_pass(buffer, stored, step, self.roots[root])
                peak_bin, peak, window_sum, detect = peak_search(
                    profile, config.window_start, config.window_log2, config.threshold)
                first |= (peak_bin << 45) | (int(detect) << 44) | (1 << 43) | window_sum
                second |= peak
            beats.append((0, first))
            beats.append((0, second))

        corrected, uncorrectable = buffer.counts()
        beats.append((1, (BEAT_TRAILER << 60) | (corrected << 16) | uncorrectable))
        self.occasions = (self.occasions + 1) & 0xFFFF
        return beats


def out_word(entry, tlast=0, data=0):
    return (entry << 68) | (tlast << 64) | data


def simulate(in_words, flips=()):
    """Runs the 40-bit input entries of a case and returns its 72-bit output entries."""
    model = PrachModel(flips)
    out = []
    beats = []
    for word in in_words:
        entry = word >> 36
        if entry == ENTRY_BEAT:
            tlast = (word >> 32) & 1
            beats.append((word & 0xFFFFFFFF, tlast))
            if tlast:
                out += [out_word(ENTRY_BEAT, last, data) for last, data in model.packet(beats)]
                beats = []
        elif entry == ENTRY_RESET:
            beats = []
            model.reset()
            out.append(out_word(ENTRY_RESET))
        elif entry == ENTRY_END:
            break
    out.append(out_word(ENTRY_END))
    return out
