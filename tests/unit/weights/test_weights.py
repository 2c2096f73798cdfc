#!/usr/bin/env python3
# ============================================================================
# test_weights.py : weight computer against the reference model
# ============================================================================
"""Run channel frames through the weight computer testbench and compare every
weight, and the clk_blk edges of its read and write, with the reference
model's weight()."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "units_blk" / "weights"
HERE = Path(__file__).resolve().parent

sys.path.insert(0, str(ROOT / "model"))
from fde_model import weight  # noqa: E402

SOURCES = [
    ROOT / "rtl" / "fde_pkg.sv",
    ROOT / "rtl" / "fde_reciprocal.sv",
    ROOT / "rtl" / "fde_weights.sv",
    HERE / "weights_tb.sv",
]
PATTERNS = ("channel", "channel", "full", "small", "extreme", "zero")


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def package_depth():
    text = (ROOT / "rtl" / "fde_pkg.sv").read_text()
    match = re.search(r"WEIGHTS_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit("FAIL: WEIGHTS_DEPTH not found in fde_pkg.sv")
    return int(match.group(1))


def build():
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-Wall",
        "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
        "--top-module", "weights_tb", "--Mdir", str(BUILD / "obj"), "-o", "weights_tb",
        str(ROOT / "tests" / "unit" / "lint.vlt"),
    ] + [str(source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: verilator build failed, see {BUILD / 'build.log'}")


def run(commands, response, seed):
    binary = BUILD / "obj" / "weights_tb"
    command = [str(binary), f"+commands={commands}", f"+response={response}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise SystemExit("FAIL: testbench timed out")
    (BUILD / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: testbench exited with {result.returncode}, see {BUILD / 'run.log'}")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def channel_bins(pattern, rng):
    if pattern == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    if pattern == "small":
        return [(rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(256)]
    if pattern == "extreme":
        levels = (-32768, 32767, -1, 0, 1)
        return [(rng.choice(levels), rng.choice(levels)) for _ in range(256)]
    if pattern == "zero":
        return [(0, 0) if rng.random() < 0.5 else (rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(256)]
    gain = rng.choice((200, 1024, 4000, 12000))
    return [(round(rng.gauss(0, gain)), round(rng.gauss(0, gain))) for _ in range(256)]


def noise_figure(pattern, rng):
    if pattern in ("small", "zero"):
        return rng.choice((0, 0, rng.randrange(32), rng.randrange(1 << 12)))
    return rng.choice((0, rng.randrange(1 << 32), (1 << 32) - 1, rng.randrange(1 << 24), rng.randrange(1 << 16)))


def make_commands(count, rng):
    lines = []
    events = []
    for number in range(count):
        pattern = rng.choice(PATTERNS)
        bins = [(min(max(i, -32768), 32767), min(max(q, -32768), 32767)) for i, q in channel_bins(pattern, rng)]
        noise = noise_figure(pattern, rng)
        for k, (value_i, value_q) in enumerate(bins):
            lines.append(f"chan {k} {((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF):08x}")
        lines.append(f"noise {noise:08x}")
        lines.append(f"wait {rng.randrange(12)}")
        if number > 0 and rng.random() < 0.1:
            lines.append(f"abort {rng.randint(1, 900)}")
            events.append(("abort",))
            lines.append(f"noise {noise:08x}")
        lines.append("start 0")
        events.append(("start", bins, noise))
    return lines, events


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def parse_response(path):
    groups = []
    current = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit("FAIL: testbench response is incomplete")
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "bin":
            current[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4], 16))
        elif fields[0] == "count":
            groups.append(("start", current, int(fields[1]), int(fields[2])))
            current = {}
        elif fields[0] == "abort":
            groups.append(("abort", int(fields[1])))
        else:
            raise SystemExit(f"FAIL: bad response line: {line}")
    return groups


def check(events, groups, depth):
    failures = []
    zero_bins = 0
    if len(events) != len(groups):
        return [f"{len(groups)} response groups for {len(events)} commands"], 0
    for number, (event, group) in enumerate(zip(events, groups)):
        if event[0] != group[0]:
            failures.append(f"event {number}: expected {event[0]}, seen {group[0]}")
            break
        if event[0] == "abort":
            if group[1] != 0:
                failures.append(f"event {number}: {group[1]} writes after the reset")
            continue
        _, bins, noise = event
        _, seen, reads, writes = group
        w_i, w_q = weight([b[0] for b in bins], [b[1] for b in bins], noise >> 5)
        if (reads, writes) != (256, 256):
            failures.append(f"event {number}: {reads} reads and {writes} writes")
        for k in range(256):
            expected = (k + 2, k + 2 + depth, ((int(w_q[k]) & 0xFFFF) << 16) | (int(w_i[k]) & 0xFFFF))
            zero_bins += bins[k] == (0, 0) and noise >> 5 == 0
            if seen.get(k) != expected:
                failures.append(f"event {number}: bin {k} expected {expected}, seen {seen.get(k)}")
    return failures, zero_bins


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    BUILD.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    depth = package_depth()
    lines, events = make_commands(arguments.frames, rng)
    commands = BUILD / "commands.txt"
    response = BUILD / "response.txt"
    commands.write_text("\n".join(lines) + "\n")

    build()
    run(commands, response, arguments.seed)
    failures, zero_bins = check(events, parse_response(response), depth)
    for line in failures[:10]:
        print(line)
    frames = sum(1 for event in events if event[0] == "start")
    aborts = len(events) - frames
    print(f"seed {arguments.seed}, {frames} frames, {aborts} resets in mid-frame, {zero_bins} bins with D = 0,"
          f" read at edge k + 2 and written at edge k + {2 + depth}, {len(failures)} failures")
    if failures or frames == 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def test_weights():
    assert main([]) == 0


if __name__ == "__main__":
    sys.exit(main())
