#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture.py  Cells that the ECO added, on the die
# ------------------------------------------------------------------
"""Usage: eco/picture.py START.def ECO.def EDITS.txt IMAGE.png. Draws the die,
the macros and the cells of the ECO database, and marks the cells that are
not in the start database: registers and patch cells from the edit list of
the layout stage, and the buffers that repair added. Fillers, taps and
decaps are left out. Exits 1 without writing the image when a DEF has no
components, a line does not parse, or a listed edit is missing."""

import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.pyplot as plt
from matplotlib.patches import Polygon, Rectangle

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
MACRO_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_64x256": (33.25, 46.8),
               "fakeram_256x128": (16.72, 84.0)}


class DefError(Exception):
    pass


def read_def(path):
    units, die, cells = None, None, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                found = COMPONENT.match(line)
                if not found:
                    raise DefError(f"{path}: component line does not parse: {line.strip()}")
                name, master, x, y = found.groups()
                cells[name] = (master, float(x), float(y))
    if units is None or die is None or not cells:
        raise DefError(f"{path}: no units, die area or components")
    return {name: (master, x / units, y / units) for name, (master, x, y) in cells.items()}, \
        [(x / units, y / units) for x, y in die]


def main(start_path, eco_path, edits_path, image_path):
    start, _ = read_def(start_path)
    eco, die = read_def(eco_path)
    with open(edits_path) as handle:
        edits = {line.strip() for line in handle if line.strip()}
    missing = sorted(edits - eco.keys())
    if missing:
        raise DefError(f"{len(missing)} listed edits are not in {eco_path}, first {missing[0]}")

    groups = {"register": [], "patch": [], "repair": []}
    for name, (master, x, y) in eco.items():
        if name in start or PHYSICAL.match(master):
            continue
        if name in edits:
            groups["register" if master.startswith("SDF") else "patch"].append((x, y))
        else:
            groups["repair"].append((x, y))

    figure, axes = plt.subplots(figsize=(12, 6), dpi=100)
    axes.add_patch(Polygon(die, closed=True, fill=False, edgecolor="black", linewidth=1))
    logic = [(x, y) for name, (master, x, y) in eco.items()
             if not PHYSICAL.match(master) and not MACRO.match(master)]
    axes.scatter([x for x, _ in logic], [y for _, y in logic], s=0.05, color="0.8", linewidths=0)
    for name, (master, x, y) in eco.items():
        if MACRO.match(master):
            width, height = MACRO_SIZES[master]
            axes.add_patch(Rectangle((x, y), width, height, facecolor="0.6", edgecolor="0.4", alpha=0.6))

    styles = {"register": ("tab:red", "o"), "patch": ("tab:blue", "s"), "repair": ("tab:green", "^")}
    for group, points in groups.items():
        color, marker = styles[group]
        axes.scatter([x for x, _ in points], [y for _, y in points], s=14, color=color, marker=marker,
                     label=f"{group} ({len(points)})")

    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("Cells added by the backlog ECO on the release 1.0 layout")
    axes.legend(loc="upper right", fontsize=9)
    figure.tight_layout()
    figure.savefig(image_path)
    print(", ".join(f"{group} {len(points)}" for group, points in groups.items()))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(1)
    try:
        main(*sys.argv[1:])
    except (DefError, KeyError, OSError, ValueError) as error:
        print(f"picture.py: {error}")
        sys.exit(1)
