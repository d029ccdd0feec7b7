#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py  Test vector generator for the testbench cases
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import os
import pathlib
import sys

# One BLAS thread, because the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import brx_model as model  # noqa: E402

ROOT = model.base_matrix.ROOT
CASES = ROOT / "tests" / "cases"
WORD = model.LLRS_PER_WORD
CODEWORD_WORDS = model.SENT_BITS // WORD

IDLE_SIGMA = 0.5
CLEAN_SIGMA = 0.25
PREAMBLE_LLRS = 256
SECOND_DELIMITER = 0x9D3A_6C1E_47B2_F085
NOISE_CODEWORDS = 14
SLOW_LINE_GROUPS = 6
SLOW_LINE_FAST = 5
SLOW_FLIP_SHARE = 0.025
FAST_SIGMA = 0.2


@dataclasses.dataclass
class Case:
    name: str
    llrs: np.ndarray
    sent: list
    bursts: list
    settings: model.Settings
    beats: list = None
    alignments: list = None


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

def window_register(settings):
    return (settings.window_length << 16) | settings.window_delay


def threshold_register(settings):
    return (settings.syndrome_threshold << 16) | settings.score_threshold


def control_register(settings):
    return 1 | (int(settings.early_termination) << 1) | (settings.limit << 4)


# ----------------------------------------------------------------------------
# Stream pieces
# ----------------------------------------------------------------------------

def lead_in(builder, words):
    """Idle line before the first burst; returns the descriptor word.

    The idle part is five LLRs short of whole words, so that the delimiter
    and the codewords do not start on a word boundary.
    """
    descriptor = builder.word()
    builder.idle(words * WORD - 5, IDLE_SIGMA)
    return descriptor


def burst(builder, code, sigmas, delimiter=model.DELIMITER, delimiter_sigma=CLEAN_SIGMA, flips=()):
    builder.preamble(PREAMBLE_LLRS, delimiter_sigma)
    builder.delimiter(delimiter, delimiter_sigma, flips)
    start = builder.length
    builder.codewords(code, sigmas)
    return start


def slow_codeword(builder, code):
    """A clean codeword with 2.5% of its LLRs given the wrong sign at magnitude 1 or 2."""
    builder.codewords(code, [CLEAN_SIGMA])
    _, _, mother = builder.sent[-1]
    llrs = builder.llrs[-1]
    flips = builder.rng.choice(len(llrs), int(SLOW_FLIP_SHARE * len(llrs)), replace=False)
    wrong_sign = np.where(mother[model.PUNCTURED_BITS:][flips] == 1, 1, -1)
    llrs[flips] = wrong_sign * builder.rng.integers(1, 3, len(flips))


def slow_line_pattern():
    """True for the slow codewords of case slow_line."""
    pattern = ([False] * SLOW_LINE_FAST + [True]) * SLOW_LINE_GROUPS
    return pattern + [False] * 2


def finish(builder, guard_words=8):
    builder.idle(guard_words * WORD, IDLE_SIGMA)
    builder.pad_to_word(IDLE_SIGMA)
    return builder.stream()


def last_word(start, count):
    return (start + count * model.SENT_BITS - 1) // WORD


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_basic(code, seed):
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    burst(builder, code, [0.38, 0.38])
    settings = model.Settings(window_length=64, syndrome_threshold=700)
    return Case("basic", finish(builder), builder.sent, [(descriptor, 2)], settings)


def case_workload(code, seed):
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    burst(builder, code, [0.38] * 6)
    settings = model.Settings(window_length=64, syndrome_threshold=700, early_termination=False, limit=3)
    return Case("workload", finish(builder), builder.sent, [(descriptor, 6)], settings)


def case_second_candidate(code, seed):
    """An exact copy of the delimiter 100 LLRs early outscores the true one."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    builder.preamble(PREAMBLE_LLRS, CLEAN_SIGMA)
    builder.delimiter(model.DELIMITER, 0.0)
    builder.preamble(100 - 64, CLEAN_SIGMA)
    builder.delimiter(model.DELIMITER, CLEAN_SIGMA, flips=(9, 30, 51))
    builder.codewords(code, [0.38, 0.38])
    settings = model.Settings(window_length=64, syndrome_threshold=700)
    return Case("second_candidate", finish(builder), builder.sent, [(descriptor, 2)], settings)


def case_near_limit(code, seed):
    """Candidate 1 is right at about 5% raw errors, candidate 2 is a weaker false copy."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    builder.preamble(PREAMBLE_LLRS, 0.6)
    builder.delimiter(model.DELIMITER, 0.0, flips=(3, 11, 19, 27, 35, 43, 51, 59))
    builder.preamble(160 - 64, 0.6)
    builder.delimiter(model.DELIMITER, 0.6)
    builder.codewords(code, [0.6])
    settings = model.Settings(window_length=64, score_threshold=50, syndrome_threshold=900)
    return Case("near_limit", finish(builder), builder.sent, [(descriptor, 1)], settings)


