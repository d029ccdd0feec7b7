#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py  Inputs of the scan shift testbench
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

VTS = ("R", "L", "SL")
PORTLESS = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
CHAIN_ROW = re.compile(r"^(\d+)\s+(clk|axi_clk)\s+(\d+)\s+(\S+)\s+(\S+)$")
CHAIN_HEADER = re.compile(r"^chain\s+clock\s+flops\s+first and last flop$")


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Filler, tap and decap cells have no pins, and about a million of them
# would only slow elaboration.
def strip_netlist(source, target):
    scan_width = None
    dropped = 0
    with open(source) as netlist, open(target, "w") as out:
        for line in netlist:
            if PORTLESS.match(line):
                dropped += 1
                continue
            match = re.match(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)
            if match:
                scan_width = int(match.group(1)) + 1
            out.write(line)
    if scan_width is None:
        fail(f"{source} has no scan_in bus")
    return scan_width, dropped


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships regular-Vt models only. The other thresholds share their
# function, so each module is written once a threshold. Flop outputs get
# 10 ps, because the clock tree runs in zero delay and a flop must not see
# the new output of a flop clocked a few buffers earlier.
def write_models(kit, target):
    primitives = {}
    modules = []
    for path in sorted(pathlib.Path(kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if "altos_dff" in body:
                body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", body)
            modules.append(body)
    if not modules:
        fail(f"no cell models in {kit}")

    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for vt in VTS:
            for body in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n\n")
    return len(modules)


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def instance_path(odb_name):
    name = odb_name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
    return f"dut.\\{name} "


def read_chains(report, scan_width):
    lines = [line.rstrip("\n") for line in open(report) if line.strip()]
    if not lines or not CHAIN_HEADER.match(lines[0]):
        fail(f"{report}: unexpected header")
    chains = []
    for line in lines[1:]:
        match = CHAIN_ROW.match(line.strip())
        if not match:
            fail(f"{report}: unparsed line: {line}")
        index, clock, length, first, last = match.groups()
        if int(index) != len(chains):
            fail(f"{report}: chain {index} out of order")
        if int(length) < 1:
            fail(f"{report}: chain {index} is empty")
        chains.append((clock, int(length), first, last))
    if len(chains) != scan_width:
        fail(f"{report}: {len(chains)} chains for {scan_width} scan inputs")
    return chains


def write_chain_header(chains, target):
    count = len(chains)
    lengths = ", ".join(str(length) for _, length, _, _ in chains)
    on_axi = ", ".join("1'b1" if clock == "axi_clk" else "1'b0" for clock, _, _, _ in chains)
    with open(target, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {count};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_ON_AXI [CHAIN_COUNT] = '{{{on_axi}}};\n\n")
        out.write("wire [CHAIN_COUNT-1:0] first_qn;\n")
        out.write("wire [CHAIN_COUNT-1:0] last_qn;\n")
        for index, (_, _, first, last) in enumerate(chains):
            out.write(f"assign first_qn[{index}] = {instance_path(first)}.QN;\n")
            out.write(f"assign last_qn[{index}]  = {instance_path(last)}.QN;\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains, args.kit):
        if not pathlib.Path(path).exists():
            fail(f"missing {path}")

    scan_width, dropped = strip_netlist(args.netlist, out / "netlist.v")
    model_count = write_models(args.kit, out / "cells.v")
    chains = read_chains(args.chains, scan_width)
    write_chain_header(chains, out / "chains.svh")

    lengths = [length for _, length, _, _ in chains]
    print(f"netlist {args.netlist}: {dropped} filler, tap and decap cells left out")
    print(f"cell models: {model_count} for each of {len(VTS)} thresholds")
    print(f"chains {args.chains}: {len(chains)}, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
