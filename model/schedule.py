#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# schedule.py  Decoder schedule generator, checker and ROM writer
# ----------------------------------------------------------------------------

import argparse
import os
import dataclasses
import itertools
import pathlib
import sys

# One BLAS thread, because the machine is shared
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import base_matrix  # noqa: E402
import brx_model  # noqa: E402

LAYERS = base_matrix.LAYERS
COLUMNS = base_matrix.COLUMNS
Z = base_matrix.Z
STATE_WORDS = 12
MAXIMUM_PERIOD = 600
MAXIMUM_TURNAROUND = 12

ROOT = base_matrix.ROOT
SCHEDULE_ROM = ROOT / "rtl" / "brx_schedule_rom.v"
CODE_ROM = ROOT / "rtl" / "brx_code_rom.v"


# ----------------------------------------------------------------------------
# Schedule data
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Edge:
    """One half of a block, at the cycle of its phase-1 read (t) or phase-2 issue (u)."""
    cycle: int
    layer: int
    position: int
    row: int
    column: int
    shift: int


@dataclasses.dataclass(frozen=True)
class StateEntry:
    """Row-state prefetch (read) or write-out (write) of one word of a layer.

    The cycle counts from the start of the period in which the layer itself
    runs, so the prefetch of layer 0 has a negative cycle.
    """
    cycle: int
    write: bool
    layer: int
    word: int


@dataclasses.dataclass
class Schedule:
    period: int
    reads: list
    writes: list
    states: list
    gaps: list = dataclasses.field(default_factory=list)


def layer_blocks(blocks):
    """Return, per layer, the list of (column, shift) in column order."""
    layers = [[] for _ in range(LAYERS)]
    for layer, column, shift in sorted(blocks):
        layers[layer].append((column, shift))
    return layers


def sign_bases(weights):
    bases = []
    for layer in range(LAYERS):
        bases.append(sum(2 * weights[other] for other in range(layer) if other % 2 == layer % 2))
    return bases


def shared_parity_column(layer):
    """Dual-diagonal column that a layer shares with the next one."""
    return base_matrix.INFORMATION_COLUMNS + (layer + 1) % LAYERS


# ----------------------------------------------------------------------------
# Layer spacing
# ----------------------------------------------------------------------------
# Reads and writebacks move in two-cycle slots. Layer L reads slots
# a(L) .. e(L) - 1 and writes slots e(L) + 5 .. e(L) + 4 + w(L), and f(L) idle
# read slots separate it from layer L + 1. The bank and state rules then reduce
# to the bounds below.

def gap_bounds_met(weights, gaps):
    for layer in range(LAYERS):
        following = (layer + 1) % LAYERS
        if gaps[layer] < weights[layer] - weights[following] + 1:
            return False
        if gaps[layer] + gaps[following] < weights[layer] - weights[following] + 4:
            return False
    return gaps[LAYERS - 1] >= 4


def minimal_gaps(weights, limit=8, keep=4):
    """Return the smallest gap total that meets the bounds and a few gap vectors."""
    best_total = None
    found = []
    for first in range(limit):
        paths = {first: [(first,)]}
        for layer in range(1, LAYERS):
            low = weights[layer - 1] - weights[layer]
            grown = {}
            for previous, prefixes in paths.items():
                if previous < low + 1:
                    continue
                for gap in range(max(0, low + 4 - previous), limit):
                    grown.setdefault(gap, []).extend(prefix + (gap,) for prefix in prefixes)
            paths = {}
            for gap, prefixes in grown.items():
                shortest = min(sum(prefix) for prefix in prefixes)
                paths[gap] = [prefix for prefix in prefixes if sum(prefix) == shortest][:keep]
        for prefixes in paths.values():
            for gaps in prefixes:
                if not gap_bounds_met(weights, gaps):
                    continue
                total = sum(gaps)
                if best_total is None or total < best_total:
                    best_total, found = total, [list(gaps)]
                elif total == best_total and len(found) < keep:
                    found.append(list(gaps))
    return best_total, found


def choose_layout(rng):
    """Pick the heavy layers, the middle block of column 57 and the gaps."""
    results = []
    for heavy in itertools.combinations(range(LAYERS), base_matrix.HEAVY_ROWS):
        weights = [19 if layer in heavy else 18 for layer in range(LAYERS)]
        total, found = minimal_gaps(weights)
        results.append((total, heavy, found))
    best = min(result[0] for result in results)
    shortest = [result for result in results if result[0] == best]
    total, heavy, found = shortest[int(rng.integers(len(shortest)))]
    middle = int(rng.integers(2, LAYERS - 2))
    return heavy, middle, found[0]


