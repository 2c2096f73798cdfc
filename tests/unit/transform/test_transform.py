#!/usr/bin/env python3
# ============================================================================
# test_transform.py : transform engine against the reference model
# ============================================================================
"""Run random frames through the engine testbench and compare every output
point, its cycle and its frame fields with the reference model."""

import argparse
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "transform"
HERE = Path(__file__).resolve().parent
LINT_CONFIG = ROOT / "tests" / "unit" / "lint.vlt"

sys.path.insert(0, str(ROOT / "model"))
from fde_model import transform  # noqa: E402

KINDS = {0: "forward", 1: "channel", 2: "inverse"}
SOURCES = [
    ROOT / "rtl" / "fde_twiddle_rom.sv",
    ROOT / "rtl" / "fde_transform_tracker.sv",
    ROOT / "rtl" / "fde_transform_delay.sv",
    ROOT / "rtl" / "fde_transform_delay_sram.sv",
    ROOT / "rtl" / "fde_transform_stage.sv",
    ROOT / "rtl" / "fde_transform_rotator.sv",
    ROOT / "rtl" / "fde_transform.sv",
    ROOT / "rtl" / "fde_sram_256x32.sv",
    ROOT / "tests" / "models" / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    HERE / "transform_tb.sv",
]

# Gaps around each stage delay and around the engine delay, besides the
# random ones.
STAGE_GAPS = [1, 2, 3, 31, 32, 33, 63, 64, 65, 127, 128, 129, 255, 256, 257]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def package(depth):
    # With --depth the bench reads a copy of fde_pkg with another
    # TRANSFORM_DEPTH. The repository's package is never changed.
    path = ROOT / "rtl" / "fde_pkg.sv"
    text = path.read_text()
    pattern = r"(localparam\s+int\s+TRANSFORM_DEPTH\s*=\s*)(\d+)(\s*;)"
    match = re.search(pattern, text)
    if match is None:
        raise SystemExit("FAIL: TRANSFORM_DEPTH not found in fde_pkg.sv")
    if depth is None:
        return path, 256 + int(match.group(2))
    copy = BUILD / "package" / "fde_pkg.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(re.sub(pattern, rf"\g<1>{depth}\g<3>", text))
    return copy, 256 + depth


def frame_points(kind, pattern, rng):
    if pattern == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    if pattern == "extreme":
        levels = (-32768, -32767, 32767, 0)
        return [(rng.choice(levels), rng.choice(levels)) for _ in range(256)]
    if pattern == "sparse":
        points = [(0, 0)] * 256
        for _ in range(rng.randint(1, 4)):
            points[rng.randrange(256)] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        return points
    if kind == 0:
        return [(8 * rng.randint(-2048, 2047), 8 * rng.randint(-2048, 2047)) for _ in range(256)]
    if kind == 1:
        taps = 33 + rng.randint(8, 24)
        return [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) if t < taps else (0, 0) for t in range(256)]
    return [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(256)]


def make_frames(count, delay, rng):
    edge_gaps = STAGE_GAPS + [delay - 1, delay, delay + 1]
    frames = []
    for number in range(count):
        kind = rng.choice(list(KINDS))
        pattern = rng.choice(("natural", "natural", "full", "extreme", "sparse"))
        if number < len(edge_gaps):
            gap = edge_gaps[number]
        elif rng.random() < 0.5:
            gap = 0
        else:
            gap = rng.choice((rng.randint(1, 16), rng.randint(1, 400)))
        frames.append({"kind": kind, "tag": rng.randrange(16), "gap": gap, "points": frame_points(kind, pattern, rng)})
    rng.shuffle(frames)
    frames[0]["gap"] = 0
    return frames


