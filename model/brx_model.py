#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# brx_model.py  Bit-exact reference model of the receiver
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
import base_matrix  # noqa: E402

Z = base_matrix.Z
LAYERS = base_matrix.LAYERS
COLUMNS = base_matrix.COLUMNS
INFORMATION_COLUMNS = base_matrix.INFORMATION_COLUMNS
MOTHER_BITS = COLUMNS * Z
PUNCTURED_BITS = 384
SENT_BITS = MOTHER_BITS - PUNCTURED_BITS
INFORMATION_BITS = INFORMATION_COLUMNS * Z
OUTPUT_WORDS = INFORMATION_BITS // 128
LLRS_PER_WORD = 16
DELIMITER_BITS = 64
MAXIMUM_ITERATIONS = 6

# Quantizer: LLR = round(QUANTIZER_SCALE * y), clipped to -8 .. 7, where y is
# the received sample for a transmitted +1 (bit 0) or -1 (bit 1).
QUANTIZER_SCALE = 6.0

# Register reset values
DELIMITER = 0x5AE3_C1D6_B2C5_0FA1
SCORE_THRESHOLD = 56
SYNDROME_THRESHOLD = 900


# ----------------------------------------------------------------------------
# Code
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, blocks=None):
        if blocks is None:
            blocks = base_matrix.load()
        self.blocks = sorted(blocks)
        self.layers = [[(column, shift) for layer, column, shift in self.blocks if layer == index]
                       for index in range(LAYERS)]
        self.shift_a = [s for layer, column, s in self.blocks if layer == 0 and column == INFORMATION_COLUMNS][0]
        self.middle = [layer for layer, column, _ in self.blocks
                       if column == INFORMATION_COLUMNS and layer not in (0, LAYERS - 1)][0]
        self.counted_rows = counted_rows(self.blocks)


def counted_rows(blocks):
    """Rows (layer, i) that check no punctured element."""
    mask = np.ones((LAYERS, Z), dtype=bool)
    for layer, column, shift in blocks:
        elements = (np.arange(Z) + shift) % Z
        if column == 0:
            mask[layer, :] = False
        elif column == 1:
            mask[layer, elements < PUNCTURED_BITS - Z] = False
    return mask


def rotate(values, shift):
    """Row i of a block with this shift sees element (i + shift) mod 256."""
    return np.roll(values, -shift, axis=-1)


def unrotate(values, shift):
    return np.roll(values, shift, axis=-1)


def syndrome(code, bits):
    """Return the 12 x 256 check bits of a mother codeword (17,664 bits)."""
    columns = np.asarray(bits, dtype=np.uint8).reshape(COLUMNS, Z)
    checks = np.zeros((LAYERS, Z), dtype=np.uint8)
    for layer, column, shift in code.blocks:
        checks[layer] ^= rotate(columns[column], shift)
    return checks


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode(code, information):
    """Return the mother codeword of 14,592 information bits.

    Summing all layers cancels the dual diagonal and leaves column 57, and the
    other parity columns then follow one layer at a time.
    """
    columns = np.zeros((COLUMNS, Z), dtype=np.uint8)
    columns[:INFORMATION_COLUMNS] = np.asarray(information, dtype=np.uint8).reshape(INFORMATION_COLUMNS, Z)

    partial = np.zeros((LAYERS, Z), dtype=np.uint8)
    for layer, column, shift in code.blocks:
        if column < INFORMATION_COLUMNS:
            partial[layer] ^= rotate(columns[column], shift)

    first = np.bitwise_xor.reduce(partial, axis=0)
    columns[INFORMATION_COLUMNS] = first
    parity = partial[0] ^ rotate(first, code.shift_a)
    for layer in range(1, LAYERS):
        columns[INFORMATION_COLUMNS + layer] = parity
        parity = partial[layer] ^ parity
        if layer == code.middle:
            parity = parity ^ first
    return columns.reshape(-1)


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def channel(bits, sigma, rng):
    """BPSK over AWGN, quantized to 4-bit LLRs."""
    samples = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    samples = samples + sigma * rng.standard_normal(samples.shape)
    return quantize(samples)


def noise(count, sigma, rng):
    """LLRs of an idle line: noise without signal."""
    return quantize(sigma * rng.standard_normal(count))


def quantize(samples):
    return np.clip(np.rint(QUANTIZER_SCALE * samples), -8, 7).astype(np.int64)


