#!/usr/bin/env python3
"""Bit-exact model of the fec_decoder, with self-checks of its arithmetic."""

import argparse
import itertools
import math
import random
import sys


def parity(value):
    return bin(value).count("1") & 1


class Code:
    """Rate-1/2 convolutional code of constraint length K, terminated by K-1 zero
    inputs. The encoder register holds the current input in bit K-1 and the oldest
    input in bit 0; code bit c0 is its parity under G0 and c1 under G1."""

    def __init__(self, k, g0, g1):
        if not 3 <= k <= 9:
            raise ValueError(f"K {k} outside 3..9")
        for g in (g0, g1):
            if not 1 <= g < 1 << k or not g >> (k - 1) & 1 or not g & 1:
                raise ValueError(f"generator {g:o} (octal) does not span K = {k}")
        self.k = k
        self.g0 = g0
        self.g1 = g1
        self.states = 1 << (k - 1)

    def output(self, register):
        return parity(register & self.g0), parity(register & self.g1)

    def encode(self, info, tail=True):
        """Code bit pairs of the information bits, with the K-1 tail inputs when tail is set."""
        state = 0
        pairs = []
        for bit in list(info) + [0] * ((self.k - 1) if tail else 0):
            register = (bit << (self.k - 1)) | state
            pairs.append(self.output(register))
            state = register >> 1
        return pairs


class Decoder:
    """The decoder's arithmetic, frame by frame.

    A soft value r of SOFT_BITS bits is 0 for a certain 0 and TOP = 2**SOFT_BITS - 1
    for a certain 1, so its distance from code bit c is r or TOP - r. Path metrics wrap
    modulo 2**METRIC_BITS and a candidate wins when the difference to the other,
    taken modulo, has its top bit set. Every frame starts with all metrics at zero.
    The first K-1 steps take the predecessor whose oldest bit is 0, and later steps
    take the one whose oldest bit is 1 only when its metric is strictly smaller. The
    traceback starts from state 0 after the last step, and the last K-1 decoded bits
    are the tail, which is not output."""

    def __init__(self, code, soft_bits, max_steps, word_bits):
        if not 2 <= soft_bits <= 8:
            raise ValueError(f"SOFT_BITS {soft_bits} outside 2..8")
        if not 2 * code.k <= max_steps <= 256:
            raise ValueError(f"MAX_STEPS {max_steps} outside {2 * code.k}..256")
        if word_bits & (word_bits - 1) or not 2 <= word_bits <= 32:
            raise ValueError(f"WORD_BITS {word_bits} is not a power of two in 2..32")
        self.code = code
        self.k = code.k
        self.states = code.states
        self.top = (1 << soft_bits) - 1
        self.soft_bits = soft_bits
        self.max_steps = max_steps
        self.word_bits = word_bits
        self.branch_max = 2 * self.top
        self.metric_bits = (self.k * self.branch_max).bit_length() + 1
        self.modulus = 1 << self.metric_bits
        # Predecessors of every state and the code bits {c1, c0} of the two branches
        self.zero = [(s << 1) % self.states for s in range(self.states)]
        self.zero_code = []
        self.one_code = []
        for s in range(self.states):
            top_input = (s >> (self.k - 2)) << (self.k - 1)
            c0, c1 = code.output(top_input | self.zero[s])
            self.zero_code.append(c1 << 1 | c0)
            c0, c1 = code.output(top_input | self.zero[s] | 1)
            self.one_code.append(c1 << 1 | c0)

    def branches(self, r0, r1):
        return [(self.top - r0 if c & 1 else r0) + (self.top - r1 if c & 2 else r1) for c in range(4)]

    def forward(self, symbols, wrap=True):
        """Decision words of every step, bit s for state s. With wrap unset the metrics
        are unbounded integers compared directly, for the self-check."""
        metric = [0] * self.states
        columns = []
        spread = 0
        half = self.modulus >> 1
        for step, (r0, r1) in enumerate(symbols):
            branch = self.branches(r0, r1)
            new = [0] * self.states
            column = 0
            for s in range(self.states):
                from_zero = (0 if step == 0 else metric[self.zero[s]]) + branch[self.zero_code[s]]
                from_one = metric[self.zero[s] + 1] + branch[self.one_code[s]]
                if step < self.k - 1:
                    take_one = False
                elif wrap:
                    from_zero %= self.modulus
                    from_one %= self.modulus
                    take_one = (from_one - from_zero) % self.modulus >= half
                else:
                    take_one = from_one < from_zero
                    spread = max(spread, abs(from_one - from_zero))
                new[s] = from_one if take_one else from_zero
                column |= take_one << s
            metric = new
            columns.append(column)
        return columns, spread

    def traceback(self, columns):
        """Decoded bits of the whole frame, tail included, from state 0 after the last step."""
        state = 0
        bits = [0] * len(columns)
        for step in range(len(columns) - 1, -1, -1):
            bits[step] = state >> (self.k - 2)
            state = ((state << 1) % self.states) | (columns[step] >> state & 1)
        return bits

    def decode(self, symbols, wrap=True):
        """Information bits of one frame; a frame shorter than K steps has none."""
        columns, _ = self.forward(symbols, wrap)
        bits = self.traceback(columns)
        return bits[:max(0, len(symbols) - (self.k - 1))]

    def words(self, bits):
        """Decoded bits packed into words, bit i of the frame at bit i % WORD_BITS of word
        i // WORD_BITS, the last word padded with zeros."""
        words = []
        for start in range(0, len(bits), self.word_bits):
            words.append(sum(bit << i for i, bit in enumerate(bits[start:start + self.word_bits])))
        return words

    def split(self, stream):
        """Decoder frames of a symbol stream of (r0, r1, last): a frame ends at last or
        after MAX_STEPS steps, whichever comes first."""
        frames, current = [], []
        for r0, r1, last in stream:
            current.append((r0, r1, last))
            if last or len(current) == self.max_steps:
                frames.append(current)
                current = []
        if current:
            frames.append(current)
        return frames

    def metric(self, symbols, pairs):
        """Total distance of a code sequence from the received frame."""
        return sum(self.branches(r0, r1)[c1 << 1 | c0] for (r0, r1), (c0, c1) in zip(symbols, pairs))


