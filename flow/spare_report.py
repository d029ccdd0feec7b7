#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py  Spare cell places and their picture
# ------------------------------------------------------------------
"""Usage: flow/spare_report.py FINAL.def PLACES.txt [IMAGE.png]. Writes each
spare cell of the DEF with its kind, group and place, and draws the die, the
macros and the spare groups. Exits 1 without writing when the DEF has no
components, a line does not parse or no spare cell is found."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_")
MACRO_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram7_64x256": (33.25, 46.8),
               "fakeram_256x128": (16.72, 84.0)}


class DefError(Exception):
    pass


def read_def(path):
    units, die, cells = None, None, []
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
                    if "UNPLACED" in line:
                        raise DefError(f"{path}: unplaced component: {line.strip()}")
                    raise DefError(f"{path}: component line does not parse: {line.strip()}")
                name, master, status, x, y, orient = found.groups()
                cells.append((name, master, status, float(x), float(y), orient))
    if units is None or die is None or not cells:
        raise DefError(f"{path}: no units, die area or components")
    cells = [(name, master, status, x / units, y / units, orient) for name, master, status, x, y, orient in cells]
    return cells, [(x / units, y / units) for x, y in die]


def main(def_path, places_path, image_path=None):
    cells, die = read_def(def_path)
    spares = [cell for cell in cells if SPARE.match(cell[0])]
    if not spares:
        raise DefError(f"{def_path}: no spare cell")

    with open(places_path, "w") as handle:
        handle.write("# Spare cells of the final layout, written by flow/spare_report.py\n")
        handle.write(f"# {'name':<28} {'kind':<22} {'group':>5} {'x_um':>9} {'y_um':>9} orient status\n")
        for name, master, status, x, y, orient in sorted(spares, key=lambda cell: [int(n) for n in SPARE.match(cell[0]).groups()]):
            group = SPARE.match(name).group(1)
            handle.write(f"{name:<30} {master:<22} {group:>5} {x:9.3f} {y:9.3f} {orient:<6} {status}\n")

    groups = {}
    for name, master, status, x, y, orient in spares:
        groups.setdefault(SPARE.match(name).group(1), []).append((x, y))
    kinds = {}
    for cell in spares:
        kinds[cell[1]] = kinds.get(cell[1], 0) + 1
    print(f"spare cells: {len(spares)} in {len(groups)} groups, "
          + ", ".join(f"{count} {kind.split('_')[0]}" for kind, count in sorted(kinds.items())))

    if image_path is None:
        return
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Polygon, Rectangle

    figure, axes = plt.subplots(figsize=(12, 6), dpi=100)
    axes.add_patch(Polygon(die, closed=True, fill=False, edgecolor="black", linewidth=1))
    for name, master, status, x, y, orient in cells:
        if master in MACRO_SIZES:
            width, height = MACRO_SIZES[master]
            axes.add_patch(Rectangle((x, y), width, height, facecolor="0.6", edgecolor="0.4", alpha=0.6))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in groups.values()]
    axes.scatter([x for x, _ in centres], [y for _, y in centres], s=18, color="tab:red", marker="s",
                 label=f"spare groups ({len(groups)}, {len(spares)} cells)")
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("Spare cell groups of release 2.0")
    axes.legend(loc="upper right", fontsize=9)
    figure.tight_layout()
    figure.savefig(image_path)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(1)
    try:
        main(*sys.argv[1:])
    except (DefError, OSError, ValueError) as error:
        print(f"spare_report.py: {error}")
        sys.exit(1)
