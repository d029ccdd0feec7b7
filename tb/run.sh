#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the top-level testbench in Verilator
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# Runs, as listed for sign-off
mapfile -t runs < <(python3 -c \
    'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Long runs, kept out of that list because the sign-off also runs that list
# on the netlists
long_runs=("+test=long_stall")

build=build/bench
mkdir -p "$build"

# Build
[ -n "${BENCH_NO_BUILD:-}" ] || verilator --binary --timing --timescale 1ns/1ps \
    -j 4 --build-jobs 4 -Wno-fatal --quiet-build \
    --top-module brx_tb -Mdir "$build/obj" \
    tb/brx_tb.sv rtl/*.v tb/models/*.v \
    > "$build/build.log" 2>&1 || {
        grep -E '^%Error' "$build/build.log" | head -20
        echo "bench build failed, see $build/build.log"
        exit 1
    }

# One run: the last line must be BENCH PASS, with no failure anywhere.
run_one() {
    local args="$1"
    local name log start end result
    name=$(echo "$args" | sed 's/ *$//; s/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/Vbrx_tb" $args +period_ns=0.709 +verilator+quiet > "$log" 2>&1 || true
    end=$(date +%s.%N)
    result=FAIL
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        result=PASS
    fi
    printf '%-26s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$result"
    [ "$result" = PASS ]
}

failed=0
total_start=$(date +%s.%N)
if [ "${1:-all}" = all ]; then
    for args in "${runs[@]}" "${long_runs[@]}"; do
        run_one "$args" || failed=1
    done
else
    name="$1"
    shift
    run_one "$(echo "+test=$name $*" | sed 's/ *$//')" || failed=1
fi
total_end=$(date +%s.%N)
printf '%-26s %6.1f s\n' "total" "$(echo "$total_end - $total_start" | bc)"
exit "$failed"
