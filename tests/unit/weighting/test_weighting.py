#!/usr/bin/env python3
# =============================================================================
# test_weighting.py : fde_weighting against the reference model
# =============================================================================

import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import unit_common as unit  # noqa: E402
from unit_common import fde  # noqa: E402

HERE = Path(__file__).resolve().parent


def weighting_depth():
    match = re.search(r"localparam\s+int\s+WEIGHTING_DEPTH\s*=\s*(\d+)\s*;", unit.PACKAGE.read_text())
    if match is None:
        raise unit.UnitError("WEIGHTING_DEPTH not found in fde_pkg.sv")
    return int(match.group(1))


# =============================================================================
# Stimulus
# =============================================================================
def plan_frames(rng):
    frames = []
    full = (-32768, 32768)
    for index in range(7):
        if index == 6:
            # halfway cases of the rounding at bit 13
            values = [rng.choice([1, -1, 3, -3], fde.BLOCK), rng.choice([0, 1, -1], fde.BLOCK),
                      rng.choice([4096, -4096, 4095, 4097, 12288, -12288], fde.BLOCK),
                      rng.choice([0, 4096, -4096, 1], fde.BLOCK)]
        elif index == 0:
            # every corner of the saturation
            corners = np.array([-32768, 32767, -32767, 0, 1, -1, 16384, -16384])
            values = [rng.choice(corners, fde.BLOCK) for _ in range(4)]
        elif index == 1:
            # forward-frame and weight magnitudes of normal operation
            values = [rng.integers(-3000, 3000, fde.BLOCK), rng.integers(-3000, 3000, fde.BLOCK),
                      rng.integers(-12000, 12000, fde.BLOCK), rng.integers(-12000, 12000, fde.BLOCK)]
        else:
            values = [rng.integers(*full, fde.BLOCK) for _ in range(4)]
        gap = 0 if index in (2, 3, 4) else int(rng.integers(1, 50))
        frames.append(dict(y=(values[0], values[1]), w=(values[2], values[3]), gap=gap))
    return frames


# =============================================================================
# Checks
# =============================================================================
def check(frames, lines, depth, failures):
    starts = [int(f[1]) for f in lines if f[0] == "S"]
    reads_freq = {int(f[1]): int(f[2]) for f in lines if f[0] == "F"}
    reads_wgt = {int(f[1]): int(f[2]) for f in lines if f[0] == "G"}
    output = {int(f[1]): int(f[2], 16) for f in lines if f[0] == "Z"}
    if len(starts) != len(frames):
        failures.append(f"{len(starts)} frames logged of {len(frames)}")
        return

    expected_reads = {}
    for number, (frame, start) in enumerate(zip(frames, starts)):
        for k in range(fde.BLOCK):
            expected_reads[start + 1 + k] = k
        z_i, z_q = fde.weighting(*frame["y"], *frame["w"])
        wrong = [k for k in range(fde.BLOCK) if output.get(start + depth + k) != unit.pack(z_i[k], z_q[k])]
        if wrong:
            k = wrong[0]
            failures.append(f"frame {number}: {len(wrong)} bins differ, first bin {k} "
                            f"{output.get(start + depth + k, 0):08x} against {unit.pack(z_i[k], z_q[k]):08x}")
    if reads_freq != expected_reads:
        failures.append("u_freq reads are not bin k at the end of cycle start + 1 + k")
    if reads_wgt != expected_reads:
        failures.append("u_wgt reads are not bin k at the end of cycle start + 1 + k")


# =============================================================================
# Main
# =============================================================================
def main(arguments):
    failures = []
    depth = weighting_depth()
    rng = np.random.default_rng(3000)
    span = unit.package_span()
    binary = unit.build("weighting", "weighting_tb", [unit.RTL / "fde_weighting.sv", HERE / "weighting_tb.sv"], span)
    folder = unit.case_folder("weighting", span, "frames")
    frames = plan_frames(rng)
    for number, frame in enumerate(frames):
        unit.write_words(folder / f"freq_{number}.hex", [unit.pack(i, q) for i, q in zip(*frame["y"])])
        unit.write_words(folder / f"wgt_{number}.hex", [unit.pack(i, q) for i, q in zip(*frame["w"])])
    (folder / "plan.txt").write_text("".join(f"{frame['gap']}\n" for frame in frames))
    check(frames, unit.run(binary, folder), depth, failures)
    print(f"WEIGHTING_DEPTH {depth}, {len(frames)} frames")
    return unit.finish(failures)


def test_weighting():
    assert main([]) == 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (unit.UnitError, OSError, ValueError) as error:
        print("FAIL", error)
        sys.exit(1)
