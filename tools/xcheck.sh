#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state check of the control outputs in Poppy
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

root=${XCHECK_ROOT:-.}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

sources=("$root"/tb/brx_xcheck_tb.sv "$root"/rtl/*.v "$root"/tb/models/*.v)

run_poppy() {
    local log="$1"
    shift
    poppy sim --top brx_xcheck_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
        "$@" "${sources[@]}" > "$log" 2>&1
}

# Normal start: both resets, then the checks must pass
status=0
run_poppy "$out/reset.log" || status=$?
if [ "$status" -ne 0 ] || ! tail -n 1 "$out/reset.log" | grep -q '^XCHECK PASS'; then
    echo "xcheck: FAIL with both resets (exit $status), see $out/reset.log"
    exit 1
fi

# No reset: unknown outputs must be reported and fail the run
status=0
run_poppy "$out/no_reset.log" -D XCHECK_NO_RESET || status=$?
if [ "$status" -eq 0 ] || ! grep -q "unknown control output" "$out/no_reset.log"; then
    echo "xcheck: the run without reset did not fail on unknown outputs (exit $status), see $out/no_reset.log"
    exit 1
fi

echo "xcheck: PASS ($(tail -n 1 "$out/reset.log" | sed 's/^XCHECK PASS //'); the run without reset fails as it must)"