def hard(values):
    return (np.asarray(values) < 0).astype(np.uint8)


def delimiter_bits(delimiter):
    return np.array([(delimiter >> j) & 1 for j in range(DELIMITER_BITS)], dtype=np.uint8)


# ----------------------------------------------------------------------------
# Burst builder
# ----------------------------------------------------------------------------

class StreamBuilder:
    """Appends LLRs in stream order and records every codeword sent."""

    def __init__(self, rng):
        self.rng = rng
        self.llrs = []
        self.sent = []

    @property
    def length(self):
        return sum(len(part) for part in self.llrs)

    def word(self):
        """Index of the word that the next LLR falls in."""
        return self.length // LLRS_PER_WORD

    def append(self, llrs):
        self.llrs.append(np.asarray(llrs, dtype=np.int64))

    def idle(self, count, sigma):
        self.append(noise(count, sigma, self.rng))

    def preamble(self, count, sigma):
        self.append(channel(np.arange(count) % 2, sigma, self.rng))

    def delimiter(self, delimiter, sigma, flips=()):
        """Delimiter bit 0 first; the bits in flips get a wrong hard decision."""
        llrs = channel(delimiter_bits(delimiter), sigma, self.rng)
        for j in flips:
            magnitude = max(1, abs(int(llrs[j])))
            if (delimiter >> j) & 1:
                llrs[j] = min(magnitude, 7)
            else:
                llrs[j] = -magnitude
        self.append(llrs)

    def codewords(self, code, sigmas):
        """Random codewords, one per noise level; sent holds (start, information, mother)."""
        for sigma in sigmas:
            bits = self.rng.integers(0, 2, INFORMATION_BITS, dtype=np.uint8)
            mother = encode(code, bits)
            self.sent.append((self.length, bits, mother))
            self.append(channel(mother[PUNCTURED_BITS:], sigma, self.rng))

    def pad_to_word(self, sigma):
        self.idle((-self.length) % LLRS_PER_WORD, sigma)

    def stream(self):
        return np.concatenate(self.llrs) if self.llrs else np.zeros(0, dtype=np.int64)


def pack_stream(llrs):
    """Return 64-bit words of 16 LLRs, LLR 0 in bits 3:0."""
    llrs = np.asarray(llrs, dtype=np.int64)
    assert len(llrs) % LLRS_PER_WORD == 0
    nibbles = (llrs & 0xF).reshape(-1, LLRS_PER_WORD)
    words = []
    for row in nibbles:
        value = 0
        for n, nibble in enumerate(row):
            value |= int(nibble) << (4 * n)
        words.append(value)
    return words


def unpack_stream(words):
    llrs = []
    for value in words:
        for n in range(LLRS_PER_WORD):
            nibble = (value >> (4 * n)) & 0xF
            llrs.append(nibble - 16 if nibble >= 8 else nibble)
    return np.array(llrs, dtype=np.int64)


# ----------------------------------------------------------------------------
# Aligner and initial syndrome weight
# ----------------------------------------------------------------------------

def scores(llrs, delimiter):
    """Score of every position p (64 .. len): matching delimiter bits before p."""
    signs = 2.0 * hard(llrs) - 1.0
    pattern = 2.0 * delimiter_bits(delimiter) - 1.0
    correlation = np.correlate(signs, pattern, mode="valid")
    score = np.zeros(len(llrs) + 1, dtype=np.int64)
    score[DELIMITER_BITS:] = np.rint((correlation + DELIMITER_BITS) / 2).astype(np.int64)
    return score


def candidates(llrs, delimiter, first_word, length, threshold):
    """Return the best two positions [(position, score)] in the window.

    A position p counts when the word holding LLR p - 1 lies in the window,
    words first_word .. first_word + length - 1. A higher score wins, and the
    earlier position wins a tie.
    """
    score = scores(llrs, delimiter)
    low = max(DELIMITER_BITS, first_word * LLRS_PER_WORD + 1)
    high = min(len(llrs), (first_word + length) * LLRS_PER_WORD)
    found = [(p, int(score[p])) for p in range(low, high + 1) if score[p] >= threshold]
    found.sort(key=lambda item: (-item[1], item[0]))
    return found[:2]


def codeword_llrs(llrs, start):
    """The 17,280 LLRs of a codeword, LLR 0 where the stream has ended."""
    part = np.zeros(SENT_BITS, dtype=np.int64)
    available = np.asarray(llrs[start:start + SENT_BITS])
    part[:len(available)] = available
    return part


