"""Tests of the fec_decoder reference model and its vector generator."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fec_model  # noqa: E402
import gen_vectors  # noqa: E402


def reduced():
    return fec_model.Decoder(fec_model.Code(5, 0o23, 0o35), 3, 64, 8)


def test_encoder_impulse_reads_the_generators_from_the_top():
    # 133 and 171 (octal) are 1011011 and 1111001, current input first
    pairs = fec_model.Code(7, 0o133, 0o171).encode([1])
    assert [c0 for c0, _ in pairs] == [1, 0, 1, 1, 0, 1, 1]
    assert [c1 for _, c1 in pairs] == [1, 1, 1, 1, 0, 0, 1]


def test_metric_width_covers_k_branch_metrics():
    decoder = fec_model.Decoder(fec_model.Code(8, 0o247, 0o371), 4, 256, 16)
    assert decoder.metric_bits == 9
    assert reduced().metric_bits == 8


def test_self_check_passes_on_the_reduced_size():
    assert fec_model.self_check(reduced(), 8, seed=3) == []


def test_self_check_fails_with_a_metric_bit_too_few():
    decoder = fec_model.Decoder(fec_model.Code(8, 0o247, 0o371), 4, 64, 16)
    decoder.metric_bits = 8
    decoder.modulus = 256
    failures = fec_model.self_check(decoder, 6, seed=1)
    assert any("different decisions" in failure for failure in failures)


def test_self_check_fails_when_the_traceback_is_wrong():
    decoder = reduced()
    right = decoder.traceback
    decoder.traceback = lambda columns: [1 - bit for bit in right(columns)]
    failures = fec_model.self_check(decoder, 4, seed=1)
    assert any("noiseless" in failure for failure in failures)
    assert any("not the closest" in failure for failure in failures)


def test_decoder_corrects_a_flipped_code_bit():
    decoder = reduced()
    info = [1, 0, 1, 1, 0, 0, 1, 0, 1]
    symbols = [(7 * c0, 7 * c1) for c0, c1 in decoder.code.encode(info)]
    symbols[4] = (7 - symbols[4][0], symbols[4][1])
    assert decoder.decode(symbols) == info


def test_frames_split_at_max_steps_and_short_frames_have_no_words():
    decoder = reduced()
    stream = [(0, 0, False)] * 70 + [(0, 0, True)] + [(0, 0, False)] * 3 + [(0, 0, True)]
    frames = decoder.split(stream)
    assert [len(frame) for frame in frames] == [64, 7, 4]
    assert decoder.decode([(r0, r1) for r0, r1, _ in frames[2]]) == []
    assert decoder.words([1] * 9) == [0xFF, 0x01]


def test_vector_stream_holds_the_edge_cases():
    decoder = reduced()
    stream = gen_vectors.make_stream(decoder, 6, random.Random(5))
    steps = [len(frame) for frame in decoder.split(stream)]
    assert steps[0] == 64
    assert steps[1] == 5
    assert steps[2] == 4
    # the run without a last flag fills one frame and leaves the rest for the next
    assert steps[3] == 64 and not decoder.split(stream)[3][-1][2]