def minimum_period(blocks):
    weights = [len(layer) for layer in layer_blocks(blocks)]
    total, _ = minimal_gaps(weights)
    return 2 * (sum(weights) + total)


# ----------------------------------------------------------------------------
# Builder
# ----------------------------------------------------------------------------

def attempt(layers, gaps, rng):
    """One randomized pass over the slots; return (read, write) orders or None."""
    weights = [len(layer) for layer in layers]
    columns = [set(column for column, _ in layer) for layer in layers]

    first_slot, end_slot = [], []
    slot = 0
    for layer in range(LAYERS):
        first_slot.append(slot)
        end_slot.append(slot + weights[layer])
        slot = end_slot[layer] + gaps[layer]
    total = slot
    last = end_slot[LAYERS - 1] + 4 + weights[LAYERS - 1]

    read_order = [[] for _ in range(LAYERS)]
    write_order = [[] for _ in range(LAYERS)]
    write_slot = {}

    def reader_at(slot):
        for layer in range(LAYERS):
            if first_slot[layer] <= slot < end_slot[layer]:
                return layer, 0
            if first_slot[layer] + total <= slot < end_slot[layer] + total:
                return layer, 1
        return None, None

    def writer_at(slot):
        for layer in range(LAYERS):
            if end_slot[layer] + 5 <= slot <= end_slot[layer] + 4 + weights[layer]:
                return layer
        return None

    def written_before(column, layer, slot):
        key = (layer, column)
        return key in write_slot and write_slot[key] < slot

    def deadline(layer, column):
        """Earliest fixed read of the column by a layer of the next iteration."""
        times = [total + first_slot[later] + read_order[later].index(column)
                 for later in range(layer)
                 if column in columns[later] and len(read_order[later]) == weights[later]]
        return min(times) if times else None

    # Writebacks of the previous iteration that meet this iteration's reads,
    # tracked by parity only until their columns are chosen at the end
    virtual_left = []
    for layer in range(LAYERS):
        others = [column % 2 for column in columns[layer] if column != shared_parity_column(layer)]
        virtual_left.append([others.count(0), others.count(1)])
    virtual_used = [0] * LAYERS

    for slot in range(last + 1):
        reader, iteration = reader_at(slot)
        writer = writer_at(slot)
        virtual = writer_at(slot + total) if reader is not None and iteration == 0 else None

        # Read options
        read_options = [None]
        if reader is not None and iteration == 1:
            column = read_order[reader][slot - total - first_slot[reader]]
            for earlier in range(reader + 1, LAYERS):
                if column in columns[earlier] and not written_before(column, earlier, slot):
                    return None
            read_options = [column]
        elif reader is not None:
            left = [column for column in columns[reader] if column not in read_order[reader]]
            # The column shared with the next layer is read last, so that it
            # is written back first and the next layer can read it early.
            reserved = shared_parity_column(reader)
            if len(left) > 1:
                left = [column for column in left if column != reserved]
            read_options = [column for column in left
                            if all(written_before(column, earlier, slot)
                                   for earlier in range(reader) if column in columns[earlier])]
            if virtual is not None:
                if virtual_used[virtual] == 0:
                    allowed = {1 - shared_parity_column(virtual) % 2}
                else:
                    allowed = {parity for parity in (0, 1) if virtual_left[virtual][1 - parity] > 0}
                read_options = [column for column in read_options if column % 2 in allowed]
            if not read_options:
                return None

        # Write options
        write_options = [None]
        if writer is not None:
            if not write_order[writer]:
                write_options = [read_order[writer][-1]]
            else:
                write_options = [column for column in columns[writer] if column not in write_order[writer]]
            for column in columns[writer] - set(write_order[writer]):
                limit = deadline(writer, column)
                if limit is not None and limit <= slot:
                    return None

        # Pair choice
        write_bias = {}
        if writer is not None:
            left = [c % 2 for c in columns[writer] if c not in write_order[writer]]
            for column in write_options:
                limit = deadline(writer, column)
                bias = 3 * (left.count(column % 2) - left.count(1 - column % 2))
                if limit is not None:
                    bias += 1000 - 10 * (limit - slot)
                if column in columns[(writer + 1) % LAYERS]:
                    bias += 40
                if column in columns[(writer + 2) % LAYERS]:
                    bias += 15
                write_bias[column] = bias
        read_bias = {}
        if reader is not None and iteration == 0:
            left = [c % 2 for c in columns[reader] if c not in read_order[reader]]
            for column in read_options:
                bias = 3 * (left.count(column % 2) - left.count(1 - column % 2))
                if column in columns[(reader - 1) % LAYERS] or column in columns[(reader - 2) % LAYERS]:
                    bias -= 30
                if virtual is not None:
                    bias += 3 * virtual_left[virtual][1 - column % 2]
                read_bias[column] = bias
        choices = []
        for read_column in read_options:
            for write_column in write_options:
                if read_column is not None and write_column is not None and read_column % 2 == write_column % 2:
                    continue
                score = rng.random() * 4 + write_bias.get(write_column, 0) + read_bias.get(read_column, 0)
                choices.append((score, read_column, write_column))
        if not choices:
            return None
        _, read_column, write_column = max(choices, key=lambda choice: choice[0])
        if virtual is not None:
            if virtual_used[virtual] > 0:
                virtual_left[virtual][1 - read_column % 2] -= 1
            virtual_used[virtual] += 1
        if read_column is not None and iteration == 0:
            read_order[reader].append(read_column)
        if write_column is not None:
            write_order[writer].append(write_column)
            write_slot[(writer, write_column)] = slot

    return read_order, write_order


