#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  Equivalence of the flow's netlists with the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh STAGE [--mutant], with FLOW_DIR, EQUIV_RTL and
# EQUIV_WORK naming another flow, its RTL and a work folder. With
# EQUIV_LAYOUT_AGAINST=synth the layout is proved equal to the synthesized
# netlist, which is itself proved equal to the RTL.
# STAGE is the latest layout stage (final, route or place). With --mutant
# the synthesized netlist has one gate changed, and the proof must fail.

set -euo pipefail
cd "$(dirname "$0")/.."

stage=${1:?layout stage}
mutant=${2:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-480}
flow=${FLOW_DIR:-build/flow}
rtl=${EQUIV_RTL:-rtl}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with the inputs one below.
work=$(realpath -m "${EQUIV_WORK:-build/equiv/check}")
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs/synth" "$inputs/layout"

# ----------------------------------------------------------------------------
# Libraries, as in synthesis
# ----------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
    libraries+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
for macro in fakeram7_256x256 fakeram7_64x256 fakeram_256x128; do
    libraries+=("$lib_dir/$macro.lib")
done
lib_options=()
lib_list=""
for file in "${libraries[@]}"; do
    lib_options+=(--lib "$file")
    lib_list+="${lib_list:+, }'$file'"
done

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

# The RTL ties scan_out to zero, and the stitched layout drives it from the
# chains, so the layout reference goes without it.
gatesyn ref --top brx "${lib_options[@]}" --threads "$threads" \
    --findings "$inputs/ref_findings.txt" -o "$inputs/ref.v" "$rtl"/*.v > "$work/ref.log" 2>&1
gatesyn ref --top brx "${lib_options[@]}" --threads "$threads" --remove-port scan_out \
    -o "$inputs/ref_scan.v" "$rtl"/*.v > "$work/ref_scan.log" 2>&1

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

cp $flow/synth/brx.v "$inputs/synth/brx.v"
cp -r $flow/synth/stages "$inputs/synth/stages"

# The inverter that drives irq becomes a buffer in the mutant
if [ "$mutant" = --mutant ]; then
    python3 - "$inputs/synth/brx.v" > "$work/mutant.txt" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
driver = re.search(r"\n  (INVx\d+)(_ASAP7_75t_\w+) (\S+) \(\s*\.Y\(irq\)", text)
if not driver:
    sys.exit("no inverter drives irq")
text = text[:driver.start(1)] + "BUFx2" + text[driver.end(1):]
open(sys.argv[1], "w").write(text)
print(f"{driver.group(3)}: {driver.group(1)}{driver.group(2)} -> BUFx2{driver.group(2)}")
EOF
fi

if [ "$stage" = final ]; then
    cp $flow/final/brx.v "$work/layout_full.v"
else
    cat > "$work/write_netlist.tcl" <<EOF
read_db $(realpath $flow/$stage/brx.odb)
write_verilog $work/layout_full.v
EOF
    laypnr -exit -no_init -no_splash -threads "$threads" "$work/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1
fi

# The scan outputs become internal wires in the copy of the layout netlist,
# and in a copy of the synthesized netlist when the layout is proved
# against it
drop_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text[header_end:], count=1)
if header == text[:header_end] or count != 1:
    sys.exit(f"scan_out not found in {sys.argv[1]}")
open(sys.argv[2], "w").write(header + body)
EOF
}
drop_scan_out "$work/layout_full.v" "$inputs/layout/brx.v"

# Registers built from spare flops by a metal-only ECO keep the spare's name
# in the layout. EQUIV_REGISTERS lists each spare with the register that it
# holds, and the copy gives the spare the synthesized register's name, so
# that the proof pairs them as it pairs every other register.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
    python3 - "$EQUIV_REGISTERS" "$inputs/synth/brx.v" "$inputs/layout/brx.v" > "$work/renamed.txt" <<'EOF'
import re
import sys

rows = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
synth = open(sys.argv[2]).read()
layout = open(sys.argv[3]).read()
for spare, register in rows:
    names = set(re.findall(r"\\" + re.escape(register) + r"\$_[A-Z0-9_]+_ ", synth))
    if len(names) != 1:
        sys.exit(f"{register}: {len(names)} registers of that name in the synthesized netlist")
    full = names.pop()
    layout, count = re.subn(r"(\n\s*\w+ )" + re.escape(spare) + r" \(", lambda m: m.group(1) + full + "(", layout)
    if count != 1:
        sys.exit(f"{spare}: found {count} times in the layout netlist")
    print(f"{spare} -> {full.strip()}")
open(sys.argv[3], "w").write(layout)
EOF
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

cd "$work"

# write_job NAME REFERENCE NETLIST HINTS_LINE EXTRA_LINES
write_job() {
    cat > "$1.yaml" <<EOF
input_paths:
  - ['$2', '$2.boxes']
  - ['$3', '$2.boxes']
verilog_design1_top: 'brx'
verilog_design2_top: 'brx'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
$4
threads: $threads
budget_wall_s: $budget
report_json: '$1_report.json'
log_file: '$1.log'
$5
EOF
}

# run_job NAME
run_job() {
    local start=$SECONDS status=0
    eqcheck --config "$1.yaml" > "$1.out" 2>&1 || status=$?
    echo "equiv: $1 $(grep -h 'Verdict:' "$1.out" | sed 's/.*Verdict: //' | head -1) in $((SECONDS - start)) s"
    return $status
}

write_job synth in/ref.v in/synth/brx.v "hints: ['in/synth/stages']" ""

write_job layout in/ref_scan.v in/layout/brx.v "hints: ['in/synth/stages']" "constants: {scan_en: 0}"

status=0
run_job synth || status=1
if [ "$mutant" != --mutant ]; then
    run_job layout || status=1
fi

if [ $status -ne 0 ]; then
    echo "equiv: FAIL, see $work"
    exit 1
fi
echo "equiv: PASS, synthesis and $stage"
