#!/usr/bin/env python3
# =============================================================================
# test_slicer.py : fde_slicer against the reference model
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
def equalized_block(rng, modulation, span, noise):
    # z in u_time order: symbol n sits at address (n - E) mod 256
    count = fde.level_count(modulation)
    shift = fde.level_shift(modulation)
    v_i = 2 * rng.integers(0, count, fde.BLOCK) - count + 1
    v_q = 2 * rng.integers(0, count, fde.BLOCK) - count + 1
    word_i, word_q = fde.word_levels()
    v_i[fde.DATA:] = word_i
    v_q[fde.DATA:] = word_q
    point_shift = np.full(fde.BLOCK, shift)
    point_shift[fde.DATA:] = 12
    z_i = (v_i << point_shift) + rng.normal(0, noise, fde.BLOCK) * (1 << shift)
    z_q = (v_q << point_shift) + rng.normal(0, noise, fde.BLOCK) * (1 << shift)
    z_i = fde.sat(np.round(z_i).astype(np.int64), 16)
    z_q = fde.sat(np.round(z_q).astype(np.int64), 16)
    address = (np.arange(fde.BLOCK) - span) % fde.BLOCK
    memory_i = np.zeros(fde.BLOCK, dtype=np.int64)
    memory_q = np.zeros(fde.BLOCK, dtype=np.int64)
    memory_i[address] = z_i
    memory_q[address] = z_q
    return memory_i, memory_q


def full_range_block(rng):
    return rng.integers(-32768, 32768, fde.BLOCK), rng.integers(-32768, 32768, fde.BLOCK)