def place_states(read_last, period):
    """Row-state write-outs and prefetches, one entry a cycle.

    Layer L writes out its state in the 12 cycles from t_last(L) + 6, then
    the prefetch for layer L + 2 follows, which keeps both inside their windows.
    """
    states = []
    for layer in range(LAYERS):
        for word in range(STATE_WORDS):
            states.append(StateEntry(read_last[layer] + 6 + word, True, layer, word))
        target = layer + 2
        offset = 0
        if target >= LAYERS:
            target -= LAYERS
            offset = -period
        for word in range(STATE_WORDS):
            states.append(StateEntry(read_last[layer] + 6 + STATE_WORDS + word + offset, False, target, word))
    return states


def assemble(layers, gaps, read_order, write_order):
    weights = [len(layer) for layer in layers]
    shifts = [dict(layer) for layer in layers]
    reads, writes = [], []
    first = 0
    read_last = []
    for layer in range(LAYERS):
        end = first + weights[layer]
        for position, column in enumerate(read_order[layer]):
            for row in range(2):
                reads.append(Edge(2 * (first + position) + row, layer, position, row, column, shifts[layer][column]))
        for index, column in enumerate(write_order[layer]):
            position = read_order[layer].index(column)
            for row in range(2):
                writes.append(Edge(2 * (end + index) + 5 + row, layer, position, row, column, shifts[layer][column]))
        read_last.append(2 * end - 1)
        first = end + gaps[layer]
    period = 2 * first
    states = place_states(read_last, period)
    return Schedule(period, reads, writes, states, list(gaps))


def build(blocks, seed=1, tries=400, gaps=None):
    """Search for a schedule that passes every check; return it or None."""
    layers = layer_blocks(blocks)
    weights = [len(layer) for layer in layers]
    if gaps is None:
        _, candidates = minimal_gaps(weights)
    else:
        candidates = [gaps]
    rng = np.random.default_rng(seed)
    for gaps in candidates:
        for _ in range(tries):
            orders = attempt(layers, gaps, rng)
            if orders is None:
                continue
            schedule = assemble(layers, gaps, *orders)
            if not check(schedule, blocks):
                return schedule
    return None


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