def write_stimulus(path, frames, delay, rng):
    cycle = 0
    with path.open("w") as stimulus:
        for frame in frames:
            for _ in range(frame["gap"]):
                stimulus.write(f"0 {rng.randrange(3)} {rng.randrange(16)} {rng.getrandbits(32):08x}\n")
                cycle += 1
            # The kind and tag are only valid with in_start, so every other
            # point carries random ones.
            frame["start"] = cycle
            for t, (real, imag) in enumerate(frame["points"]):
                word = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
                if t == 0:
                    stimulus.write(f"1 {frame['kind']} {frame['tag']} {word:08x}\n")
                else:
                    stimulus.write(f"0 {rng.randrange(3)} {rng.randrange(16)} {word:08x}\n")
                cycle += 1
        for _ in range(delay + 16):
            stimulus.write(f"0 0 0 {rng.getrandbits(32):08x}\n")
            cycle += 1
    return cycle


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def build(package_file):
    # The macro model is outside this lint, and port 0 read data is unused.
    waivers = BUILD / "waivers.vlt"
    waivers.write_text('`verilator_config\n'
                       f'lint_off -file "{ROOT / "tests" / "models"}/*"\n'
                       'lint_off -rule UNUSEDSIGNAL -file "*transform_tb.sv" -match "*dout0*"\n')
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "--x-assign", "unique",
        "-Wall", "-j", "2", "--build-jobs", "2", "--top-module", "transform_tb", "--Mdir", str(BUILD / "obj"),
        "--x-initial", "unique", "-o", "transform_tb", str(LINT_CONFIG), str(waivers),
    ] + [str(package_file)] + [str(source) for source in SOURCES]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"FAIL: verilator did not run: {error}")
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: verilator build failed, see {BUILD / 'build.log'}")


def run(stimulus, response):
    binary = BUILD / "obj" / "transform_tb"
    command = [str(binary), f"+stimulus={stimulus}", f"+response={response}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"FAIL: testbench did not run: {error}")
    (BUILD / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: testbench exited with {result.returncode}, see {BUILD / 'run.log'}")


def read_response(path, cycles):
    outputs = {}
    end = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "end":
            end = int(fields[1])
            continue
        if len(fields) != 5:
            raise SystemExit(f"FAIL: bad response line: {line}")
        outputs[int(fields[0])] = (int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16))
    if end != cycles:
        raise SystemExit(f"FAIL: testbench ran {end} cycles of {cycles}")
    return outputs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(frames, outputs, delay):
    matched = Counter()
    failed = Counter()
    expected_cycles = set()
    reported = 0
    for frame in frames:
        points_i = [point[0] for point in frame["points"]]
        points_q = [point[1] for point in frame["points"]]
        result_i, result_q = transform(points_i, points_q, KINDS[frame["kind"]])
        good = True
        for t, (real, imag) in enumerate(zip(result_i.tolist(), result_q.tolist())):
            cycle = frame["start"] + t + delay
            expected_cycles.add(cycle)
            word = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
            expected = (t, frame["kind"], frame["tag"], word)
            seen = outputs.get(cycle)
            if seen != expected:
                good = False
                if reported < 10:
                    print(f"mismatch at cycle {cycle}: expected {expected}, seen {seen}")
                    reported += 1
        (matched if good else failed)[KINDS[frame["kind"]]] += 1
    extra = sorted(set(outputs) - expected_cycles)
    return matched, failed, extra


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, help="TRANSFORM_DEPTH to build with instead of the package value")
    arguments = parser.parse_args(argv)

    BUILD.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    package_file, delay = package(arguments.depth)
    frames = make_frames(arguments.frames, delay, rng)
    stimulus = BUILD / "stimulus.txt"
    response = BUILD / "response.txt"
    cycles = write_stimulus(stimulus, frames, delay, rng)

    build(package_file)
    run(stimulus, response)
    outputs = read_response(response, cycles)
    matched, failed, extra = check(frames, outputs, delay)

    back_to_back = sum(1 for frame in frames if frame["gap"] == 0)
    print(f"seed {arguments.seed}, {len(frames)} frames ({back_to_back} back to back), {cycles} cycles, delay {delay}")
    for kind in KINDS.values():
        print(f"{kind:8} matched {matched[kind]:4} failed {failed[kind]:4}")
    if extra:
        print(f"{len(extra)} outputs outside any frame, first at cycle {extra[0]}")
    if failed or extra or not frames:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def test_transform():
    assert main([]) == 0


if __name__ == "__main__":
    sys.exit(main())
