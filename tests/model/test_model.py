# ----------------------------------------------------------------------------
# test_model.py  Tests of the reference model
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import brx_model as model


@pytest.fixture(scope="module")
def code():
    return model.Code()


def random_codeword(code, seed):
    rng = np.random.default_rng(seed)
    information = rng.integers(0, 2, model.INFORMATION_BITS, dtype=np.uint8)
    return information, model.encode(code, information)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def test_encoder_output_satisfies_every_check(code):
    for seed in range(3):
        information, mother = random_codeword(code, seed)
        assert len(mother) == model.MOTHER_BITS
        assert np.array_equal(mother[:model.INFORMATION_BITS], information)
        assert not model.syndrome(code, mother).any()


def test_syndrome_sees_a_single_error(code):
    _, mother = random_codeword(code, 4)
    mother[5000] ^= 1
    assert model.syndrome(code, mother).sum() == model.base_matrix.column_weights(code.blocks)[5000 // model.Z]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def test_decoder_corrects_a_lightly_corrupted_codeword(code):
    information, mother = random_codeword(code, 5)
    llrs = np.where(mother[model.PUNCTURED_BITS:] == 1, -6, 6)
    flipped = np.random.default_rng(6).choice(model.SENT_BITS, 60, replace=False)
    llrs[flipped] = -llrs[flipped] // 2
    results = model.decode(code, model.load(llrs))
    iterations, converged = model.stop(results, True, 6)
    assert converged and iterations <= 4
    assert np.array_equal(results[iterations - 1].information, information)


def test_first_iteration_never_passes_with_punctured_bits(code):
    _, mother = random_codeword(code, 7)
    llrs = np.where(mother[model.PUNCTURED_BITS:] == 1, -7, 7)
    results = model.decode(code, model.load(llrs), iterations=2)
    assert not results[0].passed and results[1].passed


def test_stop_rule():
    results = [model.Iteration(passed, None) for passed in (False, True, True)]
    assert model.stop(results, True, 3) == (2, True)
    assert model.stop(results, False, 3) == (3, True)
    assert model.stop(results, True, 1) == (1, False)


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def test_aligner_finds_the_delimiter(code):
    builder = model.StreamBuilder(np.random.default_rng(8))
    builder.idle(203, 0.5)
    builder.preamble(256, 0.25)
    builder.delimiter(model.DELIMITER, 0.25, flips=(5,))
    start = builder.length
    builder.codewords(code, [0.3])
    builder.pad_to_word(0.5)
    llrs = builder.stream()
    found = model.candidates(llrs, model.DELIMITER, 0, 64, model.SCORE_THRESHOLD)
    assert found[0] == (start, 63)
    assert len(found) == 1


def test_aligner_window_and_ties():
    builder = model.StreamBuilder(np.random.default_rng(9))
    builder.idle(100, 0.5)
    builder.delimiter(model.DELIMITER, 0.0)
    first = builder.length
    builder.idle(300, 0.5)
    builder.delimiter(model.DELIMITER, 0.0)
    second = builder.length
    builder.idle(500, 0.5)
    builder.pad_to_word(0.5)
    llrs = builder.stream()
    assert model.candidates(llrs, model.DELIMITER, 0, 60, 56) == [(first, 64), (second, 64)]
    last_word_of_first = (first - 1) // model.LLRS_PER_WORD
    assert model.candidates(llrs, model.DELIMITER, last_word_of_first + 1, 60, 56) == [(second, 64)]
    assert model.candidates(llrs, model.DELIMITER, 0, last_word_of_first, 56) == []


def test_syndrome_weight_leaves_out_punctured_rows(code):
    _, mother = random_codeword(code, 10)
    llrs = np.where(mother[model.PUNCTURED_BITS:] == 1, -6, 6)
    assert model.syndrome_weight(code, llrs, 0) == 0
    assert model.syndrome_weight(code, llrs, 0, counted_only=False) > 0
    assert code.counted_rows.sum() == 1920


def test_stream_words_round_trip():
    llrs = np.random.default_rng(11).integers(-8, 8, 160)
    words = model.pack_stream(llrs)
    assert len(words) == 10
    assert words[0] & 0xF == llrs[0] & 0xF
    assert np.array_equal(model.unpack_stream(words), llrs)


def test_output_words_and_status():
    information = np.zeros(model.INFORMATION_BITS, dtype=np.uint8)
    information[[0, 129, 14591]] = 1
    words = model.pack_output(information)
    assert len(words) == 114
    assert words[0] == 1 and words[1] == 2 and words[113] == 1 << 127
    assert model.status_word(iterations=3, converged=True, second=True, index=5) == 0x058B


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["second_candidate", "near_limit", "no_delimiter"])
def test_committed_vectors_match_the_model(code, name):
    folder = model.base_matrix.ROOT / "tests" / "cases" / name
    beats, differing = model.run_case(code, folder)
    assert beats and differing == []


def test_vector_comparison_sees_a_changed_word(code, tmp_path):
    folder = model.base_matrix.ROOT / "tests" / "cases" / "near_limit"
    for name in ("case.hex", "stream.hex", "expect.hex"):
        (tmp_path / name).write_text((folder / name).read_text())
    lines = (tmp_path / "expect.hex").read_text().splitlines()
    lines[200] = f"{int(lines[200], 16) ^ 1:032x}"
    (tmp_path / "expect.hex").write_text("\n".join(lines) + "\n")
    _, differing = model.run_case(code, tmp_path)
    assert differing == [0]
