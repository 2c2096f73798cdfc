#!/usr/bin/env python3
# =============================================================================
# generate_vectors.py : stream test vectors from the reference model
# =============================================================================

import argparse
import filecmp
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import fde_model as fde

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "fde_pkg.sv"
CASES = REPOSITORY / "tests" / "cases"
CHECK_FOLDER = REPOSITORY / "build" / "model" / "cases"
FILES = ("input.hex", "expected.hex", "plan.hex", "README")

# =============================================================================
# Transmitter
# =============================================================================
def block_symbols(rng, modulation):
    count = fde.level_count(modulation)
    shift = fde.level_shift(modulation)
    v_i = 2 * rng.integers(0, count, fde.BLOCK) - count + 1
    v_q = 2 * rng.integers(0, count, fde.BLOCK) - count + 1
    word_i, word_q = fde.word_levels()
    points = (v_i << shift) + 1j * (v_q << shift)
    points[fde.DATA:] = (word_i << 12) + 1j * (word_q << 12)
    levels = (v_i[:fde.DATA], v_q[:fde.DATA])
    return points, levels


def symbol_energy(modulation):
    count = fde.level_count(modulation)
    return 2 * (count * count - 1) / 3 * 4.0 ** fde.level_shift(modulation)


# =============================================================================
# Channel
# =============================================================================
def channel_taps(rng, excess_span, first_echo=0.3, decay_db=14.0):
    length = fde.taps_count(excess_span)
    lag = np.arange(1, length)
    amplitude = first_echo * 10 ** (-decay_db * (lag - 1) / (length - 2) / 20)
    amplitude *= rng.uniform(0.6, 1.0, length - 1)
    phase = np.exp(2j * np.pi * rng.uniform(0, 1, length - 1))
    taps = np.concatenate([[1.0 + 0j], amplitude * phase])
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def received_samples(rng, points, taps, noise_variance, gain=1 / 8):
    clean = np.convolve(points, taps)[:len(points)]
    noise = rng.normal(0, 1, (2, len(points))) * np.sqrt(noise_variance / 2)
    analog = clean + noise[0] + 1j * noise[1]
    sample_i = np.clip(np.floor(analog.real * gain + 0.5), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.floor(analog.imag * gain + 0.5), -2048, 2047).astype(np.int64)
    return sample_i, sample_q


@dataclass
class Link:
    taps: np.ndarray
    blocks: list
    levels: list
    configs: list


def simulate_link(seed, excess_span, configs, esn0_db):
    rng = np.random.default_rng(seed)
    taps = channel_taps(rng, excess_span)

    # one lead-in block so that block 0 carries a previous tail
    stream = []
    levels = []
    for config in [configs[0]] + list(configs):
        points, block_levels = block_symbols(rng, config.modulation)
        stream.append(points)
        levels.append(block_levels)
    points = np.concatenate(stream)
    energy = symbol_energy(configs[0].modulation)
    sample_i, sample_q = received_samples(rng, points, taps, energy / 10 ** (esn0_db / 10))

    blocks = []
    for b in range(1, len(stream)):
        span = slice(b * fde.BLOCK, (b + 1) * fde.BLOCK)
        blocks.append((sample_i[span], sample_q[span]))
    return Link(taps=taps, blocks=blocks, levels=levels[1:], configs=list(configs))


# =============================================================================
# Vector sets
# =============================================================================
@dataclass
class VectorSet:
    name: str
    excess_span: int
    block_count: int
    seed: int
    esn0_db: float
    writes: list

    def configs(self):
        registers = {0x004: 0x1, 0x008: 0x0, 0x00C: 0x4}
        configs = []
        for block in range(self.block_count):
            for index, offset, data in self.writes:
                if index == block:
                    registers[offset] = data
            configs.append(fde.BlockConfig(modulation=registers[0x004] & 3, coefs=registers[0x008],
                                           mu=registers[0x00C] & 15))
        return configs


