#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift of the final netlist in Poppy
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/flow/final/brx.v}
chains=${SCAN_CHAINS:-build/flow/place/scan_chains.txt}
out=${SCAN_OUT:-build/scan}
seed=${SCAN_SEED:-1}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains" "$kit"; do
    if [ ! -e "$file" ]; then
        echo "scan-shift: FAIL, missing $file"
        exit 1
    fi
done

# A placement run leaves the later stages in place, so an older final
# netlist would be compared with a newer chain report.
if [ "$netlist" -ot "$chains" ]; then
    echo "scan-shift: FAIL, $netlist is older than $chains"
    exit 1
fi

# Inputs
mkdir -p "$out"
python3 tests/scan/prepare.py --netlist "$netlist" --chains "$chains" --kit "$kit" \
    --out "$out/work" | tee "$out/prepare.log" || {
    echo "scan-shift: FAIL, inputs could not be prepared"
    exit 1
}

# Simulation
# Zero delay with the specify blocks off, and four states from an unknown
# start, so an unknown that reaches a scan output is seen. Alone the run
# takes about 520 to 540 s; beside the mutant runs of CI it took over
# 600 s, so the limit, which only ends a run that hangs, is 1,800 s.
limit=${SCAN_LIMIT:-1800}
start=$(date +%s)
status=0
timeout "$limit" poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify \
    --threads 4 --build-threads 4 --seed "$seed" +seed="$seed" \
    +incdir+"$out/work" \
    tests/scan/scan_shift_tb.sv "$out/work/netlist.v" "$out/work/cells.v" tb/models/fakeram*.v \
    > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Result
sed -n '/^chain  clock/,/^SCAN SHIFT/p' "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS ' "$out/sim.log" \
        || grep -qE 'SCAN SHIFT FAIL|^ERROR|[Ee]rror:' "$out/sim.log"; then
    echo "scan-shift: FAIL (exit $status, ${seconds} s, limit ${limit} s), see $out/sim.log"
    exit 1
fi
echo "scan-shift: PASS, $netlist, ${seconds} s"
