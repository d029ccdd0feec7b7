#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# control.sh  Unit benches of the layer sequencer and loader
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/unit/control
jobs=${JOBS:-4}
seed=${SEED:-1}

build_bench() {
    local bench=$1
    shift
    mkdir -p "$build/$bench"
    verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        --top-module "$bench" -Mdir "$build/$bench" \
        "$root/tests/unit/$bench.v" "$@" > "$build/$bench/build.log" 2>&1 \
        || { cat "$build/$bench/build.log"; return 1; }
}

run_bench() {
    local bench=$1
    shift
    "$build/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" "$@" \
        | tee "$build/$bench/run.log" | grep -E "^(PASS|FAIL)"
    grep -q "^PASS" "$build/$bench/run.log"
}

sequencer_files=(
    "$root/rtl/brx_layer_sequencer.v"
    "$root/rtl/brx_schedule_rom.v"
)

loader_files=(
    "$root/rtl/brx_loader.v"
    "$root/rtl/brx_clock_gate.v"
    "$root/tb/models/kit_cells.v"
)

bench_sequencer() {
    build_bench sequencer_tb "${sequencer_files[@]}"
    run_bench sequencer_tb
}

# A forced scoreboard entry must end the run through the unit's assertion
bench_stall() {
    build_bench sequencer_tb "${sequencer_files[@]}"
    if "$build/sequencer_tb/Vsequencer_tb" +force_stall > "$build/sequencer_tb/stall.log" 2>&1; then
        echo "FAIL stall: the run ended without the assertion"
        return 1
    fi
    if ! grep -q "Assertion failed in sequencer_tb.dut" "$build/sequencer_tb/stall.log"; then
        echo "FAIL stall: the run failed for another reason"
        tail -5 "$build/sequencer_tb/stall.log"
        return 1
    fi
    echo "PASS stall: scoreboard assertion fired"
}

bench_loader() {
    build_bench loader_tb "${loader_files[@]}"
    run_bench loader_tb
}

# Words overwritten before their read must end the run through the assertion
bench_overwrite() {
    build_bench loader_tb "${loader_files[@]}"
    if "$build/loader_tb/Vloader_tb" +fast_stream > "$build/loader_tb/overwrite.log" 2>&1; then
        echo "FAIL overwrite: the run ended without the assertion"
        return 1
    fi
    if ! grep -q "Assertion failed in loader_tb.dut" "$build/loader_tb/overwrite.log"; then
        echo "FAIL overwrite: the run failed for another reason"
        tail -5 "$build/loader_tb/overwrite.log"
        return 1
    fi
    echo "PASS overwrite: loader assertion fired"
}

case "${1:-all}" in
    sequencer) bench_sequencer ;;
    stall)     bench_stall ;;
    loader)    bench_loader ;;
    overwrite) bench_overwrite ;;
    all)       bench_sequencer
               bench_stall
               bench_loader
               bench_overwrite ;;
    *)         echo "usage: $0 [sequencer|stall|loader|overwrite|all]" >&2
               exit 2 ;;
esac
