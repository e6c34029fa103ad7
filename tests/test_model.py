import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import prach_model as pm  # noqa: E402

# Linear interpolation of atan over steps of 1/64 is off by at most 1.98e-5 rad, the ratio's
# rounding adds 7.6e-6 rad, and the two table roundings one unit of 2^-24 turn.
ANGLE_TOLERANCE = 75


# ROUNDING

def test_rhe_ties_to_even():
    assert [pm.rhe(v, 1) for v in (5, 7, -5, -7, 6, -6)] == [2, 4, -2, -4, 3, -3]
    assert pm.rhe(12345, 0) == 12345

    values = np.random.default_rng(1).integers(-(1 << 40), 1 << 40, 100000)
    for shift in (1, 8, 15):
        assert np.array_equal(pm.rhe(values, shift), np.round(values / (1 << shift)).astype(np.int64))


def test_sat_and_wrap():
    assert pm.sat(200000, 18) == 131071
    assert pm.sat(-200000, 18) == -131072
    assert pm.wrap(1 << 23, 24) == -(1 << 23)
    assert pm.wrap(-1, 24) == -1
    assert pm.wrap((1 << 24) + 5, 24) == 5


# FFT

def random_frames(seed, count=500):
    rng = np.random.default_rng(seed)
    return rng.integers(-32767, 32768, (count, 256)), rng.integers(-32767, 32768, (count, 256))


@pytest.mark.parametrize("inverse", [False, True])
def test_fft_against_numpy(inverse):
    re, im = random_frames(2 + inverse)
    out_re, out_im = pm.fft(re, im, inverse=inverse)
    natural = (out_re + 1j * out_im)[:, pm.BITREV]

    x = re + 1j * im
    reference = np.fft.ifft(x, axis=1) * 16 if inverse else np.fft.fft(x, axis=1) / 16
    error = natural - reference
    assert max(np.abs(error.real).max(), np.abs(error.imag).max()) < 6
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5


def test_fft_order_and_scale():
    n = np.arange(256)
    for k in (0, 1, 37, 128, 200):
        tone = 1000 * np.exp(2j * np.pi * k * n / 256)
        re, im = pm.fft(np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64))
        magnitude = np.hypot(re[0], im[0])
        assert np.argmax(magnitude) == pm.BITREV[k]
        assert abs(magnitude.max() - 256 * 1000 / 16) < 4


# ANGLE AND NCO

def test_angle_against_atan2():
    rng = np.random.default_rng(4)
    samples = [tuple(int(v) for v in rng.integers(-(1 << 46), 1 << 46, 2)) for _ in range(20000)]
    samples += [tuple(int(v) for v in rng.integers(-50, 51, 2)) for _ in range(2000)]
    for x, y in samples:
        if x == 0 and y == 0:
            continue
        reference = math.atan2(y, x) / (2 * math.pi) * pm.TURN
        error = (pm.angle(x, y) - reference + pm.TURN / 2) % pm.TURN - pm.TURN / 2
        assert abs(error) <= ANGLE_TOLERANCE, (x, y)


def test_angle_axes():
    quarter = pm.TURN // 4
    assert pm.angle(0, 0) == 0
    assert pm.angle(7, 0) == 0
    assert pm.angle(0, 7) == quarter
    assert pm.angle(-7, 0) == 2 * quarter
    assert pm.angle(0, -7) == 3 * quarter
    assert pm.angle(5, 5) == quarter // 2


def test_nco_against_sine():
    phase = np.arange(0, pm.TURN, 13)
    cosine, sine = pm.nco(phase)
    theta = 2 * np.pi * phase / pm.TURN
    assert np.abs(cosine - 32767 * np.cos(theta)).max() < 1.15
    assert np.abs(sine - 32767 * np.sin(theta)).max() < 1.15


# SECDED

def test_secded_corrects_single_errors():
    data = np.random.default_rng(5).integers(0, 1 << 32, 2000)
    words = pm.secded_encode(data)
    decoded, status = pm.secded_decode(words)
    assert np.array_equal(decoded, data) and not status.any()

    for bit in range(39):
        decoded, status = pm.secded_decode(words ^ (1 << bit))
        assert np.array_equal(decoded, data), bit
        assert np.all(status == pm.SECDED_CORRECTED), bit


