#!/usr/bin/env python3
"""Symbol stream and expected words for the fec_decoder testbench, read with $readmemh."""

import argparse
import pathlib
import random
import sys

from fec_model import Channel, Code, Decoder


def frame_symbols(decoder, channel, rng, kind, info):
    """Received soft values of one encoded frame, by kind of channel."""
    pairs = decoder.code.encode(info)
    top = decoder.top
    if kind == 0:
        return [(top * c0, top * c1) for c0, c1 in pairs]
    if kind == 1:
        return channel.send(pairs, 4.0)
    if kind == 2:
        return channel.send(pairs, 1.0)
    if kind == 3:
        return [(rng.randint(0, top), rng.randint(0, top)) for _ in pairs]
    if kind == 4:
        level = top * rng.randrange(2)
        return [(level, level) for _ in pairs]
    if kind == 5:
        # Values next to the middle, which carry almost no information
        return [(top // 2 + rng.randrange(2), top // 2 + rng.randrange(2)) for _ in pairs]
    # Hard decisions with one code bit in eight flipped
    return [tuple(top * (bit ^ (rng.randrange(8) == 0)) for bit in pair) for pair in pairs]


def make_stream(decoder, frames, rng):
    """Symbols (r0, r1, last) of the given number of input frames. The first frames are
    the edge cases: the longest frame, one information bit, a frame too short to carry
    any, and a run with no last flag for MAX_STEPS steps, which the decoder splits."""
    k = decoder.k
    longest = decoder.max_steps - (k - 1)
    channel = Channel(decoder.top, rng)
    stream = []
    for index in range(frames):
        kind = rng.randrange(7)
        if index == 0:
            length, kind = longest, 1
        elif index == 1:
            length, kind = 1, 0
        elif index == 2:
            length = 0
        elif index == 3:
            length = longest + 1 + rng.randrange(decoder.max_steps // 2)
        else:
            length = rng.randint(1, longest)
        info = [rng.randrange(2) for _ in range(length)]
        symbols = frame_symbols(decoder, channel, rng, kind, info)
        if index == 2:
            # K-1 steps, the tail alone
            symbols = symbols[:k - 1]
        stream += [(r0, r1, position == len(symbols) - 1) for position, (r0, r1) in enumerate(symbols)]
    return stream


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--k", type=int, default=8)
    parser.add_argument("--g0", type=lambda text: int(text, 8), default=0o247, help="octal")
    parser.add_argument("--g1", type=lambda text: int(text, 8), default=0o371, help="octal")
    parser.add_argument("--soft-bits", type=int, default=4)
    parser.add_argument("--max-steps", type=int, default=256)
    parser.add_argument("--word-bits", type=int, default=16)
    parser.add_argument("--frames", type=int, default=24, help="input frames; the run of step 3 makes one more")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    decoder = Decoder(Code(args.k, args.g0, args.g1), args.soft_bits, args.max_steps, args.word_bits)
    rng = random.Random(args.seed)
    stream = make_stream(decoder, args.frames, rng)

    # One line per decoder frame: word count, first word, step count, first symbol
    symbols, expected, table = [], [], []
    for frame in decoder.split(stream):
        words = decoder.words(decoder.decode([(r0, r1) for r0, r1, _ in frame]))
        table.append(len(words) << 96 | len(expected) << 64 | len(frame) << 32 | len(symbols))
        for r0, r1, last in frame:
            symbols.append(int(last) << (2 * args.soft_bits) | r1 << args.soft_bits | r0)
        for index, word in enumerate(words):
            expected.append(int(index == len(words) - 1) << args.word_bits | word)

    args.output.mkdir(parents=True, exist_ok=True)
    write_hex(args.output / "symbols.hex", symbols, 2 * args.soft_bits + 1)
    write_hex(args.output / "expected.hex", expected, args.word_bits + 1)
    write_hex(args.output / "frames.hex", table, 128)
    (args.output / "counts.txt").write_text(f"{len(table)} {len(symbols)} {len(expected)}\n")
    print(f"gen_vectors: {len(table)} decoder frames, {len(symbols)} symbols, {len(expected)} words in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