def check(schedule, blocks):
    """Return the list of broken rules as (rule, text); empty when valid.

    Works on cycles only, so it takes any schedule. Every entry is repeated
    for iterations -1 to 2 of a steady run, which covers the wrap from layer
    11 to layers 0, 1 and 2 of the next iteration.
    """
    errors = []
    period = schedule.period
    layers = layer_blocks(blocks)
    weights = [len(layer) for layer in layers]
    bases = sign_bases(weights)

    def fail(rule, text):
        errors.append((rule, text))

    # Structure of every layer
    reads_of = [[edge for edge in schedule.reads if edge.layer == layer] for layer in range(LAYERS)]
    writes_of = [[edge for edge in schedule.writes if edge.layer == layer] for layer in range(LAYERS)]
    for layer in range(LAYERS):
        expected = sorted((column, shift, row) for column, shift in layers[layer] for row in range(2))
        for name, edges in (("read", reads_of[layer]), ("phase-2", writes_of[layer])):
            found = sorted((edge.column, edge.shift, edge.row) for edge in edges)
            if found != expected:
                fail(0, f"layer {layer}: {name} entries do not match the base matrix")
        order = sorted(reads_of[layer], key=lambda edge: edge.cycle)
        for index, edge in enumerate(order):
            if edge.position != index // 2 or edge.row != index % 2:
                fail(0, f"layer {layer}: read at {edge.cycle} has position {edge.position} row {edge.row}")
        position_of = {edge.column: edge.position for edge in order}
        for edge in writes_of[layer]:
            if position_of.get(edge.column) != edge.position:
                fail(0, f"layer {layer}: phase-2 entry at {edge.cycle} names the wrong position")
        for edges in (reads_of[layer], writes_of[layer]):
            pairs = {}
            for edge in edges:
                pairs.setdefault(edge.column, {})[edge.row] = edge.cycle
            for column, rows in pairs.items():
                if rows.get(1) != rows.get(0, -10) + 1:
                    fail(0, f"layer {layer}: column {column} halves are not in consecutive cycles")
        for edge in reads_of[layer]:
            if not 0 <= edge.cycle < period:
                fail(0, f"layer {layer}: read at {edge.cycle} lies outside the period")
    if errors:
        return errors

    read_first = [min(edge.cycle for edge in reads_of[layer]) for layer in range(LAYERS)]
    read_last = [max(edge.cycle for edge in reads_of[layer]) for layer in range(LAYERS)]
    write_first = [min(edge.cycle for edge in writes_of[layer]) for layer in range(LAYERS)]
    write_last = [max(edge.cycle for edge in writes_of[layer]) for layer in range(LAYERS)]
    for layer in range(LAYERS - 1):
        if read_last[layer] >= read_first[layer + 1]:
            fail(0, f"layers {layer} and {layer + 1} read out of order")

    # Unrolled steady state: index g = 12 * iteration + layer
    iterations = range(-1, 3)

    def unrolled(values):
        return {12 * i + layer: values[layer] + i * period for i in iterations for layer in range(LAYERS)}

    first_read = unrolled(read_first)
    last_read = unrolled(read_last)
    first_write = unrolled(write_first)
    last_write = unrolled(write_last)
    checked = [12 * i + layer for i in (0, 1) for layer in range(LAYERS)]

    # One entry of each kind a cycle
    for name, entries in (("read", schedule.reads), ("phase-2", schedule.writes), ("state", schedule.states)):
        cycles = [entry.cycle % period for entry in entries]
        for cycle in sorted(set(c for c in cycles if cycles.count(c) > 1)):
            fail(6 if name == "state" else 0, f"two {name} entries in cycle {cycle}")

    # Rule 1: phase 2 after the edge's own Q and the layer's final state
    reads_by_key = {(edge.layer, edge.column, edge.row): edge.cycle for edge in schedule.reads}
    for edge in schedule.writes:
        t = reads_by_key[(edge.layer, edge.column, edge.row)]
        if edge.cycle < t + 6:
            fail(1, f"layer {edge.layer} column {edge.column} row {edge.row}: issue {edge.cycle} before read {t} + 6")
        if edge.cycle < read_last[edge.layer] + 4:
            fail(1, f"layer {edge.layer} column {edge.column}: issue {edge.cycle} before t_last + 4")

    # Rule 2: no read of a column before every earlier write of it
    column_reads = {}
    column_writes = {}
    for i in iterations:
        for edge in schedule.reads:
            column_reads.setdefault(edge.column, []).append((12 * i + edge.layer, edge.cycle + i * period))
        for edge in schedule.writes:
            column_writes.setdefault(edge.column, []).append((12 * i + edge.layer, edge.cycle + 5 + i * period))
    for column in sorted(column_reads):
        for reader, t in column_reads[column]:
            if reader not in checked:
                continue
            for writer, done in column_writes[column]:
                if writer < reader and t < done + 1:
                    fail(2, f"column {column}: read by layer {reader % 12} (iteration {reader // 12}) at {t} "
                            f"not after the write of layer {writer % 12} (iteration {writer // 12}) at {done}")

    # Rule 3: posterior banks
    bank_reads = {}
    for edge in schedule.reads:
        bank_reads.setdefault(edge.cycle % period, set()).add(edge.column % 2)
    for edge in schedule.writes:
        cycle = (edge.cycle + 5) % period
        if edge.column % 2 in bank_reads.get(cycle, set()):
            fail(3, f"posterior bank {edge.column % 2}: read and write in cycle {cycle}")

    # Rule 4: Q and sign banks
    q_access = {}
    sign_access = {}
    for edge in schedule.reads:
        q_access.setdefault((edge.cycle + 5) % period, []).append(edge.layer % 2)
        sign_access.setdefault(edge.cycle % period, []).append(edge.layer % 2)
    for edge in schedule.writes:
        q_access.setdefault(edge.cycle % period, []).append(edge.layer % 2)
        sign_access.setdefault((edge.cycle + 2) % period, []).append(edge.layer % 2)
    for name, access in (("Q", q_access), ("sign", sign_access)):
        for cycle, banks in sorted(access.items()):
            for bank in (0, 1):
                if banks.count(bank) > 1:
                    fail(4, f"{name} bank {bank}: two accesses in cycle {cycle}")
    for g in checked:
        if first_read[g + 2] <= last_write[g] + 2:
            fail(4, f"layer {(g + 2) % 12} reads the sign bank at {first_read[g + 2]} "
                    f"before phase 2 of layer {g % 12} has left it at {last_write[g] + 2}")
        if first_read[g + 2] + 5 <= last_write[g]:
            fail(4, f"layer {(g + 2) % 12} writes the Q bank before phase 2 of layer {g % 12} has left it")

    # Rule 5: phase 2 of consecutive layers
    for g in checked:
        if last_write[g] >= first_write[g + 1]:
            fail(5, f"phase 2 of layer {g % 12} overlaps phase 2 of the next layer")
        if last_write[g] + 2 > last_read[g + 1] + 5:
            fail(5, f"phase 2 of layer {g % 12} ends at {last_write[g]}, after state C is retaken")

    # Rule 6: row-state prefetch and write-out windows
    for g in checked:
        layer = g % 12
        iteration = g // 12
        mine = [entry for entry in schedule.states if entry.layer == layer]
        prefetch = sorted((entry.cycle + iteration * period, entry.word) for entry in mine if not entry.write)
        writeout = sorted((entry.cycle + iteration * period, entry.word) for entry in mine if entry.write)
        if [word for _, word in prefetch] != list(range(STATE_WORDS)):
            fail(6, f"layer {layer}: prefetch words out of order or missing")
        if sorted(word for _, word in writeout) != list(range(STATE_WORDS)):
            fail(6, f"layer {layer}: write-out words missing")
        for cycle, word in prefetch:
            if not last_read[g - 2] + 5 <= cycle + 3 <= last_read[g - 1] + 3:
                fail(6, f"layer {layer}: prefetch of word {word} at {cycle} outside its window")
        for cycle, word in writeout:
            if not last_read[g] + 6 <= cycle <= last_read[g + 1] + 5:
                fail(6, f"layer {layer}: write-out of word {word} at {cycle} outside its window")

    # Rule 7: decision time at the end of an iteration
    if read_first[0] + period < read_last[LAYERS - 1] + 9:
        fail(7, f"next iteration reads at {read_first[0] + period}, before t_last(11) + 9")

    # Rule 8: layer turnaround
    for layer in range(LAYERS):
        column = [edge.column for edge in reads_of[layer] if edge.cycle == read_last[layer]][0]
        done = max(edge.cycle + 5 for edge in writes_of[layer] if edge.column == column)
        if done - read_last[layer] > MAXIMUM_TURNAROUND:
            fail(8, f"layer {layer}: turnaround {done - read_last[layer]}")

    # Rule 9: period and ROM ranges
    if period > MAXIMUM_PERIOD:
        fail(9, f"period {period} above {MAXIMUM_PERIOD}")
    for edge in schedule.reads + schedule.writes:
        if edge.position > 31 or bases[edge.layer] + 2 * edge.position + edge.row > 255:
            fail(9, f"layer {edge.layer}: position or sign address out of range")
    return errors


