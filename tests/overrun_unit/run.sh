#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Overrun flag bench and its broken copies
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
build=${BUILD:-$root/build}/overrun_unit
jobs=${JOBS:-4}
seed=${SEED:-1}
run_limit=${RUN_LIMIT:-600}

bench=overrun_tb
rtl_files=(brx_core_status.v brx_registers.v brx_axi_slave.v brx_reset_sync.v)

if [ "$jobs" -gt 4 ]; then
    jobs=4
fi

for file in "${rtl_files[@]/#/rtl/}" tb/models/kit_cells.v; do
    if [ ! -f "$source_root/$file" ]; then
        echo "FAIL overrun_unit: $source_root/$file is missing" >&2
        exit 1
    fi
done

# ============================================================================
# Build and run
# ============================================================================

# build_bench DIR RTL_DIR
build_bench() {
    local dir=$1
    local rtl=$2
    mkdir -p "$dir"
    verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        --top-module "$bench" -Mdir "$dir" \
        "$root/tests/overrun_unit/$bench.v" "${rtl_files[@]/#/$rtl/}" \
        "$source_root/tb/models/kit_cells.v" > "$dir/build.log" 2>&1
}

# run_sim DIR, leaving the log in DIR/run.log
run_sim() {
    local dir=$1
    local status=0
    timeout "$run_limit" "$dir/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        > "$dir/run.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "FAIL $bench timed out after $run_limit s" >> "$dir/run.log"
    fi
    return "$status"
}

run_bench() {
    local dir=$build/$bench
    local start=$SECONDS
    local status=0
    if ! build_bench "$dir" "$source_root/rtl"; then
        cat "$dir/build.log"
        echo "FAIL $bench: build failed"
        return 1
    fi
    run_sim "$dir" || status=$?
    grep -E "^(PASS|FAIL|NOTE)" "$dir/run.log" || true
    echo "$bench: $((SECONDS - start)) s with the build, log in $dir/run.log"
    if [ "$status" -eq 0 ] && grep -q "^PASS $bench" "$dir/run.log" && ! grep -q "^FAIL" "$dir/run.log"; then
        return 0
    fi
    if ! grep -q "^FAIL" "$dir/run.log"; then
        echo "FAIL $bench: ended with status $status and no result"
        grep -E "%(Fatal|Error)" "$dir/run.log" | head -3
    fi
    echo "FAIL overrun_unit: the bench fails on $source_root/rtl"
    return 1
}

# ============================================================================
# Broken copies
# ============================================================================

mutants=(
    toggle_not_reset
    toggle_sticky
    toggle_second_lost
    toggle_blocked_in_axi_reset
    seen_reset
    seen_missing
    seen_frozen_in_axi_reset
    open_in_core_reset
    status_cleared_in_core_reset
    clear_wins_overrun
    rw1c_ignores_bit5
    no_overrun_irq
    irq_ignores_bit5
    enable_bit5_dropped
    status_bit5_unread
    crossing_two_stage
    old_id
)

# Sets file, edit (a sed script) and expect (FAIL labels that must all show)
mutant_spec() {
    expect=()
    case $1 in
        toggle_not_reset)
            file=brx_core_status.v
            edit="s/overrun_events *<= 1'b0;/overrun_events <= overrun_events;/"
            expect=("overrun_events cleared by the core reset") ;;
        toggle_sticky)
            file=brx_core_status.v
            edit="s/overrun_events *<= overrun_events ^ event_overrun;/overrun_events <= overrun_events | event_overrun;/"
            expect=("overrun_events changes at each overrun event"
                    "IRQ_STATUS[5] set again after a clear") ;;
        toggle_second_lost)
            # An event within seven cycles of the previous one is dropped
            file=brx_core_status.v
            edit="/^ *reg command_seen;/a\\
    reg [6:0] overrun_recent;\\
    always @(posedge clk) overrun_recent <= {overrun_recent[5:0], event_overrun};
