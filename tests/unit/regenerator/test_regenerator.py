#!/usr/bin/env python3
# =============================================================================
# test_regenerator.py : fde_regenerator against the reference model
# =============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import unit_common as unit  # noqa: E402
from unit_common import fde  # noqa: E402

HERE = Path(__file__).resolve().parent


# =============================================================================
# Stimulus
# =============================================================================
def random_taps(rng, span, extreme):
    count = fde.taps_count(span)
    if extreme:
        taps_i = rng.choice([-32768, 32767, -32767, 16384], count)
        taps_q = rng.choice([-32768, 32767, -1, 0], count)
    else:
        taps_i = rng.integers(-32768, 32768, count)
        taps_q = rng.integers(-32768, 32768, count)
    return taps_i, taps_q


def random_decisions(rng, modulation, span, extreme):
    count = fde.level_count(modulation)
    if extreme:
        q_i = rng.choice([0, count - 1], span)
        q_q = rng.choice([0, count - 1], span)
    else:
        q_i = rng.integers(0, count, span)
        q_q = rng.integers(0, count, span)
    return (q_q << 4) | q_i


class Plan:
    def __init__(self, folder, span):
        self.folder = folder
        self.span = span
        self.lines = []
        self.steps = []
        self.full_rate = []
        self.files = 0

    def taps(self, taps_i, taps_q):
        name = f"taps_{self.files}.hex"
        self.files += 1
        unit.write_words(self.folder / name, [unit.pack(i, q) for i, q in zip(taps_i, taps_q)])
        self.lines.append(f"taps {name}")
        self.steps.append(("taps", (np.array(taps_i), np.array(taps_q))))

    def sweep(self, decisions, final, modulation, enable, gaps):
        name = f"sweep_{self.files}"
        self.files += 1
        (self.folder / f"{name}.dec").write_text("".join(f"{int(d):02x}\n" for d in decisions))
        (self.folder / f"{name}.gap").write_text("".join(f"{int(g):02x}\n" for g in gaps))
        self.lines.append(f"sweep {name} {final} {modulation} {enable}")
        self.steps.append(("sweep", (np.array(decisions), final, modulation, enable)))
        self.full_rate.append(not np.any(gaps))

    def clear(self):
        self.lines.append("clear")
        self.steps.append(("clear", None))

    def read(self):
        self.lines.append("read")
        self.steps.append(("read", None))

    def write(self):
        (self.folder / "plan.txt").write_text("".join(line + "\n" for line in self.lines))


def build_plan(rng, folder, span):
    plan = Plan(folder, span)
    for modulation in range(4):
        extreme = modulation == 3
        plan.taps(*random_taps(rng, span, extreme))
        gaps = np.zeros(span, dtype=int)

        # previous block's final decisions, then tentative ones, then clear
        plan.sweep(random_decisions(rng, modulation, span, extreme), 1, modulation, 1, gaps)
        plan.read()
        plan.sweep(random_decisions(rng, modulation, span, extreme), 0, modulation, 1, gaps)
        plan.read()
        plan.clear()
        plan.read()

        # dropped products, decisions with idle cycles between them
        plan.sweep(random_decisions(rng, modulation, span, False), 1, modulation, 0, gaps)
        plan.read()
        plan.sweep(random_decisions(rng, modulation, span, False), 0, modulation, 1, rng.integers(0, 4, span))
        plan.read()

    # many sweeps without a clear, so the 30-bit sums wrap
    plan.taps(*random_taps(rng, span, True))
    for index in range(24):
        plan.sweep(random_decisions(rng, 3, span, True), index % 2, 3, 1, np.zeros(span, dtype=int))
    plan.read()
    plan.clear()
    plan.read()
    plan.write()
    return plan


# =============================================================================
# Checks
# =============================================================================
def expected_states(plan, span):
    acc_i = np.zeros(span, dtype=np.int64)
    acc_q = np.zeros(span, dtype=np.int64)
    latched = None
    states = []
    for kind, value in plan.steps:
        if kind == "taps":
            latched = (value[0][33:33 + span], value[1][33:33 + span])
        elif kind == "sweep":
            decisions, final, modulation, enable = value
            if enable:
                products = fde.tail_products(latched, decisions, modulation, span)
                acc_i, acc_q = fde.accumulate(acc_i, acc_q, *products, -1 if final else +1)
            states.append(("sweep", acc_i.copy(), acc_q.copy()))
        elif kind == "clear":
            acc_i = np.zeros(span, dtype=np.int64)
            acc_q = np.zeros(span, dtype=np.int64)
            states.append(("clear", acc_i.copy(), acc_q.copy()))
        else:
            states.append(("read", acc_i.copy(), acc_q.copy()))
    return states


def check(plan, lines, span, failures, latency):
    states = expected_states(plan, span)
    reads = [fields for fields in lines if fields[0] == "A"]
    snapshots = [fields for fields in lines if fields[0] == "H"]
    read_states = [s for s in states if s[0] == "read"]
    done_states = [s for s in states if s[0] != "read"]

    # feeder reads of A >> 4
    if len(reads) != span * len(read_states):
        failures.append(f"span {span}: {len(reads)} accumulator reads logged")
        return
    for number, (_, acc_i, acc_q) in enumerate(read_states):
        for n in range(span):
            fields = reads[number * span + n]
            got = (unit.signed(int(fields[3], 16), 26), unit.signed(int(fields[4], 16), 26))
            if got != (int(acc_i[n]) >> 4, int(acc_q[n]) >> 4):
                failures.append(f"span {span}: read {number} accumulator {n} is {got}, "
                                f"expected {(int(acc_i[n]) >> 4, int(acc_q[n]) >> 4)}")

    # every accumulator final when complete rises
    if len(snapshots) != span * len(done_states):
        failures.append(f"span {span}: {len(snapshots) // span} completions for {len(done_states)} operations")
        return
    for number, (_, acc_i, acc_q) in enumerate(done_states):
        for n in range(span):
            fields = snapshots[number * span + n]
            got = (unit.signed(int(fields[3], 16), 30), unit.signed(int(fields[4], 16), 30))
            if got != (int(acc_i[n]), int(acc_q[n])):
                failures.append(f"span {span}: completion {number} accumulator {n} not final")

    # decisions to complete, at full rate
    last_decision = None
    sweep = 0
    for fields in lines:
        if fields[0] == "T" and int(fields[2]) == span - 1:
            last_decision = int(fields[1])
        if fields[0] == "C" and fields[2] == "1" and last_decision is not None:
            if plan.full_rate[sweep]:
                latency.append(int(fields[1]) - last_decision)
            last_decision = None
            sweep += 1


# =============================================================================
# Main
# =============================================================================
def main(arguments):
    failures = []
    for span in unit.spans(arguments):
        rng = np.random.default_rng(2000 + span)
        sources = [unit.RTL / "fde_regenerator.sv", HERE / "regenerator_tb.sv"]
        binary = unit.build("regenerator", "regenerator_tb", sources, span)
        folder = unit.case_folder("regenerator", span, "sweeps")
        plan = build_plan(rng, folder, span)
        lines = unit.run(binary, folder)
        latency = []
        check(plan, lines, span, failures, latency)
        print(f"span {span} lanes {(span * (span + 1) // 2 + 22) // 23}: last tail decision to complete "
              f"{min(latency)} to {max(latency)} clk_smp cycles over {len(latency)} sweeps at full rate")
    return unit.finish(failures)


def test_regenerator():
    assert main([]) == 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (unit.UnitError, OSError, ValueError) as error:
        print("FAIL", error)
        sys.exit(1)