def test_secded_flags_double_errors():
    data = np.random.default_rng(6).integers(0, 1 << 32, 200)
    words = pm.secded_encode(data)
    for first in range(39):
        for second in range(first + 1, 39):
            _, status = pm.secded_decode(words ^ (1 << first) ^ (1 << second))
            assert np.all(status == pm.SECDED_UNCORRECTABLE), (first, second)


# FREQUENCY ESTIMATE

@pytest.mark.parametrize("frequency", [-0.0019, -1 / 600, -0.0007, 0.0, 0.00031, 1 / 650, 0.0019])
def test_estimate_recovers_offset(frequency):
    rng = np.random.default_rng(7)
    words = gen_cases.occasion_samples(rng, 0, [(25, 5, frequency, 8000)])
    buffer = pm.OccasionBuffer(())
    estimate, _ = pm.stage_one(buffer, np.asarray(words, dtype=np.int64))
    expected = -frequency * pm.TURN
    assert abs(estimate - expected) <= 4


# PEAK SEARCH

def test_peak_tie_rule():
    # equal peaks: the first in window order wins, also where the window wraps past bin 255
    profile = np.zeros(256, dtype=np.int64)
    profile[[3, 252, 100]] = [900, 900, 5000]
    assert pm.peak_search(profile, 250, 4, 0x4000)[:3] == (252, 900, 1800)

    profile[[70, 128]] = 5000
    assert pm.peak_search(profile, 64, 7, 0x4000)[0] == 70
    assert pm.peak_search(np.zeros(256, dtype=np.int64), 64, 7, 0x4000) == (64, 0, 0, False)
    assert pm.peak_search(np.zeros(256, dtype=np.int64), 200, 7, 0x4000)[:3] == (200, 0, 0)
    assert pm.peak_search(np.zeros(256, dtype=np.int64), 200, 8, 0x4000)[:3] == (200, 0, 0)

    two = np.zeros(256, dtype=np.int64)
    two[[10, 230, 100]] = [900, 900, 5000]
    assert pm.peak_search(two, 200, 7, 0x4000)[:3] == (230, 900, 1800)


# A window of 4 to 256 bins is taken, and window_log2 0, 1 or above 8 is a bad field that
# leaves the configuration, also in a long packet.
@pytest.mark.parametrize("extra", [0, 1])
def test_window_field_rule(extra):
    for window_log2 in range(16):
        model = pm.PrachModel()
        before = dict(vars(model.config))
        word = (0x1800 << 16) | (220 << 8) | window_log2
        beats = [(pm.PKT_DETECT << 28, 0), (word, 0)] + [(0x77777777, 0)] * extra
        beats[-1] = (beats[-1][0], 1)
        (_, echo), = model.packet(beats)
        status = (echo >> 52) & 0xF
        if 2 <= window_log2 <= 8:
            assert status == (pm.STATUS_LONG if extra else pm.STATUS_OK), window_log2
            assert (vars(model.config) != before) == (not extra), window_log2
        else:
            assert status == pm.STATUS_BAD_FIELD, window_log2
            assert vars(model.config) == before, window_log2


def test_detection_boundary():
    # peak 5000 over a window sum of 20000 is exactly 4.0 times the mean of 16 bins
    profile = np.zeros(256, dtype=np.int64)
    profile[8:24] = 1000
    profile[10] = 5000
    assert pm.peak_search(profile, 8, 4, 0x4000) == (10, 5000, 20000, False)
    assert pm.peak_search(profile, 8, 4, 0x3FFF)[3]

    profile[10] = 5001
    assert pm.peak_search(profile, 8, 4, 0x4000)[3]


def test_threshold_product_split():
    rng = np.random.default_rng(8)
    for _ in range(20000):
        threshold = int(rng.integers(0, 1 << 16))
        window_sum = int(rng.integers(0, 1 << 40))
        part = [threshold * ((window_sum >> (8 * i)) & 0xFF) for i in range(5)]
        low = part[0] + (part[1] << 8) + ((part[2] + (part[3] << 8)) & 0xFFFF) * (1 << 16)
        high = ((part[2] + (part[3] << 8)) >> 16) + part[4] + (low >> 32)
        assert (high << 32) + (low & 0xFFFFFFFF) == threshold * window_sum
        assert gen_cases.threshold_carry(threshold, window_sum) == (low >> 32 == 1)


# STAGE-ONE CORNERS

