# ----------------------------------------------------------------------------
# test_schedule.py  Tests of the base matrix and schedule generators
# ----------------------------------------------------------------------------

import subprocess
import sys

import numpy as np
import pytest

import base_matrix
import brx_model as model
import schedule


@pytest.fixture(scope="module")
def blocks():
    return base_matrix.load()


@pytest.fixture(scope="module")
def built(blocks):
    return schedule.build(blocks)


def test_base_matrix_structure(blocks):
    assert base_matrix.structure_errors(blocks) == []
    columns = {}
    for layer, column, _ in blocks:
        columns.setdefault(column, []).append(layer)
    for column in range(base_matrix.INFORMATION_COLUMNS):
        for first in columns[column]:
            assert (first + 1) % base_matrix.LAYERS not in columns[column]


def test_four_cycle_check_sees_a_four_cycle(blocks):
    shifts = {(layer, column): shift for layer, column, shift in blocks}
    layers = sorted(layer for layer, column, _ in blocks if column == 2)
    other = [c for l, c, _ in blocks if l == layers[0] and c not in (2,) and (layers[1], c) in shifts][0]
    top, bottom = layers[0], layers[1]
    shifts[(bottom, other)] = (shifts[(top, other)] - shifts[(top, 2)] + shifts[(bottom, 2)]) % 256
    broken = [(layer, column, shifts[(layer, column)]) for layer, column, _ in blocks]
    assert (min(2, other), max(2, other), top, bottom) in base_matrix.four_cycles(broken)


def test_schedule_meets_every_rule(blocks, built):
    assert built is not None
    assert schedule.check(built, blocks) == []
    assert built.period <= 600
    assert schedule.turnaround(built) <= 12


def test_check_rejects_a_read_two_layers_after_a_late_write(blocks, built):
    broken = schedule.break_rule_2(built, blocks)
    rules = {rule for rule, _ in schedule.check(broken, blocks)}
    assert 2 in rules


def test_check_rejects_a_bank_clash(blocks, built):
    reads = schedule.block_order(built.reads, 3)
    first = reads[4]
    second = [column for column in reads[5:-1] if column % 2 != first % 2][0]
    swapped = schedule.swap_blocks(built.reads, 3, first, second, reads=True)
    position = {edge.column: edge.position for edge in swapped if edge.layer == 3}
    writes = [edge if edge.layer != 3 else schedule.dataclasses.replace(edge, position=position[edge.column])
              for edge in built.writes]
    broken = schedule.Schedule(built.period, swapped, writes, built.states, built.gaps)
    assert 3 in {rule for rule, _ in schedule.check(broken, blocks)}


def test_check_command_fails_on_a_bad_schedule():
    good = subprocess.run([sys.executable, "model/schedule.py", "--check"], cwd=base_matrix.ROOT,
                          capture_output=True, text=True)
    bad = subprocess.run([sys.executable, "model/schedule.py", "--check", "--break-rule", "r2"],
                         cwd=base_matrix.ROOT, capture_output=True, text=True)
    assert good.returncode == 0 and "iteration cycles" in good.stdout
    assert bad.returncode != 0 and "rule 2" in bad.stdout


def test_rom_file_holds_the_schedule(blocks, built):
    read_back = schedule.read_schedule_rom(schedule.SCHEDULE_ROM, blocks)
    assert read_back.period == built.period
    assert sorted(read_back.reads, key=str) == sorted(built.reads, key=str)
    assert sorted(read_back.writes, key=str) == sorted(built.writes, key=str)
    assert sorted(read_back.states, key=str) == sorted(built.states, key=str)


def test_check_command_fails_on_a_damaged_rom(tmp_path):
    lines = schedule.SCHEDULE_ROM.read_text().splitlines()
    damaged = [line for line in lines if not line.strip().startswith("10'd100 ")]
    assert len(damaged) == len(lines) - 1
    rom = tmp_path / "brx_schedule_rom.v"
    rom.write_text("\n".join(damaged) + "\n")
    result = subprocess.run([sys.executable, "model/schedule.py", "--check", "--rom", str(rom)],
                            cwd=base_matrix.ROOT, capture_output=True, text=True)
    assert result.returncode != 0 and "rule 0" in result.stdout


def test_committed_roms_match_the_generator(blocks, built):
    assert schedule.SCHEDULE_ROM.read_text() == schedule.schedule_rom_text(built, blocks)
    assert schedule.CODE_ROM.read_text() == schedule.code_rom_text(blocks)


# ----------------------------------------------------------------------------
# Decoding in schedule time
# ----------------------------------------------------------------------------

def timed_decode(code, plan, posterior, iterations):
    """Decode with every read and writeback at its schedule cycle.

    A read sees the posterior memory as it is in that cycle, before the
    writebacks of the same cycle, so any hazard shows as a different result.
    """
    memory = np.array(posterior, dtype=np.int64)
    weights = [len(blocks) for blocks in code.layers]
    last_read = [max(edge.cycle for edge in plan.reads if edge.layer == layer) for layer in range(model.LAYERS)]
    events = []
    for iteration in range(iterations):
        offset = iteration * plan.period
        for edge in plan.reads:
            events.append((edge.cycle + offset, 0, iteration, edge))
        for edge in plan.writes:
            events.append((edge.cycle + 5 + offset, 1, iteration, edge))
    events.sort(key=lambda event: (event[0], event[1]))

    state = [None] * model.LAYERS
    seen = {}
    corrected = {}
    passed = [True] * iterations
    rows = np.arange(model.Z)
    for _, kind, iteration, edge in events:
        key = (iteration, edge.layer)
        half = rows[rows % 2 == edge.row]
        elements = (half + edge.shift) % model.Z
        if kind == 0:
            p = seen.setdefault(key, np.zeros((weights[edge.layer], model.Z), dtype=np.int64))
            p[edge.position, half] = memory[edge.column, elements]
            if edge.cycle == last_read[edge.layer]:
                positions = np.arange(weights[edge.layer])[:, None]
                q, state[edge.layer], failed = model.phase_1(p, state[edge.layer], positions)
                passed[iteration] = passed[iteration] and not failed
                corrected[key] = model.phase_2(q, state[edge.layer], positions)
        else:
            memory[edge.column, elements] = corrected[key][edge.position, half]
    return memory, passed


@pytest.fixture(scope="module")
def noisy_codeword():
    code = model.Code()
    rng = np.random.default_rng(12)
    information = rng.integers(0, 2, model.INFORMATION_BITS, dtype=np.uint8)
    mother = model.encode(code, information)
    llrs = model.channel(mother[model.PUNCTURED_BITS:], 0.42, rng)
    return code, model.load(llrs)


def test_schedule_timing_gives_the_sequential_result(built, noisy_codeword):
    code, posterior = noisy_codeword
    results = model.decode(code, posterior, iterations=3)
    memory, passed = timed_decode(code, built, posterior, 3)
    assert np.array_equal(memory, results[-1].posterior)
    assert passed == [result.passed for result in results]


def test_broken_schedule_changes_the_result(blocks, built, noisy_codeword):
    code, posterior = noisy_codeword
    results = model.decode(code, posterior, iterations=2)
    memory, _ = timed_decode(code, schedule.break_rule_2(built, blocks), posterior, 2)
    assert not np.array_equal(memory, results[-1].posterior)