def plan_sweeps(rng, span):
    sweeps = []

    # every order, both passes, small predictor
    for modulation in range(4):
        coefs = fde.pack_coefs(*rng.integers(-24, 25, 4))
        for pass_number in (1, 2):
            block = equalized_block(rng, modulation, span, 0.25)
            sweeps.append(dict(pass_number=pass_number, modulation=modulation, coefs=coefs,
                               region=int(rng.integers(0, 2)), valid=1, gap=int(rng.integers(0, 40)), z=block))

    # saturation and extreme coefficients, sweeps back to back
    for index in range(4):
        coefs = fde.pack_coefs(*rng.choice([-128, -127, -64, 0, 63, 127], 4))
        block = full_range_block(rng) if index % 2 == 0 else equalized_block(rng, 3, span, 3.0)
        sweeps.append(dict(pass_number=2 - index % 2, modulation=int(rng.integers(0, 4)), coefs=coefs,
                           region=index % 2, valid=index // 2, gap=0, z=block))
    return sweeps


# =============================================================================
# Checks
# =============================================================================
def check_sweep(number, sweep, events, span, failures, timing):
    label = f"span {span} sweep {number}"
    pass_number = sweep["pass_number"]
    z_i, z_q = sweep["z"]
    expected = fde.slicer_sweep(z_i, z_q, pass_number, sweep["modulation"], sweep["coefs"], span)
    symbols = expected.symbols.tolist()
    start = int(events["S"][0][0])

    def fail(text):
        failures.append(f"{label}: {text}")

    # u_time reads, one a clk_eq cycle from start + 2
    reads = events.get("R", [])
    if [int(r[1]) for r in reads] != expected.addresses.tolist():
        fail("read addresses differ")
    if [int(r[0]) - start for r in reads] != [2 + 2 * j for j in range(len(symbols))]:
        fail("read cycles differ")

    # u_dec writes
    region = sweep["region"] if pass_number == 2 else 2
    data = [j for j, s in enumerate(symbols) if s < fde.DATA]
    wanted = [(region * 256 + symbols[j], int(expected.decisions[j])) for j in data]
    got = [(int(d[1]), int(d[2], 16)) for d in events.get("D", [])]
    if got != wanted:
        bad = next((k for k, (a, b) in enumerate(zip(got, wanted)) if a != b), min(len(got), len(wanted)))
        fail(f"u_dec writes differ at {bad} of {len(wanted)}: {got[bad:bad + 1]} against {wanted[bad:bad + 1]}")

    # tail stream
    tails = [(int(t[1]), int(t[2], 16), int(t[3]), int(t[4])) for t in events.get("T", [])]
    wanted = [(m, int(expected.tail_decisions[m]), sweep["modulation"], pass_number - 1) for m in range(span)]
    if tails != (wanted if sweep["valid"] else []):
        fail("tail decisions differ")
    if len(events.get("L", [])) != 1:
        fail("last_tail did not pulse once")

    # soft-output write-backs
    writes = [(int(w[0]), int(w[1]), int(w[2], 16)) for w in events.get("W", [])]
    if pass_number == 2:
        wanted = [(int(a), int(s) & 0xFFFFFFFF) for a, s in zip(expected.addresses, expected.soft)]
        if [(a, d) for _, a, d in writes] != wanted:
            fail("write-backs differ")
    elif writes:
        fail("pass 1 wrote back")
    if events.get("E"):
        fail("read and write of one address in one cycle")

    # soft_ready never covers a symbol that is not yet written
    written = {}
    for cycle, address, _ in writes:
        written.setdefault((address + span) % 256, cycle)
    for ready in events.get("Y", []):
        cycle, value = int(ready[0]), int(ready[1])
        late = [s for s in range(value) if written.get(s, 1 << 30) >= cycle]
        if late:
            fail(f"soft_ready {value} in cycle {cycle} before symbol {late[0]} is written")
    final_ready = int(events["Y"][-1][1]) if events.get("Y") else 0
    if final_ready != (224 if pass_number == 2 else 0):
        fail(f"soft_ready ends at {final_ready}")

    # output stand-in reads
    if pass_number == 2:
        soft = dict(zip(symbols, expected.soft.tolist()))
        outputs = events.get("O", [])
        if [int(o[1]) for o in outputs] != list(range(fde.DATA)):
            fail("output stand-in did not read symbols 0 to 223")
        for o in outputs:
            if int(o[2], 16) != soft[int(o[1])] & 0xFFFFFFFF:
                fail(f"output read of symbol {o[1]} returned old data")
                break

    # busy covers every write
    changes = events.get("B", [])
    if len(changes) != 2 or int(changes[0][0]) != start + 1 or changes[1][1] != "0":
        fail(f"busy changes {changes}")
    else:
        last_write = max([c for c, _, _ in writes] + [int(d[0]) for d in events.get("D", [])])
        if int(changes[1][0]) <= last_write:
            fail("busy fell before the last write")

    # schedule figures, in clk_smp cycles from start
    tail_cycles = [int(t[0]) - start for t in events.get("T", [])]
    timing.setdefault(pass_number, dict(
        first_read=int(reads[0][0]) - start if reads else None,
        last_read=int(reads[-1][0]) - start if reads else None,
        first_tail=tail_cycles[0] if tail_cycles else None,
        last_tail=tail_cycles[-1] if tail_cycles else None,
        first_write=writes[0][0] - start if writes else None,
        last_write=writes[-1][0] - start if writes else None,
        busy_low=int(changes[-1][0]) - start if changes else None))


def split_events(lines):
    sweeps = []
    for fields in lines:
        if fields[0] == "S":
            sweeps.append({"S": [fields[1:]]})
        elif fields[0] != "END" and sweeps:
            sweeps[-1].setdefault(fields[0], []).append(fields[1:])
    return sweeps


# =============================================================================
# Main
# =============================================================================
def main(arguments):
    failures = []
    for span in unit.spans(arguments):
        rng = np.random.default_rng(1000 + span)
        binary = unit.build("slicer", "slicer_tb", [unit.RTL / "fde_slicer.sv", HERE / "slicer_tb.sv"], span)
        folder = unit.case_folder("slicer", span, "sweeps")
        sweeps = plan_sweeps(rng, span)
        plan = []
        for number, sweep in enumerate(sweeps):
            z_i, z_q = sweep["z"]
            unit.write_words(folder / f"memory_{number}.hex", [unit.pack(i, q) for i, q in zip(z_i, z_q)])
            plan.append(f"{sweep['pass_number'] - 1} {sweep['modulation']} {sweep['coefs'] & 0xFFFFFFFF:08x} "
                        f"{sweep['region']} {sweep['valid']} {sweep['gap']}\n")
        (folder / "plan.txt").write_text("".join(plan))
        events = split_events(unit.run(binary, folder))
        if len(events) != len(sweeps):
            failures.append(f"span {span}: {len(events)} sweeps logged of {len(sweeps)}")
            continue
        timing = {}
        for number, (sweep, logged) in enumerate(zip(sweeps, events)):
            check_sweep(number, sweep, logged, span, failures, timing)
        for pass_number, figures in sorted(timing.items()):
            print(f"span {span} pass {pass_number}: " + ", ".join(f"{k} {v}" for k, v in figures.items()))
    return unit.finish(failures)


def test_slicer():
    assert main([]) == 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (unit.UnitError, OSError, ValueError) as error:
        print("FAIL", error)
        sys.exit(1)
