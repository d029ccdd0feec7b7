#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_congestion.py  Rotate region peak usage from a congestion map
# ------------------------------------------------------------------
"""Usage: flow/check_congestion.py MAP.csv [BEFORE.csv AFTER.csv]. Exits 1
when a block of M2 to M5 is over the limit of flow/settings.tcl, unless the
pending list that PENDING names holds the row rotate_congestion, or when a
map is missing, incomplete or has a line that does not parse. An ECO that
starts from the layout of MAP.csv gives the two maps that its router read
before and after its edits, and every block must then read the same."""

import csv
import os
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

    pending = False
    if os.environ.get("PENDING"):
        try:
            with open(os.environ["PENDING"]) as handle:
                pending = any(line.split()[:1] == ["rotate_congestion"] for line in handle)
        except OSError as error:
            print(f"FAIL pending_list       {error}")
            return 1

    failures = 0
    listed = 0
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
        mark = "ok  " if passed else "pend" if pending else "FAIL"
        failures += not passed and not pending
        listed += not passed and pending
        print(f"{mark} rotate_peak_{layer}    "
              f"{usage:.3f} at ({x:.1f}, {y:.1f}) um (at most {limit:.2f})"
              + ("" if passed or not pending else ", listed as rotate_congestion in the pending list"))
    if failures:
        print(f"check_congestion: {failures} checks FAILED")
    elif listed:
        print(f"check_congestion: {listed} misses listed in the pending list, no other check failed")
    else:
        print("check_congestion: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
