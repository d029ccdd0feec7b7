#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py  Pin places of a LEF abstract as a Tcl table
# ------------------------------------------------------------------
"""Usage: flow/pin_table.py BRX.lef > flow/pin_places.tcl. Writes the layer
and shape of every signal pin of the abstract as the Tcl list pin_places,
one pin a line in the LEF's order. Exits 1 when a signal pin has no shape or
more than one, or when the LEF has no signal pin."""

import re
import sys


def main(path):
    with open(path) as handle:
        text = handle.read()
    rows = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = found.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            raise ValueError(f"pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        rows.append((name, layer, float(x0), float(y0), float(x1), float(y1)))
    if not rows:
        raise ValueError(f"{path} has no signal pin")
    print("# " + "-" * 66)
    print("# pin_places.tcl  Pin shapes of release 1.1, by flow/pin_table.py")
    print("# " + "-" * 66)
    print("# Written from the LEF abstract that make handoff gives at commit")
    print("# 7d24dfc: name, layer, then the shape's corners in um.")
    print()
    print("set pin_places {")
    for name, layer, x0, y0, x1, y1 in rows:
        print(f"    {{{name:<20s} {layer} {x0:9.3f} {y0:9.3f} {x1:9.3f} {y1:9.3f}}}")
    print("}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(1)
    try:
        main(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        sys.exit(1)
