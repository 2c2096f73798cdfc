#!/usr/bin/env python3
# =============================================================================
# schedule.py : frame schedule offsets and margins of the sequencer
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "fde_pkg.sv"
SEQUENCER = ROOT / "rtl" / "fde_sequencer.sv"

PACKAGE_NAMES = ("EXCESS_SPAN", "TRANSFORM_DEPTH", "WEIGHTING_DEPTH", "WEIGHTS_DEPTH", "SLICER_LEAD",
                 "SLICER_DECISION", "SLICER_WRITE", "WEIGHTS_LEAD", "REGENERATOR_DEPTH", "ESTIMATOR_DEPTH",
                 "OUTPUT_DEPTH", "TAIL_LANES", "ESTIMATOR_LANES", "ESTIMATOR_SWEEP", "ESTIMATOR_DURATION")
SEQUENCER_NAMES = ("FEED_DEPTH",)

BLOCK = 256
WORD_RESUME = 244
PERIOD = 2048
LOOP_LIMIT = 288


# =============================================================================
# Constants from the RTL
# =============================================================================
def read_constants(path, names):
    if not path.is_file():
        raise SystemExit(f"error: {path} is missing")
    text = path.read_text()
    values = {}
    for name in names:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise SystemExit(f"error: no integer localparam {name} in {path}")
        values[name] = int(match.group(1))
    return values


# The package's integer constants are evaluated in order, so that a changed
# value also changes every constant derived from it. Division is on positive
# integers, where SystemVerilog and Python floor division agree.
def package_constants(path, names, replaced):
    if not path.is_file():
        raise SystemExit(f"error: {path} is missing")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        if name in replaced:
            values[name] = replaced[name]
            continue
        if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
            raise SystemExit(f"error: cannot evaluate {name} = {expression} in {path}")
        try:
            values[name] = int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, ZeroDivisionError) as error:
            raise SystemExit(f"error: cannot evaluate {name} = {expression} in {path}: {error}")
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"error: no integer localparam {', '.join(missing)} in {path}")
    return {name: values[name] for name in names}


# =============================================================================
# Arithmetic (the constant functions of fde_sequencer)
# =============================================================================
def bitrev8(value):
    return int(f"{value & 255:08b}"[::-1], 2)


def phase_align(cycle):
    return (cycle + 3) // 4 * 4


def sweep_address(span, position):
    return (212 - 2 * span + position) % BLOCK


# Lane l of the regenerator takes decisions l to E-1 and forms, for decision
# m, one product for each of its accumulators n <= m, one product a clk_blk
# cycle. It starts with decision l, but not before the clk_blk cycle after
# decision 0 opens the sweep, which is when decision 2 comes. Decisions come
# two a clk_blk cycle, so a started lane never waits. The bound counts from
# the first cycle of the last tail decision.
def regeneration_bound(span, lanes, depth):
    rows = (span + lanes - 1) // lanes
    bound = 0
    for lane in range(lanes):
        accumulators = [row * lanes + (lane if row % 2 == 0 else lanes - 1 - lane) for row in range(rows)]
        products = sum(span - n for n in accumulators if n < span)
        bound = max(bound, depth - 2 * (span - 1 - max(lane, 2)) + 4 * products)
    return bound


def next_phase(cycle, phase):
    return cycle + (phase - cycle) % 4