def sparse_estimate(values):
    words = gen_cases.sparse_samples(0, values)
    return pm.stage_one(pm.OccasionBuffer(()), np.asarray(words, dtype=np.int64))[0]


def test_tiny_sums_reach_estimate():
    samples = np.zeros(pm.PREAMBLE_SAMPLES, dtype=complex)
    for m, value in {100: 3, 1124: 3j, 1900: 2 - 1j, 2156: 1 + 2j, 2500: -4, 3012: 1 + 1j}.items():
        samples[m] = value
    re = samples.real.astype(np.int64)
    im = samples.imag.astype(np.int64)
    sums = [pm.correlate(re[:pm.PREAMBLE_SAMPLES - 256 * lag], im[:pm.PREAMBLE_SAMPLES - 256 * lag],
                         re[256 * lag:], im[256 * lag:]) for lag in (1, 2, 4)]
    assert sums == [(0, -5), (-4, 4), (0, -9)]

    # Lags 1 and 2 only pick the turn of lag 4, so only the lag-4 sum is this fine.
    estimate = pm.frequency_estimate(*(pm.angle(x, y) for x, y in sums))
    moved = sums[:2] + [(sums[2][0] + 8, sums[2][1])]
    assert pm.frequency_estimate(*(pm.angle(x, y) for x, y in moved)) != estimate


def test_each_lag2_product_reaches_estimate():
    products = {520: -10 - 1j, 1032: 1, 1792: 5 + 5j, 2304: 1}
    both = sparse_estimate(products)
    fft_file_only = sparse_estimate({m: v for m, v in products.items() if m < 1500})
    profile_file_only = sparse_estimate({m: v for m, v in products.items() if m > 1500})
    assert len({both, fft_file_only, profile_file_only}) == 3


def test_corners_detection_boundary():
    case = gen_cases.corners()
    beats = [w for w in case.words if w >> 36 == pm.ENTRY_BEAT]
    headers = [0] + [i + 1 for i, w in enumerate(beats[:-1]) if (w >> 32) & 1]
    detection = [beats[i + 1] & 0xFFFFFFFF for i in headers if (beats[i] >> 28) & 0xF == pm.PKT_DETECT]
    out = [w & ((1 << 64) - 1) for w in pm.simulate(case.words + [pm.ENTRY_END << 36]) if w >> 68 == pm.ENTRY_BEAT]
    first = [w for w in out if w >> 60 == pm.BEAT_PASS_A][-2:]
    peak = [w & 0xFFFFFFFF for w in out if w >> 60 == pm.BEAT_PASS_B][-2:]
    assert [(w >> 44) & 1 for w in first] == [1, 0]

    for index, (word, beat) in enumerate(zip(detection[-2:], first)):
        threshold = word >> 16
        window_sum = beat & ((1 << 40) - 1)
        scaled_peak = peak[index] << ((word & 0xF) + 12)
        assert (threshold - index) * window_sum < scaled_peak <= (threshold + 1 - index) * window_sum
    assert gen_cases.threshold_carry(detection[-1] >> 16, first[1] & ((1 << 40) - 1))


# TRANSACTIONS

def test_root_lengths_and_reset():
    model = pm.PrachModel()
    bins = [(b, 0) for b in gen_cases.root_bins(25)]
    header = [((pm.PKT_ROOT << 28) | 3, 0)]
    model.packet(header + bins[:-1] + [(bins[-1][0], 1)])
    assert model.loaded[3]

    echo = model.packet(header + bins[:99] + [(bins[99][0], 1)])
    assert not model.loaded[3]
    assert echo == [pm.echo_beat(pm.PKT_ROOT, pm.STATUS_SHORT, 3, 100, 0)]

    model.packet(header + bins[:-1] + [(bins[-1][0], 1)])
    model.reset()
    assert not any(model.loaded) and model.config.threshold == 0x4000


def test_reset_entry_length():
    case = gen_cases.Case("lengths", 0)
    case.reset(20)
    case.reset(10000, hold_ready_low=True, length=2)
    case.reset(5, length=7)
    assert [w >> 36 for w in case.words] == [pm.ENTRY_RESET] * 3
    assert [(w >> 33) & 7 for w in case.words] == [0, 2, 7]
    assert [(w >> 32) & 1 for w in case.words] == [0, 1, 0]
    assert [w & 0xFFFFFFFF for w in case.words] == [20, 10000, 5]
    assert [gen_cases.reset_length(w) for w in case.words] == [4, 2, 7]
    with pytest.raises(ValueError):
        case.reset(5, length=8)