def syndrome_weight(code, llrs, start, counted_only=True):
    """Initial syndrome weight of the codeword at start, punctured bits 0."""
    bits = np.concatenate([np.zeros(PUNCTURED_BITS, dtype=np.uint8), hard(codeword_llrs(llrs, start))])
    checks = syndrome(code, bits)
    if counted_only:
        checks = checks[code.counted_rows]
    return int(checks.sum())


# ----------------------------------------------------------------------------
# Loader and decoder
# ----------------------------------------------------------------------------

def load(llrs):
    """Posteriors (69 x 256) of one codeword: LLRs sign-extended, punctured 0."""
    posterior = np.zeros(MOTHER_BITS, dtype=np.int64)
    posterior[PUNCTURED_BITS:] = llrs
    return posterior.reshape(COLUMNS, Z)


def saturate(values):
    return np.clip(values, -32, 31)


@dataclasses.dataclass
class Iteration:
    passed: bool
    information: np.ndarray
    posterior: np.ndarray = None


def phase_1(p, old, positions):
    """Q, new row state and the check result of one layer.

    p holds the posteriors seen by each edge (blocks x rows), old the row
    state of the previous iteration or None in the first iteration, and
    positions the block position of each edge.
    """
    if old is None:
        r_old = np.zeros_like(p)
    else:
        magnitude = np.where(positions == old["idx"], old["min2"], old["min1"])
        sign = old["parity"] ^ old["sign_q"]
        r_old = np.where(sign == 1, -magnitude, magnitude)
    q = saturate(p - r_old)
    offset = np.minimum(np.maximum(np.abs(q) - 1, 0), 7)
    ordered = np.sort(offset, axis=0)
    sign_q = (q < 0).astype(np.int64)
    new = {
        "min1": ordered[0],
        "min2": ordered[1],
        "idx": positions[np.argmin(offset, axis=0), 0],
        "parity": np.bitwise_xor.reduce(sign_q, axis=0),
        "sign_q": sign_q,
    }

    sign_p = (p < 0).astype(np.int64)
    failed = bool(np.bitwise_xor.reduce(sign_p, axis=0).any() or (sign_p != sign_q).any())
    return q, new, failed


def phase_2(q, new, positions):
    """Corrected posteriors of one layer."""
    magnitude = np.where(positions == new["idx"], new["min2"], new["min1"])
    sign = new["parity"] ^ new["sign_q"]
    r_new = np.where(sign == 1, -magnitude, magnitude)
    return saturate(q + r_new)


def decode(code, posterior, iterations=MAXIMUM_ITERATIONS):
    """Sequential layered offset min-sum; return one Iteration per iteration run."""
    posterior = np.array(posterior, dtype=np.int64)
    state = [None] * LAYERS
    results = []
    for _ in range(iterations):
        passed = True
        for layer, blocks in enumerate(code.layers):
            positions = np.arange(len(blocks))[:, None]
            p = np.stack([rotate(posterior[column], shift) for column, shift in blocks])
            q, state[layer], failed = phase_1(p, state[layer], positions)
            passed = passed and not failed
            p_new = phase_2(q, state[layer], positions)
            for index, (column, shift) in enumerate(blocks):
                posterior[column] = unrotate(p_new[index], shift)

        information = hard(posterior[:INFORMATION_COLUMNS].reshape(-1))
        results.append(Iteration(passed, information, posterior.copy()))
    return results


def stop(results, early_termination, limit):
    """Return (iterations, converged) under the stop rule, without backlog."""
    for index, result in enumerate(results[:limit]):
        if early_termination and result.passed:
            return index + 1, True
    return limit, results[limit - 1].passed


# ----------------------------------------------------------------------------
# Packer and status
# ----------------------------------------------------------------------------

def pack_output(information):
    """114 words of 128 bits, word w bit b = information bit 128 w + b."""
    bits = np.asarray(information, dtype=np.uint8).reshape(OUTPUT_WORDS, 128)
    words = []
    for row in bits:
        value = 0
        for b in np.flatnonzero(row):
            value |= 1 << int(b)
        words.append(value)
    return words


