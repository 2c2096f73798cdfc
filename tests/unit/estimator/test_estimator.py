#!/usr/bin/env python3
# ============================================================================
# test_estimator.py : channel estimator against the reference model
# ============================================================================
"""Run sequences of estimations through the estimator testbench and compare
every tap, the noise figure and the counters with the reference model's
Estimator, together with the memory reads, pulses and cycle counts."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "units_blk"
HERE = Path(__file__).resolve().parent

sys.path.insert(0, str(ROOT / "model"))
from fde_model import Estimator, package_excess_span, point_of, word_levels  # noqa: E402

SOURCES = [
    ROOT / "rtl" / "fde_estimator_lane.sv",
    ROOT / "rtl" / "fde_estimator.sv",
    HERE / "estimator_tb.sv",
]
SCENARIOS = ("channel", "channel", "random", "extreme", "push")
SMALLEST = (0x77, 0x78, 0x87, 0x88)
CORNERS = (-2048, 2047)
# This period reaches the 24-bit limit within six estimations at every span
# from 8 to 24, so the first run of pushes is made with it.
FIRST_PUSH = (0x77, 0x87, 0x88)
FIRST_RUN = 8


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def package_copy(span, folder):
    text = (ROOT / "rtl" / "fde_pkg.sv").read_text()
    text, count = re.subn(r"(localparam\s+int\s+EXCESS_SPAN\s*=\s*)\d+", rf"\g<1>{span}", text)
    if count != 1:
        raise SystemExit("FAIL: EXCESS_SPAN not found in fde_pkg.sv")
    path = folder / "fde_pkg.sv"
    path.write_text(text)
    return path


def build(span, folder):
    package = package_copy(span, folder)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-Wall",
        "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
        "--top-module", "estimator_tb", "--Mdir", str(folder / "obj"), "-o", "estimator_tb",
        str(ROOT / "tests" / "unit" / "lint.vlt"), str(package),
    ] + [str(source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: verilator build failed, see {folder / 'build.log'}")


def run(folder, commands, response, seed):
    binary = folder / "obj" / "estimator_tb"
    command = [str(binary), f"+commands={commands}", f"+response={response}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise SystemExit("FAIL: testbench timed out")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: testbench exited with {result.returncode}, see {folder / 'run.log'}")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def known_points(decisions, modulation, valid):
    """Points x[m], m = 192-E .. 255, in r units."""
    word_i, word_q = word_levels()
    top = (2 << modulation) - 1
    points = []
    for byte in decisions:
        if valid:
            points.append(complex(point_of(2 * (byte & 15) - top, modulation),
                                  point_of(2 * (byte >> 4) - top, modulation)))
        else:
            points.append(0j)
    points += [complex(int(i) << 12, int(q) << 12) for i, q in zip(word_i, word_q)]
    return points


def received_word(scenario, span, points, rng):
    """Samples 224 .. 255 as 12-bit (I, Q) pairs."""
    if scenario == "random":
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)]
    if scenario == "extreme":
        levels = (-2048, 2047, -2047, 0)
        return [(rng.choice(levels), rng.choice(levels)) for _ in range(32)]
    taps = 33 + span
    channel = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.6 ** (l / 3) for l in range(taps)]
    channel[0] += 2.0
    scale = 0.5 / max(abs(h) for h in channel)
    samples = []
    for k in range(32):
        n = taps - 1 + k
        value = sum(channel[l] * points[n - l] for l in range(taps)) * scale / 8
        value += complex(rng.gauss(0, 20), rng.gauss(0, 20))
        samples.append((max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag)))))
    return samples


def make_commands(count, span, rng):
    """Commands for the bench and the matching list of model events."""
    lines = []
    events = []
    block = 0
    burst = 0
    push = None
    for number in range(count):
        # Push estimations come in runs with one stimulus, since the taps
        # climb over several. The first run starts from the cleared taps and
        # is long enough for every test to reach the 24-bit limit.
        if burst > 0:
            scenario = "push"
            burst -= 1
        elif number == 0:
            scenario = "push"
            burst = FIRST_RUN - 1
            push = (FIRST_PUSH, (rng.choice(CORNERS), rng.choice(CORNERS)))
        else:
            scenario = rng.choice(SCENARIOS)
            if scenario == "push":
                burst = rng.randint(4, 10)
                push = ([rng.choice(SMALLEST) for _ in range(3)], (rng.choice(CORNERS), rng.choice(CORNERS)))
        modulation = rng.randrange(4)
        valid = rng.random() < 0.75
        if scenario == "extreme":
            mu = rng.choice((0, 0, 1, 15))
        elif scenario == "random":
            mu = rng.randrange(16)
        else:
            mu = rng.randint(2, 7)
        slot = block % 2
        region = block % 2
        levels = 2 << modulation
        decisions = [rng.randrange(levels) | (rng.randrange(levels) << 4) for _ in range(32 + span)]
        if scenario == "push":
            # The smallest 256-QAM points in a period of three against a
            # full-scale corner keep the error large, and with no step shift
            # the signs drive some taps to the 24-bit limit.
            modulation, valid, mu = 3, True, 0
            decisions = [push[0][m % 3] for m in range(32 + span)]
            samples = [push[1]] * 32
        else:
            samples = received_word(scenario, span, known_points(decisions, modulation, valid), rng)

        for k, (value_i, value_q) in enumerate(samples):
            lines.append(f"ring {slot * 256 + 224 + k} {((value_q & 0xFFF) << 12) | (value_i & 0xFFF):06x}")
        for m, byte in enumerate(decisions):
            lines.append(f"dec {region * 256 + 192 - span + m} {byte:02x}")
        lines.append(f"wait {rng.randrange(40)}")

        if number > FIRST_RUN and rng.random() < 0.06:
            lines.append(f"abort {slot} {region} {int(valid)} {modulation} {mu} {rng.randint(1, 1500)}")
            events.append(("abort",))
        else:
            lines.append(f"estimate {slot} {region} {int(valid)} {modulation} {mu}")
            events.append(("estimate", samples, decisions if valid else None, modulation, mu, valid))
        lines.append("taps")
        events.append(("taps",))

        if number > FIRST_RUN and rng.random() < 0.04:
            lines.append(f"reset {rng.randint(1, 6)}")
            events.append(("reset",))
            lines.append("taps")
            events.append(("taps",))
        block += 1
    return lines, events


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
class CountingEstimator(Estimator):
    """The model's estimator, counting the tap updates that saturate."""

    clipped = 0

    def _update(self, eps_i, eps_q, v_i, v_q, shift, mu):
        before = (self.g_i.copy(), self.g_q.copy())
        super()._update(eps_i, eps_q, v_i, v_q, shift, mu)
        step_i = ((eps_i >> mu) * np.sign(v_i) + (eps_q >> mu) * np.sign(v_q)) << 3
        step_q = ((eps_q >> mu) * np.sign(v_i) - (eps_i >> mu) * np.sign(v_q)) << 3
        CountingEstimator.clipped += int(np.sum(before[0] + step_i != self.g_i))
        CountingEstimator.clipped += int(np.sum(before[1] + step_q != self.g_q))