def vector_sets():
    span = fde.package_excess_span(PACKAGE)
    coefs = fde.pack_coefs(40, -12, 6, -3)
    return [
        VectorSet("main",      span, 12, 1601, 30.0, []),
        VectorSet("modchange", span, 12, 1602, 30.0, [(0, 0x004, 0x0), (0, 0x008, coefs), (0, 0x00C, 0x3),
                                                      (6, 0x004, 0x2)]),
        VectorSet("converge",  span, 40, 1603, 30.0, [(0, 0x00C, 0x1)]),
        VectorSet("span8",     8,    8,  1608, 30.0, []),
        VectorSet("span24",    24,   8,  1624, 30.0, []),
    ]


# =============================================================================
# Files
# =============================================================================
def header(vector_set):
    return (f"// generated by model/generate_vectors.py (set {vector_set.name}, E = {vector_set.excess_span}, "
            f"{vector_set.block_count} blocks, seed {vector_set.seed}, Es/N0 {vector_set.esn0_db:.1f} dB)\n")


def write_set(vector_set, folder):
    started = time.perf_counter()
    link = simulate_link(vector_set.seed, vector_set.excess_span, vector_set.configs(), vector_set.esn0_db)
    equalizer = fde.Equalizer(vector_set.excess_span)
    records = equalizer.run(link.blocks, link.configs)
    folder.mkdir(parents=True, exist_ok=True)

    lines = [header(vector_set)]
    for sample_i, sample_q in link.blocks:
        for n in range(fde.BLOCK):
            word = (int(sample_q[n]) & 0xFFF) << 12 | (int(sample_i[n]) & 0xFFF)
            lines.append(f"{(n == 0) << 24 | word:07x}\n")
    (folder / "input.hex").write_text("".join(lines))

    lines = [header(vector_set)]
    for record in records:
        if record.output is None:
            continue
        for s, word in enumerate(record.output):
            lines.append(f"{(s == fde.DATA - 1) << 33 | (s == 0) << 32 | word:09x}\n")
    (folder / "expected.hex").write_text("".join(lines))

    lines = [header(vector_set)]
    for index, offset, data in vector_set.writes:
        lines.append(f"{index:04x}{offset:04x}{data & 0xFFFFFFFF:08x}\n")
    lines.append("f" * 16 + "\n")
    (folder / "plan.hex").write_text("".join(lines))

    sent = sum(record.output is not None for record in records)
    names = ("QPSK", "16-QAM", "64-QAM", "256-QAM")
    changes = modulation_changes(link.configs)
    modulations = ", ".join(f"blocks {first}+ {names[modulation]}" for first, modulation in changes)
    last = link.configs[-1]
    readme = (f"Generated by python3 model/generate_vectors.py (compare with --check). "
              f"Set {vector_set.name}: E = {vector_set.excess_span}, {vector_set.block_count} blocks "
              f"({modulations}), {sent} blocks sent, NP_COEF 0x{last.coefs:08x}, EST_MU {last.mu}, "
              f"{len(vector_set.writes)} register writes, {fde.taps_count(vector_set.excess_span)}-tap channel "
              f"(seed {vector_set.seed}), Es/N0 {vector_set.esn0_db:.1f} dB of block 0's modulation, "
              f"front-end gain 1/8.\n")
    (folder / "README").write_text(readme)
    return time.perf_counter() - started


def modulation_changes(configs):
    changes = []
    for index, config in enumerate(configs):
        if not changes or changes[-1][1] != config.modulation:
            changes.append((index, config.modulation))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases", type=Path, default=CASES)
    parser.add_argument("--output", type=Path, default=CHECK_FOLDER)
    arguments = parser.parse_args()

    target = arguments.output if arguments.check else arguments.cases
    differences = []
    for vector_set in vector_sets():
        seconds = write_set(vector_set, target / vector_set.name)
        print(f"{vector_set.name:10s} E = {vector_set.excess_span:2d}  {seconds:5.1f} s")
        if not arguments.check:
            continue
        for name in FILES:
            committed = arguments.cases / vector_set.name / name
            generated = target / vector_set.name / name
            if not committed.is_file() or not filecmp.cmp(committed, generated, shallow=False):
                differences.append(str(committed))

    if differences:
        for path in differences:
            print(f"differs from the generator: {path}")
        return 1
    if arguments.check:
        print("vectors match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