s/overrun_events *<= overrun_events ^ event_overrun;/overrun_events <= overrun_events ^ (event_overrun \& ~|overrun_recent);/"
            expect=("overrun_events changes at each overrun event"
                    "IRQ_STATUS[5] set by the second of two events six clk cycles apart") ;;
        toggle_blocked_in_axi_reset)
            file=brx_core_status.v
            edit="s/overrun_events *<= overrun_events ^ event_overrun;/overrun_events <= overrun_events ^ (event_overrun \& ~axi_in_reset);/"
            expect=("overrun_events counts an event in the AXI reset") ;;
        seen_reset)
            file=brx_registers.v
            edit="s/^\( *\)overrun_seen *<= overrun_events;/\1overrun_seen <= reset ? 1'b0 : overrun_events;/"
            expect=("no overrun raised by the AXI reset") ;;
        seen_missing)
            file=brx_registers.v
            edit="s/^\( *\)overrun_seen *<= overrun_events;/\1overrun_seen <= overrun_seen;/"
            expect=("IRQ_STATUS[5] set once by one overrun event") ;;
        seen_frozen_in_axi_reset)
            file=brx_registers.v
            edit="s/^\( *\)overrun_seen *<= overrun_events;/\1if (!reset) overrun_seen <= overrun_events;/"
            expect=("IRQ_STATUS[5] clear after an overrun event in the AXI reset") ;;
        open_in_core_reset)
            file=brx_registers.v
            edit="s/assign irq_events\[5\] = events_open \&/assign irq_events[5] = ~reset \&/"
            expect=("no overrun raised by a core reset") ;;
        status_cleared_in_core_reset)
            file=brx_registers.v
            edit="s/irq_status <= (irq_status \& ~irq_clear) | irq_events;/irq_status <= (irq_status \& ~irq_clear \& ~{core_in_reset, 5'd0}) | irq_events;/"
            expect=("IRQ_STATUS[5] kept in a core reset") ;;
        clear_wins_overrun)
            file=brx_registers.v
            edit="s/irq_status <= (irq_status \& ~irq_clear) | irq_events;/irq_status <= (irq_status \& ~irq_clear) | (irq_events \& ~{irq_clear[5], 5'd0});/"
            expect=("IRQ_STATUS[5] stays set when its clear meets an overrun event") ;;
        rw1c_ignores_bit5)
            file=brx_registers.v
            edit="s/? write_data\[5:0\] : 6'd0;/? {1'b0, write_data[4:0]} : 6'd0;/"
            expect=("IRQ_STATUS[5] cleared by a write of 1") ;;
        no_overrun_irq)
            file=brx_registers.v
            edit="s/assign irq_events\[5\] = events_open \&/assign irq_events[5] = 1'b0 \&/"
            expect=("IRQ_STATUS[5] set by an overrun event") ;;
        irq_ignores_bit5)
            file=brx_registers.v
            edit="s/irq *<= |(irq_status \& irq_enable);/irq <= |(irq_status[4:0] \& irq_enable[4:0]);/"
            expect=("irq with IRQ_STATUS 0x20 and IRQ_ENABLE 0x20") ;;
        enable_bit5_dropped)
            file=brx_registers.v
            edit="s/irq_enable <= write_data\[5:0\];/irq_enable <= {1'b0, write_data[4:0]};/"
            expect=("IRQ_ENABLE holds bits 5:0" "IRQ_ENABLE[5] reads back alone") ;;
        status_bit5_unread)
            file=brx_registers.v
            edit="s/read_data = {26'd0, irq_status};/read_data = {27'd0, irq_status[4:0]};/"
            expect=("IRQ_STATUS[5] set by an overrun event") ;;
        crossing_two_stage)
            # A synchronizer stage in front of the copy delays each event by one axi_clk cycle
            file=brx_registers.v
            edit="/^ *reg *overrun_seen;/a\\
    reg overrun_synced;\\
    always @(posedge clk) overrun_synced <= overrun_events;
s/^\( *\)overrun_seen *<= overrun_events;/\1overrun_seen <= overrun_synced;/
s/(overrun_events != overrun_seen)/(overrun_synced != overrun_seen)/"
            expect=("irq 4 clk cycles after an overrun event at an axi_clk edge"
                    "irq 3 clk cycles after an overrun event between axi_clk edges") ;;
        old_id)
            file=brx_registers.v
            edit="s/32'h4252_5803/32'h4252_5802/"
            expect=("ID") ;;
        *)
            echo "unknown broken copy $1; known: ${mutants[*]}" >&2
            return 2 ;;
    esac
}

# run_mutant NAME: passes when the broken copy fails every expected check
run_mutant() {
    local name=$1
    local dir=$build/mutants/$name
    local start=$SECONDS
    local label
    local missing=()
    mutant_spec "$name" || return 2

    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$source_root/rtl" "$dir/rtl"
    sed -i -f <(printf '%s\n' "$edit") "$dir/rtl/$file"
    if cmp -s "$source_root/rtl/$file" "$dir/rtl/$file"; then
        echo "FAIL mutant $name: the edit of $file changed nothing"
        return 1
    fi
    diff -u "$source_root/rtl/$file" "$dir/rtl/$file" > "$dir/edit.diff" || true

    if ! build_bench "$dir/bench" "$dir/rtl"; then
        tail -20 "$dir/bench/build.log"
        echo "FAIL mutant $name: build failed, so no check was seen to fail"
        return 1
    fi
    run_sim "$dir/bench" || true

    if grep -q "^PASS $bench" "$dir/bench/run.log" || ! grep -q "^FAIL" "$dir/bench/run.log"; then
        echo "SURVIVED $name ($((SECONDS - start)) s)"
        return 1
    fi
    for label in "${expect[@]}"; do
        grep -qF "FAIL $label" "$dir/bench/run.log" || missing+=("$label")
    done
    if [ "${#missing[@]}" -ne 0 ]; then
        echo "CAUGHT $name ($((SECONDS - start)) s), but no FAIL line for: ${missing[*]}"
        grep "^FAIL" "$dir/bench/run.log" | head -5
        return 1
    fi
    echo "CAUGHT $name ($((SECONDS - start)) s): $(grep -F "FAIL ${expect[0]}" "$dir/bench/run.log" | head -1)"
}

run_mutants() {
    local name
    local failed=0
    for name in "${mutants[@]}"; do
        run_mutant "$name" || failed=1
    done
    if [ "$failed" -ne 0 ]; then
        echo "FAIL overrun_unit mutants: a broken copy survived, did not apply or failed for the wrong reason"
        return 1
    fi
    echo "PASS overrun_unit mutants: all ${#mutants[@]} broken copies caught"
}

# ============================================================================
# Modes
# ============================================================================

case "${1:-bench}" in
    bench)   run_bench ;;
    mutants) run_mutants ;;
    mutant)  run_mutant "${2:?usage: $0 mutant NAME}" ;;
    list)    printf '%s\n' "${mutants[@]}" ;;
    all)     status=0
             run_bench || status=1
             run_mutants || status=1
             if [ "$status" -ne 0 ]; then
                 echo "FAIL overrun_unit"
             fi
             exit "$status" ;;
    *)       echo "usage: $0 [bench|mutants|mutant NAME|list|all]" >&2
             exit 2 ;;
esac