def status_word(iterations=0, converged=False, backlog=False, dropped=False, missing=False,
                second=False, index=0):
    return ((iterations & 7) | (int(converged) << 3) | (int(backlog) << 4) | (int(dropped) << 5)
            | (int(missing) << 6) | (int(second) << 7) | ((index & 0xFF) << 8))


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Settings:
    delimiter: int = DELIMITER
    window_delay: int = 0
    window_length: int = 384
    score_threshold: int = SCORE_THRESHOLD
    syndrome_threshold: int = SYNDROME_THRESHOLD
    early_termination: bool = True
    limit: int = MAXIMUM_ITERATIONS


@dataclasses.dataclass
class Beat:
    """Expected status beat of one codeword."""
    missing: bool
    index: int
    second: bool
    iterations: int = 0
    converged: bool = False
    results: list = dataclasses.field(default_factory=list)
    start: int | None = None


@dataclasses.dataclass
class Alignment:
    found: list
    weight: int | None
    weight_all_rows: int | None
    second: bool
    start: int | None


def align(code, llrs, descriptor_word, settings):
    """Aligner decision of one burst."""
    first_word = descriptor_word + settings.window_delay
    found = candidates(llrs, settings.delimiter, first_word, settings.window_length, settings.score_threshold)
    if not found:
        return Alignment(found, None, None, False, None)
    weight = syndrome_weight(code, llrs, found[0][0])
    weight_all = syndrome_weight(code, llrs, found[0][0], counted_only=False)
    second = weight > settings.syndrome_threshold and len(found) > 1
    start = found[1][0] if second else found[0][0]
    return Alignment(found, weight, weight_all, second, start)


def receive(code, llrs, bursts, settings):
    """Expected beats of a stream; bursts is a list of (descriptor word, count)."""
    beats = []
    alignments = []
    for descriptor_word, count in bursts:
        alignment = align(code, llrs, descriptor_word, settings)
        alignments.append(alignment)
        for index in range(count):
            if alignment.start is None:
                beats.append(Beat(True, index, False))
                continue
            start = alignment.start + index * SENT_BITS
            results = decode(code, load(codeword_llrs(llrs, start)))
            iterations, converged = stop(results, settings.early_termination, settings.limit)
            beats.append(Beat(False, index, alignment.second, iterations, converged, results, start))
    return beats, alignments


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def settings_from_registers(delimiter, window, threshold, control):
    return Settings(delimiter=delimiter, window_delay=window & 0xFFFF, window_length=(window >> 16) & 0x1FF,
                    score_threshold=threshold & 0x7F, syndrome_threshold=(threshold >> 16) & 0xFFF,
                    early_termination=bool(control & 2), limit=(control >> 4) & 7)


def expected_lines(beat):
    """The 691 lines of a beat's record in expect.hex."""
    lines = [(1 if beat.missing else 0) | (beat.index << 8) | (int(beat.second) << 16)
             | (beat.iterations << 20) | (int(beat.converged) << 24)]
    for n in range(MAXIMUM_ITERATIONS):
        if beat.missing:
            lines += [0] * (1 + OUTPUT_WORDS)
        else:
            lines.append(int(beat.results[n].passed))
            lines += pack_output(beat.results[n].information)
    return lines


def run_case(code, folder):
    """Run the model on a case folder; return (beats, expected records that differ)."""
    values = read_hex(folder / "case.hex")
    settings = settings_from_registers(*values[1:5])
    bursts = [(values[6 + 3 * b], values[7 + 3 * b]) for b in range(values[5])]
    llrs = unpack_stream(read_hex(folder / "stream.hex"))
    beats, _ = receive(code, llrs, bursts, settings)

    expected = read_hex(folder / "expect.hex")
    record = 1 + MAXIMUM_ITERATIONS * (1 + OUTPUT_WORDS)
    differing = [number for number, beat in enumerate(beats)
                 if expected[number * record:(number + 1) * record] != expected_lines(beat)]
    if len(expected) != record * len(beats):
        differing.append(len(beats))
    return beats, differing


def main():
    parser = argparse.ArgumentParser(description="Run the model on test vector cases.")
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="case folders (tests/cases/NAME)")
    arguments = parser.parse_args()

    code = Code()
    failed = False
    for folder in arguments.folders:
        beats, differing = run_case(code, folder)
        print(f"{folder.name}: {len(beats)} beats")
        for beat in beats:
            status = status_word(beat.iterations, beat.converged, missing=beat.missing, second=beat.second,
                                 index=beat.index)
            print(f"  status {status:04x}")
        if differing:
            failed = True
            print(f"  expect.hex differs from the model in records {differing}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
