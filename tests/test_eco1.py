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

PATCH = ROOT / "eco" / "eco1.patch"
CASES = ROOT / "tests" / "cases"
# each ECO case and the run whose case it extends
NEW_CASES = {"fullscale_eco1": "fullscale", "config_eco1": "config", "syndrome_eco1": "syndrome"}

# The patched model runs in its own interpreter, because this one holds the frozen model
# under the same module names.
PEAK_SCRIPT = """
import json, sys
import numpy as np
sys.path.insert(0, sys.argv[1])
import prach_model as pm
zero = np.zeros(256, dtype=np.int64)
two = zero.copy()
two[[10, 230, 100]] = [900, 900, 5000]
windows = [(zero, 200, 7), (zero, 200, 8), (zero, 64, 7), (two, 200, 7)]
print(json.dumps([pm.peak_search(profile, start, log2, 0x4000)[:3] for profile, start, log2 in windows]))
"""


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def peak_bins(out_words):
    beats = [w & ((1 << 64) - 1) for w in out_words if w >> 68 == pm.ENTRY_BEAT]
    return [(w >> 45) & 0xFF for w in beats if w >> 60 == pm.BEAT_PASS_A]


# PATCHED COPY

@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    copy = tmp_path_factory.mktemp("eco1")
    for folder in ("rtl", "model"):
        shutil.copytree(ROOT / folder, copy / folder, ignore=shutil.ignore_patterns("__pycache__"))
    assert PATCH.is_file(), "%s is missing" % PATCH
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "-d", str(copy), "-i", str(PATCH)],
                            stdin=subprocess.DEVNULL, capture_output=True, text=True)
    assert result.returncode == 0, "eco1.patch does not apply:\n" + result.stdout + result.stderr
    return copy


@pytest.fixture(scope="module")
def generated(patched, tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(patched / "model" / "gen_cases.py"), "--out", str(out)],
                   check=True, capture_output=True)
    return out


def test_patch_touches_rtl_and_model(patched):
    for folder in ("rtl", "model"):
        changed = [p.name for p in (patched / folder).iterdir()
                   if p.is_file() and p.read_bytes() != (ROOT / folder / p.name).read_bytes()]
        assert changed, folder


# CASE FILES

@pytest.mark.parametrize("case", NEW_CASES)
def test_new_case_matches_patched_generator(generated, case):
    for kind in (".in.hex", ".out.hex"):
        name = case + kind
        assert (generated / name).read_bytes() == (CASES / name).read_bytes(), name


def test_old_cases_unchanged_by_patch(generated):
    frozen = sorted(name + kind for name in gen_cases.CASES for kind in (".in.hex", ".out.hex"))
    names = sorted(p.name for p in generated.glob("*.hex"))
    assert names == sorted(frozen + [case + kind for case in NEW_CASES for kind in (".in.hex", ".out.hex")])
    for name in frozen:
        assert (generated / name).read_bytes() == (CASES / name).read_bytes(), name


@pytest.mark.parametrize("case, run", NEW_CASES.items())
def test_new_case_extends_run(case, run):
    for kind in (".in.hex", ".out.hex"):
        words = read_words(CASES / (case + kind))
        original = read_words(CASES / (run + kind))
        assert len(words) > len(original)
        assert words[:len(original) - 1] == original[:-1], case + kind


@pytest.mark.parametrize("run", NEW_CASES.values())
def test_frozen_generator_keeps_run(run, tmp_path):
    gen_cases.generate(gen_cases.CASES[run], tmp_path)
    for kind in (".in.hex", ".out.hex"):
        name = run + kind
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_frozen_model_differs_on_wrapping_ties():
    in_words = read_words(CASES / "fullscale_eco1.in.hex")
    expected = read_words(CASES / "fullscale_eco1.out.hex")
    frozen = pm.simulate(in_words)
    assert frozen != expected
    assert peak_bins(expected) == [3, 64, 200, 225]
    assert peak_bins(frozen) == [3, 64, 0, 95]


# Bins 209 and 86 tie in window 150/8, and bins 241 and 49 in window 180/7. Each time the bin
# with bit 7 set arrives later and must still win.
def test_frozen_model_differs_on_late_ties():
    in_words = read_words(CASES / "syndrome_eco1.in.hex")
    expected = read_words(CASES / "syndrome_eco1.out.hex")
    frozen = pm.simulate(in_words, gen_cases.SYNDROME_FLIPS)
    assert frozen != expected
    assert peak_bins(expected) == [7, 7, 209, 241]
    assert peak_bins(frozen) == [7, 7, 86, 49]


# Bins 223 and 224 tie in window 112/7, which does not wrap, so both rules pick bin 223.
def test_frozen_model_agrees_on_plain_tie():
    in_words = read_words(CASES / "config_eco1.in.hex")
    expected = read_words(CASES / "config_eco1.out.hex")
    assert pm.simulate(in_words) == expected
    assert peak_bins(expected) == [0, 0, 12, 30, 0, 0, 223]


# PEAK SEARCH

@pytest.mark.parametrize("model, bins", [
    ("patched", [200, 200, 64, 230]),
    ("frozen", [0, 0, 64, 10]),
])
def test_peak_tie_rule(patched, model, bins):
    folder = patched / "model" if model == "patched" else ROOT / "model"
    result = subprocess.run([sys.executable, "-c", PEAK_SCRIPT, str(folder)],
                            check=True, capture_output=True, text=True)
    found = json.loads(result.stdout)
    assert [row[0] for row in found] == bins
    assert [row[1:] for row in found] == [[0, 0], [0, 0], [0, 0], [900, 1800]]