def case_two_bursts(code, seed):
    """The second descriptor follows the first burst's last word, after a short guard."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    first = lead_in(builder, 12)
    start = burst(builder, code, [0.36, 0.36], delimiter=SECOND_DELIMITER)
    second = last_word(start, 2) + 1
    builder.idle(4 * WORD, IDLE_SIGMA)
    burst(builder, code, [0.36, 0.36], delimiter=SECOND_DELIMITER)
    settings = model.Settings(delimiter=SECOND_DELIMITER, window_length=96, syndrome_threshold=700)
    return Case("two_bursts", finish(builder), builder.sent, [(first, 2), (second, 2)], settings)


def case_no_delimiter(code, seed):
    """A burst whose delimiter is lost, then a good burst of one codeword."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    first = lead_in(builder, 12)
    builder.preamble(PREAMBLE_LLRS, CLEAN_SIGMA)
    builder.idle(model.DELIMITER_BITS, IDLE_SIGMA)
    start = builder.length
    builder.codewords(code, [0.38] * 3)
    second = last_word(start, 3) + 1
    builder.idle(4 * WORD, IDLE_SIGMA)
    burst(builder, code, [0.38])
    settings = model.Settings(window_length=64, syndrome_threshold=700)
    return Case("no_delimiter", finish(builder), builder.sent, [(first, 3), (second, 1)], settings)


def case_failing(code, seed):
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    burst(builder, code, [0.9] * 5)
    settings = model.Settings(window_length=64)
    return Case("failing", finish(builder), builder.sent, [(descriptor, 5)], settings)


