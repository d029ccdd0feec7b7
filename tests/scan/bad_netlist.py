#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_netlist.py  Netlist copies with a broken scan chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
from prepare import CHAIN_HEADER, CHAIN_ROW  # noqa: E402


def chain_ends(report):
    ends = {}
    for line in open(report):
        match = CHAIN_ROW.match(line.strip())
        if match:
            ends[int(match.group(1))] = (match.group(4), match.group(5))
        elif line.strip() and not CHAIN_HEADER.match(line.strip()):
            sys.exit(f"bad_netlist: unparsed line: {line.strip()}")
    return ends


def verilog_name(odb_name):
    return "\\" + odb_name.replace("\\[", "[").replace("\\]", "]") + " "


# The scan data pin of one flop instance, as (start, end) of the net name
def scan_input_span(text, odb_name):
    start = text.find(" " + verilog_name(odb_name) + " (")
    if start < 0:
        sys.exit(f"bad_netlist: no instance {odb_name}")
    close = text.find(");", start)
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start, close)
    if not pin:
        sys.exit(f"bad_netlist: {odb_name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("cross", "cut"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ends = chain_ends(args.chains)
    text = open(args.netlist).read()

    # cross: the first flops of chains 1 and 2 trade scan inputs
    if args.mode == "cross":
        first_span = scan_input_span(text, ends[1][0])
        second_span = scan_input_span(text, ends[2][0])
        first_net = text[slice(*first_span)]
        second_net = text[slice(*second_span)]
        for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:span[0]] + net + text[span[1]:]
        print(f"cross: {ends[1][0]} takes {second_net}, {ends[2][0]} takes {first_net}")

    # cut: the last flop of chain 5 loses its scan input
    else:
        span = scan_input_span(text, ends[5][1])
        print(f"cut: {ends[5][1]} SI {text[slice(*span)]} left open")
        text = text[:span[0]] + text[span[1]:]

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