def turnaround(schedule):
    worst = 0
    for layer in range(LAYERS):
        reads = [edge for edge in schedule.reads if edge.layer == layer]
        last = max(edge.cycle for edge in reads)
        column = [edge.column for edge in reads if edge.cycle == last][0]
        done = max(edge.cycle + 5 for edge in schedule.writes if edge.layer == layer and edge.column == column)
        worst = max(worst, done - last)
    return worst


def bank_idle(schedule):
    """Idle cycles and longest busy run of each posterior bank in one period."""
    period = schedule.period
    busy = {0: [False] * period, 1: [False] * period}
    for edge in schedule.reads:
        busy[edge.column % 2][edge.cycle % period] = True
    for edge in schedule.writes:
        busy[edge.column % 2][(edge.cycle + 5) % period] = True
    figures = {}
    for bank, cycles in busy.items():
        longest = run = 0
        for value in cycles + cycles:
            run = run + 1 if value else 0
            longest = max(longest, run)
        figures[bank] = (cycles.count(False), min(longest, period))
    return figures


def break_rule_2(schedule, blocks):
    """Return a copy in which layer L + 2 reads a column before layer L writes it.

    The column moves to the last writeback of layer L and to the first read of
    layer L + 2, the hazard of review item R2. Swap partners of the same bank
    are preferred so that the other rules still hold.
    """
    layers = layer_blocks(blocks)
    columns = [set(column for column, _ in layer) for layer in layers]
    options = []
    for layer in range(LAYERS - 2):
        write_order = block_order(schedule.writes, layer)
        read_order = block_order(schedule.reads, layer + 2)
        for column in sorted((columns[layer] & columns[layer + 2]) - columns[layer + 1]):
            same_bank = column % 2 == write_order[-1] % 2 and column % 2 == read_order[0] % 2
            options.append((not same_bank, layer, column))
    for _, layer, column in sorted(options):
        writes = swap_blocks(schedule.writes, layer, column, block_order(schedule.writes, layer)[-1])
        reads = swap_blocks(schedule.reads, layer + 2, column, block_order(schedule.reads, layer + 2)[0], reads=True)
        position = {edge.column: edge.position for edge in reads if edge.layer == layer + 2}
        writes = [dataclasses.replace(edge, position=position[edge.column]) if edge.layer == layer + 2 else edge
                  for edge in writes]
        broken = Schedule(schedule.period, reads, writes, schedule.states, schedule.gaps)
        if any(rule == 2 for rule, _ in check(broken, blocks)):
            return broken
    raise ValueError("no layer pair can be broken")


