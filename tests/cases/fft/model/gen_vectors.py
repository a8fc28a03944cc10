#!/usr/bin/env python3
"""Stimulus and expected-output files for the fft_engine testbench, read with $readmemh."""

import argparse
import pathlib
import sys

import numpy as np

from fft_model import Datapath


def window_words(lane, n):
    """Coefficients of one lane: a Hann window on lane 0, random words on the others."""
    half = n // 2
    if lane == 0:
        index = np.arange(half)
        values = np.floor(65535.0 * (0.5 - 0.5 * np.cos(2.0 * np.pi * (index + 0.5) / n)) + 0.5)
        return values.astype(np.int64)
    rng = np.random.default_rng(1000 + lane)
    return rng.integers(0, 1 << 16, half)


def frame_samples(rng, kind, n, dw):
    """One lane of one frame as (real, imaginary) integer arrays."""
    full = 1 << (dw - 1)
    if kind == 0:
        return rng.integers(-full, full, n), rng.integers(-full, full, n)
    if kind == 1:
        return rng.integers(-full // 4, full // 4, n), rng.integers(-full // 4, full // 4, n)
    if kind == 2:
        bin_index = rng.integers(0, n)
        tone = (full - 2) * np.exp(2j * np.pi * bin_index * np.arange(n) / n + 1j * rng.uniform(0, 6.3))
        return np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)
    if kind == 3:
        re, im = np.zeros(n, dtype=np.int64), np.zeros(n, dtype=np.int64)
        spot = rng.integers(0, n)
        re[spot], im[spot] = rng.integers(-full, full), rng.integers(-full, full)
        return re, im
    if kind == 4:
        level = -full if rng.integers(0, 2) else full - 1
        return np.full(n, level, dtype=np.int64), np.full(n, -full, dtype=np.int64)
    if kind == 5:
        return rng.integers(-16, 16, n), rng.integers(-16, 16, n)
    # Largest value in the first half, smallest in the second, the one case in which a
    # halved difference would leave the range
    edge = np.where(np.arange(n) < n // 2, full - 1, -full)
    return edge, edge[::-1].copy()


def pack(lanes_re, lanes_im, dw):
    """Pack each sample as lane 0 in the low bits, real part below imaginary part."""
    mask = (1 << dw) - 1
    words = []
    for index in range(len(lanes_re[0])):
        word = 0
        for lane in reversed(range(len(lanes_re))):
            word = (word << (2 * dw)) | ((int(lanes_im[lane][index]) & mask) << dw) \
                | (int(lanes_re[lane][index]) & mask)
        words.append(word)
    return words


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--log2n", type=int, default=9)
    parser.add_argument("--dw", type=int, default=16)
    parser.add_argument("--tw", type=int, default=16)
    parser.add_argument("--frames", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    model = Datapath(args.log2n, args.dw, args.tw)
    rng = np.random.default_rng(args.seed)
    windows = [window_words(lane, model.n) for lane in range(args.lanes)]

    stimulus, windowed, plain = [], [], []
    for frame in range(args.frames):
        # Frames 0 and 1 are full-scale random and range edges on every lane, the rest
        # mix all kinds
        if frame < 2:
            kinds = [6 * frame] * args.lanes
        else:
            kinds = rng.integers(0, 7, args.lanes)
        inputs = [frame_samples(rng, kind, model.n, args.dw) for kind in kinds]
        with_window = [model.frame(re, im, windows[lane]) for lane, (re, im) in enumerate(inputs)]
        without = [model.frame(re, im) for re, im in inputs]
        stimulus += pack([re for re, _ in inputs], [im for _, im in inputs], args.dw)
        windowed += pack([re for re, _ in with_window], [im for _, im in with_window], args.dw)
        plain += pack([re for re, _ in without], [im for _, im in without], args.dw)

    args.output.mkdir(parents=True, exist_ok=True)
    bits = args.lanes * 2 * args.dw
    write_hex(args.output / "stimulus.hex", stimulus, bits)
    write_hex(args.output / "expected_window.hex", windowed, bits)
    write_hex(args.output / "expected_plain.hex", plain, bits)
    write_hex(args.output / "window.hex", [int(w) for words in windows for w in words], 16)
    print(f"gen_vectors: {args.frames} frames of {model.n} samples x {args.lanes} lanes in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