class Channel:
    """Antipodal signalling over additive white Gaussian noise, quantized to soft values.
    Code bit 0 is sent as +1 and 1 as -1; the received level y maps to
    floor((1 - y) / 2 * (TOP + 1)), clamped to 0..TOP."""

    def __init__(self, top, rng):
        self.top = top
        self.rng = rng

    def quantize(self, level):
        return min(self.top, max(0, math.floor((1.0 - level) / 2.0 * (self.top + 1))))

    def send(self, pairs, ebn0_db, hard=False):
        # Rate 1/2: Es/N0 = Eb/N0 / 2, so the noise variance per code bit is 1 / (Eb/N0)
        sigma = math.sqrt(1.0 / 10.0 ** (ebn0_db / 10.0))
        symbols = []
        for pair in pairs:
            values = []
            for bit in pair:
                level = (1.0 - 2.0 * bit) + self.rng.gauss(0.0, sigma)
                values.append((0 if level > 0 else self.top) if hard else self.quantize(level))
            symbols.append(tuple(values))
        return symbols


def self_check(decoder, frames, seed):
    """Checks of the model's own arithmetic; returns a list of failures."""
    rng = random.Random(seed)
    code = decoder.code
    channel = Channel(decoder.top, rng)
    failures = []
    longest = decoder.max_steps - (decoder.k - 1)

    # Noiseless frames decode to their information bits
    for _ in range(frames):
        info = [rng.randrange(2) for _ in range(rng.randint(1, longest))]
        symbols = [(decoder.top * c0, decoder.top * c1) for c0, c1 in code.encode(info)]
        if decoder.decode(symbols) != info:
            failures.append(f"noiseless frame of {len(info)} bits decoded wrongly")
            break

    # Wrapped metrics give the decisions of unbounded ones, and the candidates of a
    # state stay within K times the largest branch metric, on noise and on random values
    worst = 0
    for index in range(frames):
        info = [rng.randrange(2) for _ in range(longest)]
        if index % 2:
            symbols = [(rng.randint(0, decoder.top), rng.randint(0, decoder.top)) for _ in range(decoder.max_steps)]
        else:
            symbols = channel.send(code.encode(info), 0.0)
        wrapped, _ = decoder.forward(symbols, wrap=True)
        unbounded, spread = decoder.forward(symbols, wrap=False)
        worst = max(worst, spread)
        if wrapped != unbounded:
            failures.append("wrapped and unbounded metrics take different decisions")
            break
    if worst >= decoder.k * decoder.branch_max or worst >= decoder.modulus >> 1:
        failures.append(f"candidate spread {worst} reaches the bound")

    # Maximum likelihood: no information word of a short frame is closer than the decoded one
    for _ in range(max(4, frames // 4)):
        length = rng.randint(1, 8)
        info = [rng.randrange(2) for _ in range(length)]
        symbols = channel.send(code.encode(info), 1.0)
        decoded = decoder.decode(symbols)
        best = min(decoder.metric(symbols, code.encode(list(word)))
                   for word in itertools.product((0, 1), repeat=length))
        if decoder.metric(symbols, code.encode(decoded)) != best:
            failures.append(f"decoded word of a {length}-bit frame is not the closest")
            break

    # Soft values beat hard decisions on the same noise
    errors = {"soft": 0, "hard": 0}
    total = 0
    for _ in range(frames):
        info = [rng.randrange(2) for _ in range(longest)]
        pairs = code.encode(info)
        state = rng.getstate()
        soft = channel.send(pairs, 2.0)
        rng.setstate(state)
        hard = channel.send(pairs, 2.0, hard=True)
        errors["soft"] += sum(a != b for a, b in zip(decoder.decode(soft), info))
        errors["hard"] += sum(a != b for a, b in zip(decoder.decode(hard), info))
        total += len(info)
    print(f"fec_model: K={decoder.k} G=({code.g0:o}, {code.g1:o}) SOFT_BITS={decoder.soft_bits} "
          f"METRIC_BITS={decoder.metric_bits}: largest candidate spread {worst} "
          f"(bound {decoder.k * decoder.branch_max}), bit errors at 2 dB soft {errors['soft']} "
          f"hard {errors['hard']} of {total}")
    if not errors["soft"] * 2 < errors["hard"]:
        failures.append("soft decoding does not halve the bit errors of hard decisions")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", type=int, default=8)
    parser.add_argument("--g0", type=lambda text: int(text, 8), default=0o247, help="octal")
    parser.add_argument("--g1", type=lambda text: int(text, 8), default=0o371, help="octal")
    parser.add_argument("--soft-bits", type=int, default=4)
    parser.add_argument("--max-steps", type=int, default=256)
    parser.add_argument("--word-bits", type=int, default=16)
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    decoder = Decoder(Code(args.k, args.g0, args.g1), args.soft_bits, args.max_steps, args.word_bits)
    failures = self_check(decoder, args.frames, args.seed)
    for failure in failures:
        print(f"fec_model: FAIL, {failure}", file=sys.stderr)
    if failures:
        return 1
    print("fec_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
