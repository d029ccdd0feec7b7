#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture.py  Spare cells that the ECO used, on the die
# ------------------------------------------------------------------
"""Usage: eco/picture.py ECO.def SPARES.txt IMAGE.png. Draws the die, the
macros and the cells of the ECO layout, the spare cells left free, and the
spares that the ECO used, from the table of the layout stage: flops, patch
gates and hold buffers. Exits 1 without writing the image when the DEF has
no components, a line does not parse, or a listed spare is missing."""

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


def main(eco_path, spares_path, image_path):
    eco, die = read_def(eco_path)
    used = {}
    with open(spares_path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if not words:
                continue
            role = "hold buffer" if words[4].startswith("hold") else \
                "patch gate" if words[4] == "patch" else "flop"
            used[words[0]] = role
    missing = sorted(used.keys() - eco.keys())
    if missing:
        raise DefError(f"{len(missing)} listed spares are not in {eco_path}, first {missing[0]}")

    groups = {"flop": [], "patch gate": [], "hold buffer": [], "free spare": []}
    for name, (master, x, y) in eco.items():
        if name in used:
            groups[used[name]].append((x, y))
        elif name.startswith("spare_") and not master.startswith("TIE"):
            groups["free spare"].append((x, y))

    figure, axes = plt.subplots(figsize=(12, 6), dpi=100)
    axes.add_patch(Polygon(die, closed=True, fill=False, edgecolor="black", linewidth=1))
    logic = [(x, y) for name, (master, x, y) in eco.items()
             if not PHYSICAL.match(master) and not MACRO.match(master)]
    axes.scatter([x for x, _ in logic], [y for _, y in logic], s=0.05, color="0.8", linewidths=0)
    for name, (master, x, y) in eco.items():
        if MACRO.match(master):
            width, height = MACRO_SIZES[master]
            axes.add_patch(Rectangle((x, y), width, height, facecolor="0.6", edgecolor="0.4", alpha=0.6))

    styles = {"free spare": ("0.45", ".", 4), "flop": ("tab:red", "o", 30), "patch gate": ("tab:blue", "s", 12),
              "hold buffer": ("tab:green", "^", 24)}
    for group, points in groups.items():
        color, marker, size = styles[group]
        axes.scatter([x for x, _ in points], [y for _, y in points], s=size, color=color, marker=marker,
                     label=f"{group} ({len(points)})")

    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("Spare cells used by the overrun ECO on the release 2.0 layout")
    axes.legend(loc="lower right", fontsize=9)
    figure.tight_layout()
    figure.savefig(image_path)
    print(", ".join(f"{group} {len(points)}" for group, points in groups.items()))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(1)
    try:
        main(*sys.argv[1:])
    except (DefError, KeyError, OSError, ValueError, StopIteration) as error:
        print(f"picture.py: {error}")
        sys.exit(1)