# CASE FILES

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(p.name for p in tmp_path.glob("*.hex"))
    assert generated == sorted(name + kind for name in gen_cases.CASES for kind in (".in.hex", ".out.hex"))
    for name in generated:
        assert (tmp_path / name).read_bytes() == (ROOT / "tests" / "cases" / name).read_bytes(), name


# Resets of one and two cycles in reception, in stage two and under back-pressure, each followed
# by a configuration packet and a whole occasion report, after the reset case's own three, and
# a two-cycle reset in stage two before eight occasions on a new root.
def test_reset_short_case():
    cases = ROOT / "tests" / "cases"
    in_words = read_words(cases / "reset_short.in.hex")
    out_words = read_words(cases / "reset_short.out.hex")
    resets = [i for i, w in enumerate(in_words) if w >> 36 == pm.ENTRY_RESET]
    lengths = [((in_words[i] >> 33) & 7, (in_words[i] >> 32) & 1) for i in resets]
    assert lengths == [(0, 0), (0, 0), (0, 1), (1, 0), (2, 0), (1, 0), (2, 0), (1, 1), (2, 1), (2, 0)]

    config_types = (pm.PKT_ROOT, pm.PKT_GRID, pm.PKT_DETECT, pm.PKT_SETUP)
    for i in resets:
        assert in_words[i + 1] >> 36 == pm.ENTRY_BEAT
        assert (in_words[i + 1] >> 28) & 0xF in config_types

    boundaries = [i for i, w in enumerate(out_words) if w >> 68 in (pm.ENTRY_RESET, pm.ENTRY_END)]
    for start, end in zip(boundaries[3:], boundaries[4:]):
        kinds = [(w >> 60) & 0xF for w in out_words[start + 1:end]]
        assert kinds[0] == pm.BEAT_ECHO
        assert pm.BEAT_HEADER in kinds and pm.BEAT_TRAILER in kinds


# EXTENDED CASES
# Each extended case begins with the run whose place it takes in the bench. The tie cases' peaks
# follow the window-order rule.
TIE_CASES = {"fullscale_eco1": "fullscale", "config_eco1": "config", "syndrome_eco1": "syndrome"}
EXTENDED_CASES = {**TIE_CASES, "config_eco2": "config", "reset_short": "reset"}


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def peak_bins(out_words):
    beats = [w & ((1 << 64) - 1) for w in out_words if w >> 68 == pm.ENTRY_BEAT]
    return [(w >> 45) & 0xFF for w in beats if w >> 60 == pm.BEAT_PASS_A]


@pytest.mark.parametrize("case, run", EXTENDED_CASES.items())
def test_case_extends_run(case, run):
    cases = ROOT / "tests" / "cases"
    for kind in (".in.hex", ".out.hex"):
        words = read_words(cases / (case + kind))
        original = read_words(cases / (run + kind))
        assert len(words) > len(original)
        assert words[:len(original) - 1] == original[:-1], case + kind


# Bins 200 and 0 tie in window 200/7 across the wrap, as do 225 and 95 later.
def test_wrapping_ties():
    cases = ROOT / "tests" / "cases"
    expected = read_words(cases / "fullscale_eco1.out.hex")
    assert pm.simulate(read_words(cases / "fullscale_eco1.in.hex")) == expected
    assert peak_bins(expected) == [3, 64, 200, 225]


# Bins 209 and 86 tie in window 150/8, and bins 241 and 49 in window 180/7. Each time the bin
# with bit 7 set arrives later and must still win.
def test_late_ties():
    cases = ROOT / "tests" / "cases"
    expected = read_words(cases / "syndrome_eco1.out.hex")
    assert pm.simulate(read_words(cases / "syndrome_eco1.in.hex"), gen_cases.SYNDROME_FLIPS) == expected
    assert peak_bins(expected) == [7, 7, 209, 241]


# Bins 223 and 224 tie in window 112/7, which does not wrap, so the lower bin comes first.
def test_plain_tie():
    cases = ROOT / "tests" / "cases"
    expected = read_words(cases / "config_eco1.out.hex")
    assert pm.simulate(read_words(cases / "config_eco1.in.hex")) == expected
    assert peak_bins(expected) == [0, 0, 12, 30, 0, 0, 223]
