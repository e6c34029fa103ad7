import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import prach_model as pm  # noqa: E402

PATCH = ROOT / "eco" / "eco2.patch"
CASES = ROOT / "tests" / "cases"
CHANGED = ["model/gen_cases.py", "model/prach_model.py", "rtl/stream_in.sv"]
SAMPLES_ENTRIES = 1 + pm.OCCASION_SAMPLES

# echoes of the detection packets that config_eco2 adds, with window_log2 2, 8, 9, 3, 0,
# 1 (long), none (short) and 1
NEW_ECHOES = [pm.STATUS_OK, pm.STATUS_OK, pm.STATUS_BAD_FIELD, pm.STATUS_OK, pm.STATUS_BAD_FIELD,
              pm.STATUS_BAD_FIELD, pm.STATUS_SHORT, pm.STATUS_BAD_FIELD]
FROZEN_ECHOES = [pm.STATUS_OK, pm.STATUS_OK, pm.STATUS_BAD_FIELD, pm.STATUS_OK, pm.STATUS_OK,
                 pm.STATUS_LONG, pm.STATUS_SHORT, pm.STATUS_OK]

# The patched model runs in its own interpreter, because this one holds the frozen model
# under the same module names. Each row is window_log2, extra beats, status and whether the
# configuration changed.
RULE_SCRIPT = """
import json, sys
sys.path.insert(0, sys.argv[1])
import prach_model as pm
rows = []
for window_log2 in range(16):
    for extra in (0, 1):
        model = pm.PrachModel()
        before = dict(vars(model.config))
        word = (0x1800 << 16) | (220 << 8) | window_log2
        beats = [(pm.PKT_DETECT << 28, 0), (word, 0)] + [(0x77777777, 0)] * extra
        beats[-1] = (beats[-1][0], 1)
        (_, echo), = model.packet(beats)
        rows.append([window_log2, extra, (echo >> 52) & 0xF, vars(model.config) != before])
print(json.dumps(rows))
"""


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def beats(out_words):
    return [w & ((1 << 64) - 1) for w in out_words if w >> 68 == pm.ENTRY_BEAT]


def detection_echoes(out_words):
    echoes = [w for w in beats(out_words) if w >> 60 == pm.BEAT_ECHO]
    return [(w >> 52) & 0xF for w in echoes if (w >> 56) & 0xF == pm.PKT_DETECT]


def reports(out_words):
    """Peak bin, detection flag, window sum and peak of every computed pass."""
    found = []
    words = beats(out_words)
    for first, second in zip(words, words[1:]):
        if first >> 60 == pm.BEAT_PASS_A and (first >> 43) & 1:
            peak_bin, detect = (first >> 45) & 0xFF, (first >> 44) & 1
            found.append((peak_bin, detect, first & ((1 << 40) - 1), second & 0xFFFFFFFF))
    return found


def window_rule(folder):
    result = subprocess.run([sys.executable, "-c", RULE_SCRIPT, str(folder)],
                            check=True, capture_output=True, text=True)
    return json.loads(result.stdout)


def expected_rule(log2_bad):
    rows = []
    for window_log2 in range(16):
        bad = log2_bad(window_log2)
        rows.append([window_log2, 0, pm.STATUS_BAD_FIELD if bad else pm.STATUS_OK, not bad])
        rows.append([window_log2, 1, pm.STATUS_BAD_FIELD if bad else pm.STATUS_LONG, False])
    return rows


# PATCHED COPY

@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    copy = tmp_path_factory.mktemp("eco2")
    for folder in ("rtl", "model"):
        shutil.copytree(ROOT / folder, copy / folder, ignore=shutil.ignore_patterns("__pycache__"))
    assert PATCH.is_file(), "%s is missing" % PATCH
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "-d", str(copy), "-i", str(PATCH)],
                            stdin=subprocess.DEVNULL, capture_output=True, text=True)
    assert result.returncode == 0, "eco2.patch does not apply:\n" + result.stdout + result.stderr
    return copy


