#!/usr/bin/env python3
"""Bit-exact fixed-point model of the fft_engine datapath, with a self-check against numpy.fft."""

import argparse
import sys

import numpy as np

import gen_twiddle


class Datapath:
    """Arithmetic of one lane: window, then LOG2N decimation-in-frequency stages with a
    halving butterfly each, grouped in radix-2**2 pairs, then bit-reversed to natural
    order. Inside a pair only -j rotations occur; the twiddles of both stages of the
    pair are applied together by one rotator after the second stage."""

    def __init__(self, log2n, dw=16, tw=16):
        if log2n > gen_twiddle.LOG2N_MAX:
            raise ValueError(f"LOG2N {log2n} exceeds the twiddle table ({gen_twiddle.LOG2N_MAX})")
        if not 2 <= tw <= gen_twiddle.TWIDDLE_BITS:
            raise ValueError(f"TW {tw} outside 2..{gen_twiddle.TWIDDLE_BITS}")
        self.log2n = log2n
        self.n = 1 << log2n
        self.dw = dw
        self.tw = tw
        self.low = -(1 << (dw - 1))
        self.high = (1 << (dw - 1)) - 1
        entries = gen_twiddle.octant()
        self.table = np.array([gen_twiddle.twiddle(k, tw, entries=entries)
                               for k in range(1 << gen_twiddle.LOG2N_MAX)], dtype=np.int64)
        self.cosine = gen_twiddle.narrow(entries[-1][0], tw)
        self.reverse = np.array([int(format(k, f"0{log2n}b")[::-1], 2) for k in range(self.n)])

    def saturate(self, value):
        return np.clip(value, self.low, self.high)

    def rounded(self, product):
        return self.saturate((product + (1 << (self.tw - 2))) >> (self.tw - 1))

    def window(self, re, im, coefficients):
        """Multiply by an unsigned 16-bit coefficient, rounded half up. The window is
        symmetric, so sample n uses word n or N-1-n of the N/2 stored words."""
        index = np.arange(self.n)
        address = np.where(index < self.n // 2, index, self.n - 1 - index)
        weight = np.asarray(coefficients, dtype=np.int64)[address]
        return (re * weight + (1 << 15)) >> 16, (im * weight + (1 << 15)) >> 16

    def minus_j(self, re, im, select):
        """Multiply by -j where select is set; only -(-2**(DW-1)) saturates."""
        return np.where(select, im, re), np.where(select, self.saturate(-re), im)

    def rotator(self, stage, re, im):
        """Rotation after the pair that ends with this stage. Element m of each block of
        4*D (D being this stage's delay) is rotated by W(N)**(e*j*N/(4*D)), where
        j = m mod D and e is the bit-reversed quarter of the block: 0, 2, 1, 3."""
        delay = self.n >> (stage + 1)
        m = np.arange(len(re)) % (4 * delay)
        j = m % delay
        e = np.array([0, 2, 1, 3])[m // delay]
        if delay == 2:
            # W8 powers: 1, W8, -j and W8**3 from one constant
            step = e * j
            plus, minus = re + im, im - re
            first = np.where(step == 3, minus, plus)
            second = np.where(step == 3, -plus, minus)
            out_re, out_im = self.rounded(first * self.cosine), self.rounded(second * self.cosine)
            quarter_re, quarter_im = self.minus_j(re, im, True)
            out_re = np.where(step == 0, re, np.where(step == 2, quarter_re, out_re))
            out_im = np.where(step == 0, im, np.where(step == 2, quarter_im, out_im))
            return out_re, out_im
        index = (e * j) << (gen_twiddle.LOG2N_MAX - self.log2n + stage - 1)
        w_re, w_im = self.table[index, 0], self.table[index, 1]
        return self.rounded(re * w_re - im * w_im), self.rounded(re * w_im + im * w_re)

    def has_rotator(self, stage):
        return stage % 2 == 1 and (self.n >> (stage + 1)) >= 2

    def transform(self, re, im):
        """Fixed-point FFT of one frame, scaled by 1/N, natural order in and out."""
        re = np.asarray(re, dtype=np.int64).copy()
        im = np.asarray(im, dtype=np.int64).copy()
        for stage in range(self.log2n):
            delay = self.n >> (stage + 1)
            blocks_re = re.reshape(-1, 2, delay)
            blocks_im = im.reshape(-1, 2, delay)
            a_re, b_re = blocks_re[:, 0, :], blocks_re[:, 1, :]
            a_im, b_im = blocks_im[:, 0, :], blocks_im[:, 1, :]
            sum_re, sum_im = (a_re + b_re + 1) >> 1, (a_im + b_im + 1) >> 1
            diff_re = self.saturate((a_re - b_re + 1) >> 1)
            diff_im = self.saturate((a_im - b_im + 1) >> 1)
            if stage % 2 == 0 and stage + 1 < self.log2n:
                # First stage of a pair: -j on the second half of the differences
                upper = (np.arange(delay) >= delay // 2)[np.newaxis, :]
                diff_re, diff_im = self.minus_j(diff_re, diff_im, upper)
            re = np.stack([sum_re, diff_re], axis=1).reshape(-1)
            im = np.stack([sum_im, diff_im], axis=1).reshape(-1)
            if self.has_rotator(stage):
                re, im = self.rotator(stage, re, im)
        return re[self.reverse], im[self.reverse]

    def frame(self, re, im, coefficients=None):
        """Output of one lane for one input frame; coefficients None means window off."""
        re = np.asarray(re, dtype=np.int64)
        im = np.asarray(im, dtype=np.int64)
        if coefficients is not None:
            re, im = self.window(re, im, coefficients)
        return self.transform(re, im)


def self_check(log2n, dw, tw, frames, seed):
    """Compare the fixed-point transform with numpy.fft/N on inputs of quarter scale,
    which cannot saturate. Returns the largest and the rms error in output LSBs."""
    model = Datapath(log2n, dw, tw)
    rng = np.random.default_rng(seed)
    amplitude = 1 << (dw - 2)
    errors = []
    for _ in range(frames):
        re = rng.integers(-amplitude, amplitude, model.n)
        im = rng.integers(-amplitude, amplitude, model.n)
        out_re, out_im = model.transform(re, im)
        reference = np.fft.fft(re + 1j * im) / model.n
        errors.append(np.concatenate([out_re - reference.real, out_im - reference.imag]))
    errors = np.concatenate(errors)
    largest = float(np.max(np.abs(errors)))
    rms = float(np.sqrt(np.mean(errors ** 2)))
    print(f"fft_model: LOG2N={log2n} DW={dw} TW={tw}, {frames} frames: "
          f"largest error {largest:.3f} LSB, rms {rms:.3f} LSB, mean {float(np.mean(errors)):+.3f} LSB")
    return largest, rms


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log2n", type=int, action="append")
    parser.add_argument("--dw", type=int, default=16)
    parser.add_argument("--tw", type=int, default=16)
    parser.add_argument("--frames", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--largest", type=float, default=4.0,
                        help="bound on the largest error against numpy.fft, in output LSBs")
    parser.add_argument("--rms", type=float, default=1.0,
                        help="bound on the rms error against numpy.fft, in output LSBs")
    args = parser.parse_args()

    failed = False
    for log2n in args.log2n or [6, 9]:
        largest, rms = self_check(log2n, args.dw, args.tw, args.frames, args.seed)
        if largest > args.largest or rms > args.rms:
            print(f"fft_model: FAIL, LOG2N={log2n} exceeds the bounds "
                  f"({args.largest} LSB largest, {args.rms} LSB rms)", file=sys.stderr)
            failed = True
    if failed:
        return 1
    print("fft_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