def case_noise_codewords(code, seed):
    """Codewords of pure noise, word-aligned and ending the stream, for the bench to copy."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = builder.word()
    builder.preamble(PREAMBLE_LLRS, CLEAN_SIGMA)
    builder.delimiter(model.DELIMITER, CLEAN_SIGMA)
    for _ in range(NOISE_CODEWORDS):
        builder.idle(model.SENT_BITS, IDLE_SIGMA)
    settings = model.Settings(window_length=64, early_termination=False, limit=6)
    return Case("noise_codewords", builder.stream(), builder.sent, [(descriptor, NOISE_CODEWORDS)], settings)


def case_slow_fast(code, seed):
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = lead_in(builder, 12)
    burst(builder, code, [0.44, 0.25, 0.25, 0.25])
    settings = model.Settings(window_length=64, syndrome_threshold=700)
    return Case("slow_fast", finish(builder), builder.sent, [(descriptor, 4)], settings)


def case_slow_line(code, seed):
    """Error-free codewords with one slow codeword in every six, behind a delimiter in word 7."""
    builder = model.StreamBuilder(np.random.default_rng(seed))
    descriptor = builder.word()
    builder.preamble(64, CLEAN_SIGMA)
    builder.delimiter(model.DELIMITER, CLEAN_SIGMA)
    for slow in slow_line_pattern():
        if slow:
            slow_codeword(builder, code)
        else:
            builder.codewords(code, [FAST_SIGMA])
    settings = model.Settings(window_delay=4, window_length=8)
    count = len(slow_line_pattern())
    return Case("slow_line", finish(builder), builder.sent, [(descriptor, count)], settings)


# ----------------------------------------------------------------------------
# Intended outcome of each case
# ----------------------------------------------------------------------------

def decoded(case):
    return [beat for beat in case.beats if not beat.missing]


def intended(case):
    """Return True when the model gives the outcome that the case is for."""
    beats = decoded(case)
    first = case.alignments[0]
    if case.name == "basic":
        return all(beat.converged and 2 <= beat.iterations <= 4 for beat in beats)
    if case.name == "workload":
        needed = [model.stop(beat.results, True, 6)[0] for beat in beats]
        return sum(n >= 3 for n in needed) >= 4
    if case.name == "second_candidate":
        return first.second and first.found[0][1] == 64 and 61 <= first.found[1][1] <= 62 \
            and all(beat.converged for beat in beats)
    if case.name == "near_limit":
        return not first.second and len(first.found) == 2 and first.weight <= case.settings.syndrome_threshold \
            and first.weight_all_rows > case.settings.syndrome_threshold
    if case.name == "two_bursts":
        return all(alignment.start is not None for alignment in case.alignments) \
            and all(beat.converged for beat in beats)
    if case.name == "no_delimiter":
        return case.alignments[0].start is None and case.alignments[1].start is not None \
            and all(beat.converged for beat in beats)
    if case.name == "failing":
        return all(not any(result.passed for result in beat.results) for beat in beats)
    if case.name == "noise_codewords":
        return len(beats) == NOISE_CODEWORDS and first.start % WORD == 0 \
            and all(not any(result.passed for result in beat.results) for beat in beats)
    if case.name == "slow_fast":
        return beats[0].converged and beats[0].iterations == 6 \
            and all(beat.converged and beat.iterations <= 2 for beat in beats[1:])
    if case.name == "slow_line":
        return len(first.found) == 1 and first.start == 128 and len(beats) == len(slow_line_pattern()) \
            and all(beat.converged and (beat.iterations >= 5 if slow else beat.iterations == 2)
                    for beat, slow in zip(beats, slow_line_pattern()))
    return True


BUILDERS = [case_basic, case_workload, case_second_candidate, case_near_limit, case_two_bursts,
            case_no_delimiter, case_failing, case_slow_fast, case_noise_codewords, case_slow_line]


def correct(case):
    """Every converged codeword must be a sent one, decoded without error."""
    sent = {start: information for start, information, _ in case.sent}
    for beat in decoded(case):
        if beat.converged:
            if beat.start not in sent:
                return False
            if (beat.results[beat.iterations - 1].information != sent[beat.start]).any():
                return False
    return True


def make(code, builder, first_seed, attempts=40):
    for seed in range(first_seed, first_seed + attempts):
        case = builder(code, seed)
        case.beats, case.alignments = model.receive(code, case.llrs, case.bursts, case.settings)
        if intended(case) and correct(case):
            return case, seed
    raise RuntimeError(f"{builder.__name__}: no seed gives the intended outcome")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    words = model.pack_stream(case.llrs)
    (folder / "stream.hex").write_text("".join(f"{word:016x}\n" for word in words))

    values = [len(words), case.settings.delimiter, window_register(case.settings),
              threshold_register(case.settings), control_register(case.settings), len(case.bursts)]
    for descriptor, count in case.bursts:
        values += [descriptor, count, count]
    values.append(sum(count for _, count in case.bursts))
    (folder / "case.hex").write_text("".join(f"{value:016x}\n" for value in values))

    lines = []
    for beat in case.beats:
        lines += model.expected_lines(beat)
    (folder / "expect.hex").write_text("".join(f"{value:032x}\n" for value in lines))


def summary(case, seed, code):
    words = len(case.llrs) // WORD
    print(f"{case.name}: seed {seed}, {words} stream words, {len(case.bursts)} bursts, "
          f"{len(case.beats)} beats")
    for (descriptor, count), alignment in zip(case.bursts, case.alignments):
        found = ", ".join(f"p {position} score {score}" for position, score in alignment.found) or "none"
        print(f"  burst at word {descriptor}, {count} codewords, candidates {found}")
        if alignment.weight is not None:
            print(f"  candidate 1 syndrome weight {alignment.weight} counted rows, "
                  f"{alignment.weight_all_rows} all rows, limit {case.settings.syndrome_threshold}, "
                  f"candidate {2 if alignment.second else 1} used")
    for beat in case.beats:
        if beat.missing:
            print(f"  codeword {beat.index}: missing")
            continue
        passed = "".join("1" if result.passed else "0" for result in beat.results)
        text = f"  codeword {beat.index}: iterations {beat.iterations}, converged {int(beat.converged)}, " \
               f"passed by iteration {passed}"
        sent = {start: (information, mother) for start, information, mother in case.sent}
        if beat.start in sent:
            information, mother = sent[beat.start]
            received = model.hard(model.codeword_llrs(case.llrs, beat.start))
            errors = int((beat.results[beat.iterations - 1].information != information).sum())
            text += f", raw errors {np.mean(received != mother[model.PUNCTURED_BITS:]):.4f}, " \
                    f"bit errors at stop {errors}"
        else:
            text += ", not a sent codeword"
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--seed", type=int, default=100, help="first seed of every case")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    code = model.Code()
    for builder in BUILDERS:
        name = builder.__name__.removeprefix("case_")
        if arguments.only and name not in arguments.only:
            continue
        case, seed = make(code, builder, arguments.seed)
        write_case(case, CASES / case.name)
        summary(case, seed, code)
    return 0


if __name__ == "__main__":
    sys.exit(main())
