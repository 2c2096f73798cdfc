#!/usr/bin/env python3
# =============================================================================
# performance.py : tap error and symbol error rate of the model
# =============================================================================

import argparse
import sys
import time

import numpy as np

import fde_model as fde
import generate_vectors as vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=600)
    parser.add_argument("--settle", type=int, default=200)
    parser.add_argument("--esn0", type=float, default=23.0)
    parser.add_argument("--modulation", type=int, default=1)
    parser.add_argument("--mu", type=int, default=4)
    parser.add_argument("--excess-span", type=int, default=fde.package_excess_span(vectors.PACKAGE))
    parser.add_argument("--seed", type=int, default=1601)
    arguments = parser.parse_args()
    if arguments.settle >= arguments.blocks:
        parser.error("the settling blocks must leave blocks to count")

    started = time.perf_counter()
    span = arguments.excess_span
    config = fde.BlockConfig(modulation=arguments.modulation, coefs=0, mu=arguments.mu)
    configs = [config] * arguments.blocks
    link = vectors.simulate_link(arguments.seed, span, configs, arguments.esn0)
    equalizer = fde.Equalizer(span)
    true_taps = link.taps * 8192
    symbol_errors = 0
    symbols = 0
    tap_errors = []

    for index, ((samples_i, samples_q), levels) in enumerate(zip(link.blocks, link.levels)):
        record = equalizer.process_block(samples_i, samples_q, config)
        if index < arguments.settle:
            continue

        # final decisions
        sweep = record.sweeps[1]
        decisions = np.zeros(fde.BLOCK, dtype=np.int64)
        decisions[sweep.symbols] = sweep.decisions
        v_i, v_q = fde.decision_levels(decisions[:fde.DATA], arguments.modulation)
        symbol_errors += int(np.sum((v_i != levels[0]) | (v_q != levels[1])))
        symbols += fde.DATA

        # normalized tap error
        h_i, h_q = equalizer.estimator.taps()
        error = np.sum(np.abs(h_i + 1j * h_q - true_taps) ** 2) / np.sum(np.abs(true_taps) ** 2)
        tap_errors.append(error)

    if symbols == 0 or not record.weights_valid:
        print("FAIL: no block was counted")
        return 1
    names = ("QPSK", "16-QAM", "64-QAM", "256-QAM")
    noise_variance = vectors.symbol_energy(arguments.modulation) / 10 ** (arguments.esn0 / 10)
    print(f"Run: {names[arguments.modulation]}, E = {span}, channel of seed {arguments.seed} ({fde.taps_count(span)} taps), "
          f"Es/N0 {arguments.esn0:.1f} dB, mu {arguments.mu}, NP coefficients 0")
    print(f"Blocks: {arguments.blocks} run, first {arguments.settle} left out, "
          f"{arguments.blocks - arguments.settle} counted")
    print(f"Tap error (normalized, mean over counted blocks): {10 * np.log10(np.mean(tap_errors)):.1f} dB")
    print(f"Symbol errors of final decisions: {symbol_errors} in {symbols} symbols, "
          f"SER {symbol_errors / symbols:.2e}")
    print(f"Noise figure N_f: {equalizer.estimator.noise}, channel noise variance {noise_variance:.0f} (r units)")
    print(f"Run time: {time.perf_counter() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
