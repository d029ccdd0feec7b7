#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# frontend.sh  Unit benches of the front end, packer and registers
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/unit/frontend
jobs=${JOBS:-4}

run_bench() {
    local bench=$1
    shift
    mkdir -p "$build/$bench"
    verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$build/$bench" \
        "$root/tests/unit/$bench.v" "$@" > "$build/$bench/build.log" 2>&1 \
        || { cat "$build/$bench/build.log"; return 1; }
    "$build/$bench/V$bench" | tee "$build/$bench/run.log" | grep -E "^(PASS|FAIL)"
    grep -q "^PASS" "$build/$bench/run.log"
}

bench_axi() {
    run_bench axi_tb \
        "$root/rtl/brx_axi_slave.v" \
        "$root/rtl/brx_registers.v" \
        "$root/rtl/brx_core_status.v" \
        "$root/rtl/brx_reset_sync.v" \
        "$root/tb/models/kit_cells.v"
}

bench_packer() {
    run_bench packer_tb \
        "$root/rtl/brx_output_packer.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/rtl/brx_sram_256x128.v" \
        "$root/tb/models/fakeram_256x128.v" \
        "$root/tb/models/kit_cells.v"
}

bench_frontend() {
    run_bench frontend_tb \
        "$root/rtl/brx_aligner.v" \
        "$root/rtl/brx_syndrome.v" \
        "$root/rtl/brx_alignment_buffer.v" \
        "$root/rtl/brx_code_rom.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/rtl/brx_sram_256x128.v" \
        "$root/tb/models/fakeram_256x128.v" \
        "$root/tb/models/kit_cells.v"
}

case "${1:-all}" in
    axi)      bench_axi ;;
    packer)   bench_packer ;;
    frontend) bench_frontend ;;
    all)      bench_axi
              bench_packer
              bench_frontend ;;
    *)        echo "usage: $0 [axi|packer|frontend|all]" >&2
              exit 2 ;;
esac
