#!/usr/bin/env python3
# ============================================================
# make_vectors.py  Front-end unit bench vectors from the model
# ============================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.prach_model import (  # noqa: E402
    ANTENNAS, FFT_LENGTH, LONG, SEQUENCE_LENGTH, SHORT,
    correlate, modular_inverse, pack_beat, root_reference,
)

NAMES = {LONG: "long", SHORT: "short"}


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def pack_sample(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


# ============================================================
# Root generator: every root of both formats
# ============================================================

def root_gen_vectors(directory, fmt):
    n = SEQUENCE_LENGTH[fmt]
    words = [n - 1]
    for u in range(1, n):
        v = modular_inverse(u, n)
        ref_i, ref_q = root_reference(u, n)
        words.append((u << 16) | v)
        words.extend(pack_sample(i, q) for i, q in zip(ref_i, ref_q))
    write_words(os.path.join(directory, f"root_gen_{NAMES[fmt]}.hex"), words, 8)
    return n - 1


# ============================================================
# Correlator: random bins with full-scale values, several roots
# ============================================================

def random_bins(rng, n):
    bins = rng.integers(-32768, 32768, size=(n, ANTENNAS, 2))
    extreme = rng.random(size=bins.shape) < 0.15
    bins[extreme] = rng.choice([-32768, 32767], size=int(extreme.sum()))
    return bins


def correlator_vectors(directory, fmt, rng):
    n = SEQUENCE_LENGTH[fmt]
    nfft = FFT_LENGTH[fmt]
    buffers = 2 if fmt == SHORT else 1

    bins = [random_bins(rng, n) for _ in range(buffers)]
    bin_words = [pack_beat(beat) for buffer in bins for beat in buffer]
    write_words(os.path.join(directory, f"correlator_{NAMES[fmt]}_bins.hex"), bin_words, 32)

    # Roots 1 and N-1, then random ones; gaps of 0 test back-to-back starts
    roots = [1, n - 1] + [int(u) for u in rng.integers(1, n, size=6)]
    gaps = [0, 0, 0, 5, 0, 1, 0, 37]
    jobs = []
    expect = []
    saturated = 0
    for index, (u, gap) in enumerate(zip(roots, gaps)):
        buffer = index % buffers
        v = modular_inverse(u, n)
        ref_i, ref_q = root_reference(u, n)
        for antenna in range(ANTENNAS):
            frame_i, frame_q = correlate((bins[buffer][:, antenna, 0], bins[buffer][:, antenna, 1]),
                                         ref_i, ref_q, nfft)
            expect.extend(pack_sample(i, q) for i, q in zip(frame_i, frame_q))
            exact_i = (bins[buffer][:, antenna, 0] * ref_i - bins[buffer][:, antenna, 1] * ref_q + 16384) >> 15
            exact_q = (bins[buffer][:, antenna, 0] * ref_q + bins[buffer][:, antenna, 1] * ref_i + 16384) >> 15
            saturated += int(np.sum(np.abs(exact_i) > 32767) + np.sum(np.abs(exact_q) > 32767))
        jobs.append((gap << 21) | (buffer << 20) | (v << 10) | u)

    write_words(os.path.join(directory, f"correlator_{NAMES[fmt]}_jobs.hex"), [len(jobs)] + jobs, 8)
    write_words(os.path.join(directory, f"correlator_{NAMES[fmt]}_expect.hex"), expect, 8)
    return len(jobs), saturated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    os.makedirs(args.directory, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for fmt in (LONG, SHORT):
        roots = root_gen_vectors(args.directory, fmt)
        jobs, saturated = correlator_vectors(args.directory, fmt, rng)
        print(f"{NAMES[fmt]}: root_gen {roots} roots, correlator {jobs} roots, "
              f"{saturated} saturated products")


if __name__ == "__main__":
    main()