def block_order(edges, layer):
    """Columns of a layer in the order of their entries."""
    return [edge.column for edge in sorted(edges, key=lambda edge: edge.cycle)
            if edge.layer == layer and edge.row == 0]


def swap_blocks(edges, layer, first, second, reads=False):
    """Exchange the cycles of two blocks of a layer, and for reads their positions."""
    start = {edge.column: edge.cycle for edge in edges if edge.layer == layer and edge.row == 0}
    position = {edge.column: edge.position for edge in edges if edge.layer == layer}
    partner = {first: second, second: first}
    swapped = []
    for edge in edges:
        if edge.layer == layer and edge.column in partner:
            other = partner[edge.column]
            edge = dataclasses.replace(edge, cycle=start[other] + edge.row)
            if reads:
                edge = dataclasses.replace(edge, position=position[other])
        swapped.append(edge)
    return swapped


# ----------------------------------------------------------------------------
# ROM writers
# ----------------------------------------------------------------------------

BANNER = "// " + "-" * 76


def schedule_rom_text(schedule, blocks):
    period = schedule.period
    weights = [len(layer) for layer in layer_blocks(blocks)]
    bases = sign_bases(weights)
    read_first = {edge.layer: min(e.cycle for e in schedule.reads if e.layer == edge.layer) for edge in schedule.reads}
    read_last = {edge.layer: max(e.cycle for e in schedule.reads if e.layer == edge.layer) for edge in schedule.reads}
    write_first = {edge.layer: min(e.cycle for e in schedule.writes if e.layer == edge.layer) for edge in schedule.writes}
    write_last = {edge.layer: max(e.cycle for e in schedule.writes if e.layer == edge.layer) for edge in schedule.writes}

    entries = {}

    def field(cycle):
        return entries.setdefault(cycle % period, {"read": 0, "write": 0, "state": 0})

    for edge in schedule.reads:
        field(edge.cycle)["read"] = side_value(edge, read_first, read_last, bases)
    for edge in schedule.writes:
        field(edge.cycle)["write"] = side_value(edge, write_first, write_last, bases)
    for entry in schedule.states:
        field(entry.cycle)["state"] = (int(not entry.write) << 9) | (int(entry.write) << 8) | (entry.layer << 4) | entry.word

    width = 36 + 36 + 10
    lines = [
        BANNER,
        "// brx_schedule_rom.v  Layer schedule ROM, generated by model/schedule.py",
        BANNER,
        "",
        "module brx_schedule_rom (",
        "    input  wire [9:0] cycle,",
        "    output reg        read_valid,",
        "    output reg        read_first,",
        "    output reg        read_last,",
        "    output reg  [3:0] read_layer,",
        "    output reg  [4:0] read_position,",
        "    output reg        read_row,",
        "    output reg  [6:0] read_column,",
        "    output reg  [7:0] read_shift,",
        "    output reg  [7:0] read_sign_address,",
        "    output reg        write_valid,",
        "    output reg        write_first,",
        "    output reg        write_last,",
        "    output reg  [3:0] write_layer,",
        "    output reg  [4:0] write_position,",
        "    output reg        write_row,",
        "    output reg  [6:0] write_column,",
        "    output reg  [7:0] write_shift,",
        "    output reg  [7:0] write_sign_address,",
        "    output reg        state_read,",
        "    output reg        state_write,",
        "    output reg  [3:0] state_layer,",
        "    output reg  [3:0] state_word,",
        "    output wire [9:0] period",
        ");",
        "",
        f"    assign period = 10'd{period};",
        "",
        f"    reg [{width - 1}:0] entry;",
        "",
        "    // Entries by cycle",
        "    always @* begin",
        "        case (cycle)",
    ]
    for cycle in sorted(entries):
        value = (entries[cycle]["read"] << 46) | (entries[cycle]["write"] << 10) | entries[cycle]["state"]
        lines.append(f"            10'd{cycle:<4d}: entry = {width}'h{value:0{(width + 3) // 4}x};")
    lines += [
        f"            default: entry = {width}'h0;",
        "        endcase",
        "    end",
        "",
        "    // Entry fields",
        "    always @* begin",
        "        {read_valid, read_first, read_last, read_layer, read_position, read_row,",
        "         read_column, read_shift, read_sign_address,",
        "         write_valid, write_first, write_last, write_layer, write_position, write_row,",
        "         write_column, write_shift, write_sign_address,",
        "         state_read, state_write, state_layer, state_word} = entry;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def side_value(edge, first, last, bases):
    """Pack one read or phase-2 entry into 36 bits, valid bit first."""
    value = 1
    value = (value << 1) | int(edge.cycle == first[edge.layer])
    value = (value << 1) | int(edge.cycle == last[edge.layer])
    value = (value << 4) | edge.layer
    value = (value << 5) | edge.position
    value = (value << 1) | edge.row
    value = (value << 7) | edge.column
    value = (value << 8) | edge.shift
    value = (value << 8) | (bases[edge.layer] + 2 * edge.position + edge.row)
    return value


def code_rom_text(blocks):
    mask = brx_model.counted_rows(blocks).reshape(-1)
    value = 0
    for bit in np.flatnonzero(mask):
        value |= 1 << int(bit)
    lines = [
        BANNER,
        "// brx_code_rom.v  Base matrix ROM, generated by model/schedule.py",
        BANNER,
        "",
        "module brx_code_rom (",
        "    input  wire [6:0]    column,",
        "    output reg  [2:0]    count,",
        "    output reg  [3:0]    layer_0,",
        "    output reg  [3:0]    layer_1,",
        "    output reg  [3:0]    layer_2,",
        "    output reg  [3:0]    layer_3,",
        "    output reg  [7:0]    shift_0,",
        "    output reg  [7:0]    shift_1,",
        "    output reg  [7:0]    shift_2,",
        "    output reg  [7:0]    shift_3,",
        "    output wire [3071:0] counted_rows",
        ");",
        "",
        "    // Rows that check no punctured element",
        f"    assign counted_rows = 3072'h{value:0768x};",
        "",
        "    reg [50:0] entry;",
        "",
        "    // Blocks by column, lowest layer first",
        "    always @* begin",
        "        case (column)",
    ]
    for column in range(COLUMNS):
        found = sorted((layer, shift) for layer, c, shift in blocks if c == column)
        value = len(found)
        for slot in range(4):
            layer = found[slot][0] if slot < len(found) else 0
            value = (value << 4) | layer
        for slot in range(4):
            shift = found[slot][1] if slot < len(found) else 0
            value = (value << 8) | shift
        lines.append(f"            7'd{column:<3d}: entry = 51'h{value:013x};")
    lines += [
        "            default: entry = 51'h0;",
        "        endcase",
        "    end",
        "",
        "    // Entry fields",
        "    always @* begin",
        "        {count, layer_0, layer_1, layer_2, layer_3, shift_0, shift_1, shift_2, shift_3} = entry;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def read_schedule_rom(path, blocks):
    """Return the schedule held in a schedule ROM file.

    ROM cycles are taken back to the cycles of the entries' own period: a
    phase-2 entry before its layer's first read and a write-out before its
    layer's last read belong to the next period, a prefetch after its layer's
    first read to the previous one.
    """
    period = None
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("assign period"):
            period = int(line.split("'d")[1].rstrip(";"))
        elif line.startswith("10'd") and "entry" in line:
            cycle = int(line.split(":")[0].split("'d")[1])
            rows[cycle] = int(line.split("'h")[1].rstrip(";"), 16)
    if period is None:
        raise ValueError(f"{path}: no period")

    def side(value):
        fields = {}
        for name, width in (("sign", 8), ("shift", 8), ("column", 7), ("row", 1), ("position", 5),
                            ("layer", 4), ("last", 1), ("first", 1), ("valid", 1)):
            fields[name] = value & ((1 << width) - 1)
            value >>= width
        return fields

    reads, writes, states = [], [], []
    for cycle, value in sorted(rows.items()):
        read = side(value >> 46)
        if read["valid"]:
            reads.append(Edge(cycle, read["layer"], read["position"], read["row"], read["column"], read["shift"]))
        write = side((value >> 10) & ((1 << 36) - 1))
        if write["valid"]:
            writes.append(Edge(cycle, write["layer"], write["position"], write["row"], write["column"],
                               write["shift"]))
        state = value & 0x3FF
        if state >> 8:
            states.append(StateEntry(cycle, bool(state & 0x100), (state >> 4) & 0xF, state & 0xF))

    first = {layer: min((edge.cycle for edge in reads if edge.layer == layer), default=0) for layer in range(LAYERS)}
    last = {layer: max((edge.cycle for edge in reads if edge.layer == layer), default=0) for layer in range(LAYERS)}
    writes = [dataclasses.replace(edge, cycle=edge.cycle + period) if edge.cycle < first[edge.layer] else edge
              for edge in writes]
    unwrapped = []
    for entry in states:
        cycle = entry.cycle
        if entry.write and cycle <= last[entry.layer]:
            cycle += period
        if not entry.write and cycle >= first[entry.layer]:
            cycle -= period
        unwrapped.append(dataclasses.replace(entry, cycle=cycle))
    return Schedule(period, reads, writes, unwrapped)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build, check and write the decoder schedule.")
    parser.add_argument("--check", action="store_true", help="check the schedule ROM file, write nothing")
    parser.add_argument("--rom", type=pathlib.Path, default=SCHEDULE_ROM, help="schedule ROM file to check")
    parser.add_argument("--break-rule", choices=["r2"], help="break the schedule on purpose before the check")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    blocks = base_matrix.load()
    if arguments.check:
        schedule = read_schedule_rom(arguments.rom, blocks)
    else:
        schedule = build(blocks, seed=arguments.seed)
        if schedule is None:
            print("no valid schedule found")
            return 1
    if arguments.break_rule == "r2":
        schedule = break_rule_2(schedule, blocks)

    errors = check(schedule, blocks)
    if arguments.check and CODE_ROM.read_text() != code_rom_text(blocks):
        errors.append((0, f"{CODE_ROM.name} does not match the base matrix"))
    print(f"iteration cycles {schedule.period}")
    if not any(rule == 0 for rule, _ in errors):
        print(f"layer turnaround {turnaround(schedule)}")
        for bank, (idle, longest) in bank_idle(schedule).items():
            print(f"posterior bank {'EO'[bank]}: {idle} idle cycles, longest busy run {longest}")
    for rule, text in errors:
        print(f"rule {rule}: {text}")
    if errors:
        print(f"schedule check failed, {len(errors)} errors")
        return 1
    print("schedule check passed")

    if not arguments.check:
        SCHEDULE_ROM.write_text(schedule_rom_text(schedule, blocks))
        CODE_ROM.write_text(code_rom_text(blocks))
        print(f"written {SCHEDULE_ROM.name} and {CODE_ROM.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
