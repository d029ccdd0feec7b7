#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_congestion.py  Rotate region peak usage from a congestion map
# ------------------------------------------------------------------
"""Usage: flow/check_congestion.py MAP.csv. Exits 1 when a block of M2 to
M5 is over the limit of flow/settings.tcl, or when the map is missing,
incomplete or has a line that does not parse."""

import csv
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5")


def main():
    path = sys.argv[1]
    with open("flow/settings.tcl") as handle:
        limit = float(re.search(r"^set congestion_limit\s+([0-9.]+)", handle.read(), re.M).group(1))
    peaks = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        print(f"FAIL congestion_map     {error}")
        return 1
    if not rows or rows[0] != ["layer", "x_um", "y_um", "usage"]:
        print(f"FAIL congestion_map     {path} has no header")
        return 1
    for number, row in enumerate(rows[1:], start=2):
        try:
            layer, x, y, usage = row[0], float(row[1]), float(row[2]), float(row[3])
        except (ValueError, IndexError):
            print(f"FAIL congestion_map     line {number} does not parse: {row}")
            return 1
        if layer in LAYERS and usage > peaks.get(layer, (-1.0,))[0]:
            peaks[layer] = (usage, x, y)

    failures = 0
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
