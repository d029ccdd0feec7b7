#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_congestion.py  Rotate region peak usage from a congestion map
# ------------------------------------------------------------------
"""Usage: flow/check_congestion.py MAP.csv [BEFORE.csv AFTER.csv]. Exits 1
when a block of M2 to M5 is over the limit of flow/settings.tcl, or when a
map is missing, incomplete or has a line that does not parse. An ECO that
starts from the layout of MAP.csv gives the two maps that its router read
before and after its edits, and every block must then read the same."""

import csv
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5")


def read_map(path):
    """Return {(layer, x, y): usage}, or None after printing the fault."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        print(f"FAIL congestion_map     {error}")
        return None
    if not rows or rows[0] != ["layer", "x_um", "y_um", "usage"]:
        print(f"FAIL congestion_map     {path} has no header")
        return None
    blocks = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            layer, x, y, usage = row[0], float(row[1]), float(row[2]), float(row[3])
        except (ValueError, IndexError):
            print(f"FAIL congestion_map     {path} line {number} does not parse: {row}")
            return None
        blocks[(layer, x, y)] = usage
    return blocks


def main():
    if len(sys.argv) not in (2, 4):
        print(__doc__)
        return 1
    with open("flow/settings.tcl") as handle:
        limit = float(re.search(r"^set congestion_limit\s+([0-9.]+)", handle.read(), re.M).group(1))
    blocks = read_map(sys.argv[1])
    if blocks is None:
        return 1
    peaks = {}
    for (layer, x, y), usage in blocks.items():
        if layer in LAYERS and usage > peaks.get(layer, (-1.0,))[0]:
            peaks[layer] = (usage, x, y)

    failures = 0
    if len(sys.argv) == 4:
        before, after = read_map(sys.argv[2]), read_map(sys.argv[3])
        if before is None or after is None:
            return 1
        if not before or before.keys() != after.keys():
            print("FAIL eco_unchanged      the maps before and after the ECO cover other blocks")
            failures += 1
        else:
            changed = [key for key in before if abs(after[key] - before[key]) > 0.005]
            failures += bool(changed)
            print(f"{'FAIL' if changed else 'ok  '} eco_unchanged      {len(changed)} of {len(before)} "
                  f"blocks read other usage after the ECO")
    for layer in LAYERS:
        if layer not in peaks:
            print(f"FAIL rotate_peak_{layer}    no blocks in the map")
            failures += 1
            continue
        usage, x, y = peaks[layer]
        passed = usage <= limit
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'} rotate_peak_{layer}    "
              f"{usage:.3f} at ({x:.1f}, {y:.1f}) um (at most {limit:.2f})")
    print("check_congestion: " + ("all checks passed" if not failures else f"{failures} checks FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
