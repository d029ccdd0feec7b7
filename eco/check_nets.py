#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_nets.py  Loader nets that the overrun patch joins
# ------------------------------------------------------------------
"""Usage: eco/check_nets.py NETLIST [--swap]. Reads the loader nets that
eco/layout.tcl names (loader_rows), traces each one's cone in the release
2.0 netlist back to registers, and simulates it with the kit's cell
functions on random register values against the function that the patch
expects. A net whose cone reaches other registers, a cell without a
function, or a single wrong value fails. --swap exchanges the nets of the
first two rows, which must fail."""

import glob
import gzip
import os
import random
import re
import sys

SAMPLES = 2000
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")


def bus_value(values, prefix, width):
    return sum(1 << bit for bit in range(width) if values[f"{prefix}[{bit}]"])


# Functions of the nets, on the register values by RTL name
EXPECTED = {
    "reads_pending": (["u_loader.reads_left"], 8,
                      lambda v: bus_value(v, "u_loader.reads_left", 8) != 0),
    "word_written": (["u_alignment_buffer.written_position", "u_loader.ready_position"], 24,
                     lambda v: ((bus_value(v, "u_alignment_buffer.written_position", 24)
                                 - bus_value(v, "u_loader.ready_position", 24)) >> 23) & 1 == 0),
}


class CheckError(Exception):
    pass


def loader_rows(script):
    text = open(script).read()
    block = re.search(r"set loader_rows \{([^}]*)\}", text)
    if not block:
        raise CheckError(f"{script} has no loader_rows")
    words = block.group(1).split()
    if len(words) % 3 != 0:
        raise CheckError("loader_rows do not come in threes")
    return [words[index:index + 3] for index in range(0, len(words), 3)]


def cell_library():
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    files = glob.glob(f"{platform}/asap7sc7p5t_*_TT_nldm_*.lib*")
    if not files:
        raise CheckError(f"no Liberty files in {platform}")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            following = re.search(r"\n\s*cell\s*\(", text[match.end():])
            body = text[match.end():match.end() + following.start()] if following else text[match.end():]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                part = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]*)\s*\)")
    instances = {}
    for match in instance.finditer(body):
        if match.group(1) in ("wire", "input", "output", "assign"):
            continue
        pins = {pin.group(1): pin.group(2).strip() for pin in connection.finditer(match.group(3))}
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return instances


def main():
    if len(sys.argv) < 2:
        raise CheckError(__doc__)
    netlist_path = sys.argv[1]
    swap = "--swap" in sys.argv[2:]
    rows = loader_rows(os.path.join(os.path.dirname(__file__), "layout.tcl"))
    if swap:
        rows[0][1], rows[1][1] = rows[1][1], rows[0][1]
    cells = cell_library()
    instances = read_netlist(netlist_path)

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and cells.get(master, {}).get(pin, ("", None))[0] == "output":
                drivers[net] = (name, master, pin)

    def register_name(instance):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)

    def cone(net, registers, seen):
        if net in seen:
            return
        seen.add(net)
        if net not in drivers:
            raise CheckError(f"net {net} has no driver in the netlist")
        name, master, pin = drivers[net]
        if REGISTER.match(master):
            registers.add(register_name(name))
            return
        for input_pin, input_net in instances[name][1].items():
            if cells[master].get(input_pin, ("", None))[0] == "input":
                cone(input_net, registers, seen)

    def evaluate(net, values, memo):
        if net in memo:
            return memo[net]
        name, master, pin = drivers[net]
        if REGISTER.match(master):
            value = values[register_name(name)]
            result = not value if pin == "QN" else value
        else:
            function = cells[master][pin][1]
            if function is None:
                raise CheckError(f"{master}/{pin} has no function")
            scope = {}
            for input_pin, input_net in instances[name][1].items():
                if cells[master].get(input_pin, ("", None))[0] == "input":
                    scope[input_pin] = evaluate(input_net, values, memo)
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            result = bool(eval(expression.replace("^", " != ").strip(), {}, scope))
        memo[net] = result
        return result

    generator = random.Random(1)
    failed = 0
    for port, net, master in rows:
        if port not in EXPECTED:
            raise CheckError(f"no expected function for {port}")
        prefixes, width, function = EXPECTED[port]
        registers = set()
        cone(net, registers, set())
        wanted = {f"{prefix}[{bit}]" for prefix in prefixes for bit in range(width)}
        if registers != wanted:
            print(f"FAIL {port} ({net}): its cone reaches {len(registers)} registers, "
                  f"{len(registers & wanted)} of the {len(wanted)} expected")
            failed += 1
            continue
        wrong = 0
        for sample in range(SAMPLES):
            values = {name: generator.random() < 0.5 for name in wanted}
            # Small and equal values too, where a compare turns
            if sample % 4 == 0:
                for name in wanted:
                    values[name] = values[name] and generator.random() < 0.1
            if evaluate(net, values, {}) != function(values):
                wrong += 1
        status = "ok" if wrong == 0 else "FAIL"
        print(f"{status} {port} ({net}, {master}): {SAMPLES - wrong} of {SAMPLES} samples agree")
        failed += wrong != 0
    if failed:
        raise CheckError(f"{failed} net(s) differ from their function")
    print("check_nets: every net has its function")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"check_nets: FAIL, {error}")
        sys.exit(1)