@pytest.fixture(scope="module")
def generated(patched, tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(patched / "model" / "gen_cases.py"), "--out", str(out)],
                   check=True, capture_output=True)
    return out


def test_patch_changes_parser_model_and_generator(patched):
    files = [p.relative_to(patched) for p in patched.rglob("*") if p.is_file() and "__pycache__" not in p.parts]
    changed = sorted(str(p) for p in files if (patched / p).read_bytes() != (ROOT / p).read_bytes())
    assert changed == CHANGED


def test_rtl_change_stays_in_field_check(patched):
    frozen = (ROOT / "rtl" / "stream_in.sv").read_text().splitlines()
    new = (patched / "rtl" / "stream_in.sv").read_text().splitlines()
    assert len(new) == len(frozen)
    lines = [(old, line) for old, line in zip(frozen, new) if old != line]
    assert len(lines) == 1
    assert "assign beat_field_bad" in lines[0][1] and "4'd2" in lines[0][1]


# WINDOW RULE

@pytest.mark.parametrize("model, log2_bad", [
    ("patched", lambda window_log2: not 2 <= window_log2 <= 8),
    ("frozen", lambda window_log2: window_log2 > 8),
])
def test_window_rule(patched, model, log2_bad):
    folder = patched / "model" if model == "patched" else ROOT / "model"
    assert window_rule(folder) == expected_rule(log2_bad)


# CASE FILES

def test_new_case_matches_patched_generator(generated):
    for kind in (".in.hex", ".out.hex"):
        name = "config_eco2" + kind
        assert (generated / name).read_bytes() == (CASES / name).read_bytes(), name


def test_old_cases_unchanged_by_patch(generated):
    frozen = sorted(name + kind for name in gen_cases.CASES for kind in (".in.hex", ".out.hex"))
    names = sorted(p.name for p in generated.glob("*.hex"))
    assert names == sorted(frozen + ["config_eco2.in.hex", "config_eco2.out.hex"])
    for name in frozen:
        assert (generated / name).read_bytes() == (CASES / name).read_bytes(), name


# config_eco2 is config_eco1 with detection packets ahead of its last samples packet.
def test_new_case_extends_config_eco1():
    words = read_words(CASES / "config_eco2.in.hex")
    original = read_words(CASES / "config_eco1.in.hex")
    head = len(original) - SAMPLES_ENTRIES - 1
    assert words[:head] == original[:head]
    assert words[-SAMPLES_ENTRIES - 1:] == original[-SAMPLES_ENTRIES - 1:]
    added = words[head:-SAMPLES_ENTRIES - 1]
    headers = [added[0]] + [word for previous, word in zip(added, added[1:]) if (previous >> 32) & 1]
    assert [(word >> 28) & 0xF for word in headers] == [pm.PKT_DETECT] * len(NEW_ECHOES)
    assert (added[-1] >> 32) & 1


def test_new_case_echoes():
    echoes = detection_echoes(read_words(CASES / "config_eco2.out.hex"))
    assert echoes[-len(NEW_ECHOES):] == NEW_ECHOES


# Window 220/3 holds the tie of bins 223 and 224 and detects. Release 1.3.0 keeps window 100/1
# of the last packet instead, where bin 100 wins and nothing is detected.
def test_frozen_model_differs_in_last_occasion():
    expected = read_words(CASES / "config_eco2.out.hex")
    frozen = pm.simulate(read_words(CASES / "config_eco2.in.hex"))
    assert frozen != expected
    assert detection_echoes(frozen)[-len(FROZEN_ECHOES):] == FROZEN_ECHOES
    assert reports(expected)[-1] == (223, 1, 17697, 3645)
    assert reports(frozen)[-1] == (100, 0, 2438, 1420)
    assert reports(frozen)[:-1] == reports(expected)[:-1]