def parse_response(path):
    groups = []
    current = None
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[-1] != "end" or not lines[0].startswith("sizes "):
        raise SystemExit("FAIL: testbench response is incomplete")
    lanes, sweep = (int(f) for f in lines[0].split()[1:])
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "tap":
            if current is None or current[0] != "taps":
                current = ["taps", {}, None]
                groups.append(current)
            current[1][int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "state":
            current[2] = (int(fields[1], 16), int(fields[2]), int(fields[3]), int(fields[4]))
            current = None
        elif fields[0] == "done":
            groups.append(["estimate"] + [int(f) for f in fields[1:]])
            current = None
        elif fields[0] in ("abort", "reset"):
            groups.append([fields[0]])
            current = None
        else:
            raise SystemExit(f"FAIL: bad response line: {line}")
    return (lanes, sweep), groups


def check(span, events, sizes, groups):
    taps = 33 + span
    failures = []
    durations = []
    # Load, 33 sweeps and a wait of up to one sweep for the tap rings to
    # come round, in clk_smp cycles from start to done.
    lanes, sweep = sizes
    longest = 4 * ((33 + lanes) * sweep + 5)
    if len(events) != len(groups):
        return [f"{len(groups)} response groups for {len(events)} commands"], durations, 0
    CountingEstimator.clipped = 0
    model = CountingEstimator(span)
    for number, (event, group) in enumerate(zip(events, groups)):
        if event[0] != group[0]:
            failures.append(f"event {number}: expected {event[0]}, seen {group[0]}")
            break
        if event[0] in ("abort", "reset"):
            model = CountingEstimator(span)
        elif event[0] == "estimate":
            _, samples, decisions, modulation, mu, valid = event
            r8_i = np.array([8 * s[0] for s in samples], dtype=np.int64)
            r8_q = np.array([8 * s[1] for s in samples], dtype=np.int64)
            model.estimate((r8_i, r8_q), decisions, modulation, mu)
            word_cycle, done_cycle, busy_fall, word_reads, dones, ring_reads, dec_reads, busy = group[1:]
            expected_reads = 32 + span if valid else 0
            if (word_reads, dones, ring_reads, dec_reads, busy) != (1, 1, 32, expected_reads, 0):
                failures.append(f"event {number}: pulses or reads {word_reads, dones, ring_reads, dec_reads, busy}")
            if not (0 < word_cycle < done_cycle and done_cycle - 2 <= busy_fall <= done_cycle):
                failures.append(f"event {number}: word_read at {word_cycle}, done at {done_cycle}, busy low {busy_fall}")
            if done_cycle > longest:
                failures.append(f"event {number}: done at {done_cycle}, later than {longest}")
            durations.append((done_cycle, word_cycle))
        else:
            values, state = group[1], group[2]
            h_i, h_q = model.taps()
            for l in range(taps):
                expected = ((int(h_q[l]) & 0xFFFF) << 16) | (int(h_i[l]) & 0xFFFF)
                seen = values.get(l)
                if seen != expected:
                    shown = "nothing" if seen is None else f"{seen:08x}"
                    failures.append(f"event {number}: tap {l} expected {expected:08x}, seen {shown}")
            expected_state = (model.noise, model.count, int(model.taps_valid), 0)
            if state != expected_state:
                failures.append(f"event {number}: state expected {expected_state}, seen {state}")
    return failures, durations, CountingEstimator.clipped


def run_span(span, count, seed):
    folder = BUILD / f"estimator_e{span}"
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed * 100 + span)
    lines, events = make_commands(count, span, rng)
    commands = folder / "commands.txt"
    response = folder / "response.txt"
    commands.write_text("\n".join(lines) + "\n")
    build(span, folder)
    run(folder, commands, response, seed)
    failures, durations, clipped = check(span, events, *parse_response(response))
    if clipped == 0:
        failures.append("no tap update reached the 24-bit limit")
    estimations = sum(1 for event in events if event[0] == "estimate")
    for line in failures[:10]:
        print(line)
    if durations:
        done = [d for d, _ in durations]
        word = [w for _, w in durations]
        print(f"E {span}: {estimations} estimations, start to done {min(done)} to {max(done)} clk_smp"
              f" ({min(done) / 4:.0f} to {max(done) / 4:.0f} clk_blk), start to word_read {min(word)} to {max(word)}"
              f" clk_smp, {clipped} saturated tap updates, {len(failures)} failures")
    return not failures and estimations > 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimations", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--span", type=int, action="append",
                        help="excess span to build for (default: the package value)")
    arguments = parser.parse_args(argv)

    spans = arguments.span or [package_excess_span(ROOT / "rtl" / "fde_pkg.sv")]
    results = [run_span(span, arguments.estimations, arguments.seed) for span in spans]
    if all(results):
        print("PASS")
        return 0
    print("FAIL")
    return 1


def test_estimator():
    assert main([]) == 0


if __name__ == "__main__":
    sys.exit(main())
