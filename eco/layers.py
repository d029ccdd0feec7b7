#!/usr/bin/env python3
# ------------------------------------------------------------------
# layers.py  Layers and nets whose wires an ECO changed
# ------------------------------------------------------------------
"""Usage: eco/layers.py START.def ECO.def REPORT.txt. Compares the wiring of
every net and special net of two DEFs of one design, and writes the metal
and via layers whose shapes changed, with the count of nets on each, and the
names of the changed nets. Exits 1 when a DEF has no NETS section or a
routing statement names no layer."""

import collections
import re
import sys

LAYER = re.compile(r"^M\d$")
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


class DefError(Exception):
    pass


def read_nets(path):
    nets = {}
    section = None
    current = None
    lines = []
    seen_sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "net"
                seen_sections.add(section)
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                seen_sections.add(section)
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = (section, stripped.split()[1])
                lines = [stripped]
            elif current:
                lines.append(stripped)
            if current and stripped.endswith(";"):
                nets[current] = " ".join(lines)
                current = None
    if "net" not in seen_sections:
        raise DefError(f"{path} has no NETS section")
    return nets


def shapes(text):
    """Segments and vias of a net's wiring, as (layer, shape) pairs."""
    found = collections.Counter()
    for statement in re.split(r"\b(?=ROUTED|FIXED|COVER|NEW)\b", text):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            continue
        if len(words) < 2:
            raise DefError(f"routing statement without a layer: {statement[:60]}")
        layer = words[1]
        found[(layer, " ".join(word for word in words[2:] if not VIA_NAME.match(word)))] += 1
        for word in words[2:]:
            via = VIA_NAME.match(word)
            if via:
                found[(f"V{via.group(1)}", statement)] += 1
    return found


def main():
    if len(sys.argv) != 4:
        raise DefError(__doc__)
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    changed_layers = collections.Counter()
    changed_nets = []
    for key in sorted(set(start) | set(final)):
        before = start.get(key, "")
        after = final.get(key, "")
        if before == after:
            continue
        layers = set()
        shapes_before = shapes(before)
        shapes_after = shapes(after)
        for shape in set(shapes_before) | set(shapes_after):
            if shapes_before[shape] != shapes_after[shape]:
                layers.add(shape[0])
        for layer in layers:
            changed_layers[layer] += 1
        changed_nets.append((key, sorted(layers)))

    with open(sys.argv[3], "w") as report:
        report.write(f"{'layer':8} {'nets changed':>12}\n")
        for layer in sorted(changed_layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
            report.write(f"{layer:8} {changed_layers[layer]:12d}\n")
        report.write(f"\nnets whose wiring changed: {len(changed_nets)}\n")
        for (section, name), layers in changed_nets:
            kind = "special " if section == "special" else ""
            report.write(f"{kind}{name:40} {' '.join(layers)}\n")
    print(f"layers: {len(changed_nets)} nets changed, on " + " ".join(
        f"{layer} ({count})" for layer, count in sorted(changed_layers.items())))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"layers: FAIL, {error}")
        sys.exit(1)