def schedule(figures):
    span = figures["EXCESS_SPAN"]
    delay = BLOCK + figures["TRANSFORM_DEPTH"]
    weighting_depth = figures["WEIGHTING_DEPTH"]
    weights_depth = figures["WEIGHTS_DEPTH"]
    lead = figures["SLICER_LEAD"]
    decision = figures["SLICER_DECISION"]
    write = figures["SLICER_WRITE"]
    weights_lead = figures["WEIGHTS_LEAD"]
    feed_depth = figures["FEED_DEPTH"]
    taps = 33 + span
    products = span * (span + 1) // 2
    lanes = figures["TAIL_LANES"]
    tail_positions = 12 + span
    pass2_positions = tail_positions + (BLOCK - WORD_RESUME) + (212 - span)

    bitrev_lag = max(bitrev8(k) - k for k in range(BLOCK))
    bitrev_lead = max(k - bitrev8(k) for k in range(BLOCK))
    sweep_lag = max(bitrev8(sweep_address(span, i)) - 2 * i for i in range(tail_positions))
    regeneration = regeneration_bound(span, lanes, figures["REGENERATOR_DEPTH"])
    estimation = 4 * figures["ESTIMATOR_DURATION"]

    o = {}
    o["FORWARD_1"] = feed_depth
    o["CHANNEL"] = o["FORWARD_1"] + BLOCK
    o["NOISE_LOAD"] = o["CHANNEL"] + BLOCK - 1
    o["WEIGHTING_1"] = phase_align(max(o["FORWARD_1"] + delay + bitrev_lag, o["CHANNEL"] + BLOCK - weighting_depth))
    o["INVERSE_1"] = o["WEIGHTING_1"] + weighting_depth
    o["SWEEP_1"] = phase_align(o["INVERSE_1"] + delay + sweep_lag + 1 - lead)
    o["TENTATIVE_DONE"] = o["SWEEP_1"] + lead + 2 * (tail_positions - 1) + decision
    o["TENTATIVE_COMPLETE"] = o["TENTATIVE_DONE"] + regeneration
    o["FORWARD_2"] = max(o["INVERSE_1"] + BLOCK,
                         o["TENTATIVE_COMPLETE"] - (BLOCK - 1 - span),
                         o["WEIGHTING_1"] + 2 - delay + bitrev_lead)
    o["RELEASE"] = o["FORWARD_2"] + BLOCK
    o["WEIGHTING_2"] = phase_align(o["FORWARD_2"] + delay + bitrev_lag)
    o["INVERSE_2"] = o["WEIGHTING_2"] + weighting_depth
    o["WEIGHTS_START"] = phase_align(o["WEIGHTING_2"] + 2 - weights_lead - 4 * weights_depth)
    o["SWEEP_2"] = phase_align(o["INVERSE_2"] + delay + BLOCK - lead)
    o["FINAL_DONE"] = o["SWEEP_2"] + lead + 2 * (tail_positions - 1) + decision
    o["FINAL_COMPLETE"] = o["FINAL_DONE"] + regeneration
    o["SWEEP_2_END"] = o["SWEEP_2"] + lead + 2 * (pass2_positions - 1) + write
    # Once the last write-back is in, the output reads a symbol every cycle:
    # symbol 211-E and the 12 + E symbols that the sweep took first.
    o["DRAINED"] = o["SWEEP_2_END"] + 1 + tail_positions + figures["OUTPUT_DEPTH"]
    o["WEIGHTS_END"] = o["WEIGHTS_START"] + weights_lead + 4 * (BLOCK - 1 + weights_depth)
    o["ESTIMATE_READY"] = phase_align(o["SWEEP_2_END"] + 1)
    # The checks time the last u_wgt write by the counter, so it rests past it.
    o["END"] = phase_align(max(o["ESTIMATE_READY"], o["WEIGHTS_END"] + 5, o["FINAL_COMPLETE"] + 1))

    def chan_read(k):
        return o["WEIGHTS_START"] + weights_lead + 4 * k

    def wgt_write(k):
        return chan_read(k) + 4 * weights_depth

    pass1_reads = [(i, sweep_address(span, i)) for i in range(tail_positions)]

    # an estimation starts in the phase-0 cycle after the phase-3 cycle that
    # finds both the final decisions and the next channel frame's taps taken
    estimate_start = max(next_phase(o["ESTIMATE_READY"], 3),
                         PERIOD + next_phase(o["NOISE_LOAD"] + 1, 3)) + 1

    # every margin is in clk_smp cycles and must not be negative
    m = {}
    m["u_freq pass 1 read after write"] = min(
        o["WEIGHTING_1"] + 1 + k - (o["FORWARD_1"] + delay + bitrev8(k)) - 1 for k in range(BLOCK))
    m["u_freq pass 2 write after pass 1 read"] = min(
        o["FORWARD_2"] + delay + bitrev8(k) - (o["WEIGHTING_1"] + 1 + k) - 1 for k in range(BLOCK))
    m["u_freq pass 2 read after write"] = min(
        o["WEIGHTING_2"] + 1 + k - (o["FORWARD_2"] + delay + bitrev8(k)) - 1 for k in range(BLOCK))
    m["u_freq next write after pass 2 read"] = min(
        PERIOD + o["FORWARD_1"] + delay + bitrev8(k) - (o["WEIGHTING_2"] + 1 + k) - 1 for k in range(BLOCK))
    m["u_time pass 1 sweep after write"] = min(
        o["SWEEP_1"] + lead + 2 * i - (o["INVERSE_1"] + delay + bitrev8(a)) - 1 for i, a in pass1_reads)
    m["u_time pass 2 write after pass 1 sweep"] = min(
        o["INVERSE_2"] + delay + bitrev8(a) - (o["SWEEP_1"] + lead + 2 * i) - 1 for i, a in pass1_reads)
    m["u_time pass 2 sweep after frame"] = o["SWEEP_2"] + lead - (o["INVERSE_2"] + delay + BLOCK - 1) - 1
    m["u_time next write after write-back"] = PERIOD + o["INVERSE_1"] + delay - o["SWEEP_2_END"] - 1
    m["u_chan read after write"] = min(
        chan_read(k) - (o["CHANNEL"] + delay + bitrev8(k)) - 1 for k in range(BLOCK))
    m["u_chan next write after read"] = min(
        PERIOD + o["CHANNEL"] + delay + bitrev8(k) - (chan_read(k) + 4) - 1 for k in range(BLOCK))
    m["u_wgt write after pass 2 read"] = min(
        wgt_write(k) - (o["WEIGHTING_2"] + 1 + k) - 1 for k in range(BLOCK))
    m["u_wgt next pass 1 read after write"] = min(
        PERIOD + o["WEIGHTING_1"] + 1 + k - (wgt_write(k) + 4) - 1 for k in range(BLOCK))
    m["noise load after last weight"] = PERIOD + o["NOISE_LOAD"] - (o["WEIGHTS_END"] + 4) - 1
    m["accumulators before pass 2 tail"] = o["FORWARD_2"] + BLOCK - 1 - span - o["TENTATIVE_COMPLETE"]
    m["regeneration loop under limit"] = LOOP_LIMIT - (o["FORWARD_2"] + BLOCK - span - o["TENTATIVE_DONE"])
    m["clear before final tail"] = o["SWEEP_2"] + lead + 24 + decision - (o["RELEASE"] + 12)
    m["accumulators before next pass 1 tail"] = PERIOD + o["FORWARD_1"] + BLOCK - 1 - span - o["FINAL_COMPLETE"]
    m["accumulators before next tap latch"] = PERIOD + o["CHANNEL"] + 33 - o["FINAL_COMPLETE"] - 1
    m["engine channel after forward 1"] = o["CHANNEL"] - (o["FORWARD_1"] + BLOCK)
    m["engine inverse 1 after channel"] = o["INVERSE_1"] - (o["CHANNEL"] + BLOCK)
    m["engine forward 2 after inverse 1"] = o["FORWARD_2"] - (o["INVERSE_1"] + BLOCK)
    m["engine inverse 2 after forward 2"] = o["INVERSE_2"] - (o["FORWARD_2"] + BLOCK)
    m["engine next forward 1 after inverse 2"] = PERIOD + o["FORWARD_1"] - (o["INVERSE_2"] + BLOCK)
    m["send start before next hold"] = PERIOD + o["WEIGHTING_1"] - 1 - o["SWEEP_2"] - 1
    m["drained before next hold"] = PERIOD + o["WEIGHTING_1"] - 1 - o["DRAINED"]
    m["schedule events within the period"] = PERIOD - 1 - max(
        o["SWEEP_2"], o["WEIGHTS_START"], o["RELEASE"], o["INVERSE_2"])
    m["counter end after the period"] = o["END"] - PERIOD
    m["counter end within 12 bits"] = 2 * PERIOD - 1 - o["END"]
    m["estimation before channel frame b+2"] = 2 * PERIOD + o["CHANNEL"] - feed_depth - (estimate_start + estimation)
    o["ESTIMATION_START"] = estimate_start
    o["ESTIMATION"] = estimation
    o["REGENERATION"] = regeneration

    derived = {"transform delay P": delay, "taps L": taps, "tail products": products,
               "pass 2 positions": pass2_positions, "bit-reversal lag": bitrev_lag, "pass 1 sweep lag": sweep_lag,
               "regeneration loop": o["FORWARD_2"] + BLOCK - span - o["TENTATIVE_DONE"]}
    return o, m, derived


