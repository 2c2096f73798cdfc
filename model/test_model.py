# =============================================================================
# test_model.py : checks of the reference model and the vectors
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import fde_model as fde
import generate_vectors as vectors

MODEL = Path(__file__).resolve().parent
GENERATOR = MODEL / "generate_vectors.py"
CASES = MODEL.parent / "tests" / "cases"


# =============================================================================
# Transform against numpy.fft
# =============================================================================
def random_frame(rng, kind, amplitude):
    points_i = rng.integers(-amplitude, amplitude, fde.BLOCK)
    points_q = rng.integers(-amplitude, amplitude, fde.BLOCK)
    if kind == "channel":
        points_i[fde.taps_count(24):] = 0
        points_q[fde.taps_count(24):] = 0
    return points_i, points_q


# Tolerances are in output LSBs. The channel and inverse frames carry early
# rounding through unscaled stages, so their error is a few LSBs.
@pytest.mark.parametrize("kind, amplitude, reference, rms_limit, peak_limit", [
    ("forward", 16384, lambda x: np.fft.fft(x) / 256, 1.5, 6),
    ("channel", 8192, lambda x: np.fft.fft(x) / 8, 6, 40),
    ("inverse", 96, lambda x: np.fft.ifft(x) * 256, 4.5, 20),
])
def test_transform_matches_numpy(kind, amplitude, reference, rms_limit, peak_limit):
    rng = np.random.default_rng(256)
    squared = []
    peak = 0.0
    for _ in range(100):
        points_i, points_q = random_frame(rng, kind, amplitude)
        out_i, out_q = fde.natural_order(*fde.transform(points_i, points_q, kind))
        error = np.abs(out_i + 1j * out_q - reference(points_i + 1j * points_q))
        squared.append(np.mean(error ** 2))
        peak = max(peak, error.max())
    rms = np.sqrt(np.mean(squared))
    print(f"{kind}: rms error {rms:.2f}, peak {peak:.2f} LSB")
    assert rms < rms_limit
    assert peak < peak_limit


def test_transform_output_order():
    impulse_i = np.zeros(fde.BLOCK, dtype=np.int64)
    impulse_q = np.zeros(fde.BLOCK, dtype=np.int64)
    impulse_i[1] = 256 * 64
    out_i, out_q = fde.transform(impulse_i, impulse_q, "forward")
    t = np.arange(fde.BLOCK)
    angle = 2 * np.pi * fde.BITREV8[t] / fde.BLOCK
    assert np.max(np.abs(out_i - 64 * np.cos(angle))) <= 2
    assert np.max(np.abs(out_q + 64 * np.sin(angle))) <= 2


# =============================================================================
# Weights and block model
# =============================================================================
def test_weight_is_mmse():
    rng = np.random.default_rng(5)
    hs_i = rng.integers(-4000, 4000, fde.BLOCK)
    hs_q = rng.integers(-4000, 4000, fde.BLOCK)
    w_i, w_q = fde.weight(hs_i, hs_q, 20000)
    exact = 2 ** 23 * (hs_i - 1j * hs_q) / (hs_i ** 2 + hs_q ** 2 + 20000)
    assert np.max(np.abs(w_i + 1j * w_q - exact) / np.abs(exact)) < 0.003


def test_first_output_block_is_three():
    configs = [fde.BlockConfig()] * 6
    link = vectors.simulate_link(11, 16, configs, 30.0)
    records = fde.Equalizer(16).run(link.blocks, configs)
    assert [record.output is not None for record in records] == [False] * 3 + [True] * 3
    assert all(len(record.output) == fde.DATA for record in records[3:])


# =============================================================================
# Committed vectors
# =============================================================================
def run_generator(*arguments):
    return subprocess.run([sys.executable, str(GENERATOR), "--check", *arguments],
                          capture_output=True, text=True, timeout=600)


def test_vectors_match_generator():
    result = run_generator()
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "vectors match the generator" in result.stdout


def test_check_fails_on_changed_vector(tmp_path):
    cases = tmp_path / "cases"
    shutil.copytree(CASES, cases)
    expected = cases / "main" / "expected.hex"
    lines = expected.read_text().splitlines(keepends=True)
    word = int(lines[100], 16) ^ 1
    lines[100] = f"{word:09x}\n"
    expected.write_text("".join(lines))

    result = run_generator("--cases", str(cases), "--output", str(tmp_path / "generated"))
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert f"differs from the generator: {expected}" in result.stdout
