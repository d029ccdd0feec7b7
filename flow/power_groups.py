#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_groups.py  Power of the workload by group and by unit
# ------------------------------------------------------------------
# Reads the per-instance power table that the sign-off's power check
# writes (instance, cell, internal_w, switching_w, leakage_w, total_w,
# tab separated) and sums it by group: SRAM macros, registers, clock
# gates, clock tree, combinational logic, and by top-level unit. The
# SRAMs' stated powers (power.macro_mw of the sign-off configuration) are
# not in the table and are added by the caller's text.
#
# Usage: power_groups.py INSTANCES_TSV
# Fails on a missing file, a missing column or a line it cannot read.

import csv
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Clock tree cells: the tree builder's buffers, the delay buffers of the
# AXI tree and the buffers that join each SRAM gate to the tree.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|axi_clk_delay)|_macro_clock\d+$")


def group_of(instance, cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill, taps and decaps"
    if cell.startswith("fakeram"):
        return "SRAM macros, Liberty"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if CLOCK_TREE.search(instance):
        return "clock tree"
    return "combinational logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py INSTANCES_TSV")
    groups = defaultdict(float)
    units = defaultdict(float)
    counts = defaultdict(int)
    with open(sys.argv[1], newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [c for c in COLUMNS if c not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"power_groups: missing columns {missing} in {sys.argv[1]}")
        for line, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: line {line}: cannot read total_w {row.get('total_w')!r}")
            group = group_of(row["instance"], row["cell"])
            groups[group] += total
            counts[group] += 1
            match = re.match(r"(u_[a-z0-9_]+)", row["instance"])
            units[match.group(1) if match else "top level"] += total
    if not groups:
        sys.exit(f"power_groups: no instance in {sys.argv[1]}")
    total = sum(groups.values())
    print(f"{'group':28s} {'cells':>8s} {'mW':>9s}")
    for name in ("SRAM macros, Liberty", "registers", "combinational logic", "clock tree", "clock gates",
                 "fill, taps and decaps"):
        print(f"{name:28s} {counts[name]:8d} {groups[name] * 1e3:9.2f}")
    print(f"{'total, Liberty':28s} {sum(counts.values()):8d} {total * 1e3:9.2f}")
    print()
    print(f"{'unit':28s} {'mW':>9s}")
    for name, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{name:28s} {value * 1e3:9.2f}")


if __name__ == "__main__":
    main()