# =============================================================================
# Report
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Print the sequencer's schedule offsets and margins.")
    parser.add_argument("--excess-span", type=int)
    parser.add_argument("--transform-depth", type=int)
    parser.add_argument("--weighting-depth", type=int)
    parser.add_argument("--weights-depth", type=int)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace any other figure, for example REGENERATOR_DEPTH=0")
    arguments = parser.parse_args()

    replaced = {}
    for name in ("EXCESS_SPAN", "TRANSFORM_DEPTH", "WEIGHTING_DEPTH", "WEIGHTS_DEPTH"):
        value = getattr(arguments, name.lower())
        if value is not None:
            replaced[name] = value
    for setting in arguments.set:
        name, _, value = setting.partition("=")
        if name not in PACKAGE_NAMES + SEQUENCER_NAMES or not value.lstrip("-").isdigit():
            raise SystemExit(f"error: cannot set {setting}")
        replaced[name] = int(value)

    figures = package_constants(PACKAGE, PACKAGE_NAMES, replaced)
    figures.update(read_constants(SEQUENCER, SEQUENCER_NAMES))
    figures.update({name: value for name, value in replaced.items() if name in SEQUENCER_NAMES})
    if not 8 <= figures["EXCESS_SPAN"] <= 24:
        raise SystemExit("error: the excess span must lie in 8 to 24")

    offsets, margins, derived = schedule(figures)

    print("Figures")
    for name, value in figures.items():
        print(f"  {name:40s} {value:6d}")
    for name, value in derived.items():
        print(f"  {name:40s} {value:6d}")
    print("Offsets from the block start S (clk_smp cycles)")
    for name, value in offsets.items():
        print(f"  {name:40s} {value:6d}")
    print("Margins (clk_smp cycles)")
    failed = 0
    for name, value in margins.items():
        verdict = "" if value >= 0 else "  NEGATIVE"
        failed += value < 0
        print(f"  {name:40s} {value:6d}{verdict}")
    if failed:
        print(f"FAIL: {failed} negative margins")
        return 1
    print("PASS: every margin is positive or zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
