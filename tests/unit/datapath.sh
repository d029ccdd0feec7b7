#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# datapath.sh  Unit benches of the decoder datapath
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/unit/datapath
jobs=${JOBS:-4}
seed=${SEED:-1}

# Assertions are on, so a schedule conflict at a memory stops the bench
run_bench() {
    local bench=$1
    shift
    mkdir -p "$build/$bench"
    verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --top-module "$bench" -Mdir "$build/$bench" \
        "$root/tests/unit/$bench.sv" "$@" > "$build/$bench/build.log" 2>&1 \
        || { cat "$build/$bench/build.log"; return 1; }
    "$build/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        | tee "$build/$bench/run.log" | grep -E "^(PASS|FAIL)"
    grep -q "^PASS" "$build/$bench/run.log"
}

bench_lane_array() {
    run_bench lane_array_tb \
        "$root/rtl/brx_lane_array.v" \
        "$root/rtl/brx_check_lane.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/tb/models/kit_cells.v"
}

bench_rotate() {
    run_bench rotate_tb \
        "$root/rtl/brx_rotate_forward.v" \
        "$root/rtl/brx_rotate_inverse.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/tb/models/kit_cells.v"
}

bench_posterior_store() {
    run_bench posterior_store_tb \
        "$root/rtl/brx_posterior_store.v" \
        "$root/rtl/brx_sram_256x256.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/tb/models/fakeram7_256x256.v" \
        "$root/tb/models/kit_cells.v"
}

bench_q_buffer() {
    run_bench q_buffer_tb \
        "$root/rtl/brx_q_buffer.v" \
        "$root/rtl/brx_sram_64x256.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/tb/models/fakeram7_64x256.v" \
        "$root/tb/models/kit_cells.v"
}

bench_message_store() {
    run_bench message_store_tb \
        "$root/rtl/brx_message_store.v" \
        "$root/rtl/brx_sram_256x128.v" \
        "$root/rtl/brx_clock_gate.v" \
        "$root/tb/models/fakeram_256x128.v" \
        "$root/tb/models/kit_cells.v"
}

# A bank conflict before reset must pass unjudged, and one after reset must
# end the run through the unit's assertion
run_conflict() {
    local bench=$1
    local unit=$2
    local log="$build/$bench/conflict.log"
    if "$build/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +conflict > "$log" 2>&1; then
        echo "FAIL $unit conflict: the run ended without the assertion"
        return 1
    fi
    if ! grep -A 1000 "^reset released" "$log" | grep -q "Assertion failed in $bench.u_$unit"; then
        echo "FAIL $unit conflict: no assertion after reset"
        tail -5 "$log"
        return 1
    fi
    if grep -B 1000 "^reset released" "$log" | grep -q "Assertion failed"; then
        echo "FAIL $unit conflict: the assertion fired before reset"
        return 1
    fi
    echo "PASS $unit conflict: assertion fired only after reset"
}

case "${1:-all}" in
    lane_array)      bench_lane_array ;;
    rotate)          bench_rotate ;;
    posterior_store) bench_posterior_store
                     run_conflict posterior_store_tb posterior_store ;;
    q_buffer)        bench_q_buffer
                     run_conflict q_buffer_tb q_buffer ;;
    message_store)   bench_message_store
                     run_conflict message_store_tb message_store ;;
    all)             bench_lane_array
                     bench_rotate
                     bench_posterior_store
                     run_conflict posterior_store_tb posterior_store
                     bench_q_buffer
                     run_conflict q_buffer_tb q_buffer
                     bench_message_store
                     run_conflict message_store_tb message_store ;;
    *)               echo "usage: $0 [lane_array|rotate|posterior_store|q_buffer|message_store|all]" >&2
                     exit 2 ;;
esac
