#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Counter and interrupt bench and its broken copies
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
build=${BUILD:-$root/build}/counter_unit
jobs=${JOBS:-2}
seed=${SEED:-1}
run_limit=${RUN_LIMIT:-600}

bench=status_tb
rtl_files=(brx_core_status.v brx_registers.v brx_axi_slave.v brx_reset_sync.v)

for file in "${rtl_files[@]/#/rtl/}" tb/models/kit_cells.v; do
    if [ ! -f "$source_root/$file" ]; then
        echo "FAIL counter_unit: $source_root/$file is missing" >&2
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
        "$root/tests/counter_unit/$bench.v" "${rtl_files[@]/#/$rtl/}" \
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
    grep -E "^(PASS|FAIL)" "$dir/run.log" || true
    echo "$bench: $((SECONDS - start)) s with the build, log in $dir/run.log"
    if [ "$status" -eq 0 ] && grep -q "^PASS $bench" "$dir/run.log" && ! grep -q "^FAIL" "$dir/run.log"; then
        return 0
    fi
    if ! grep -q "^FAIL" "$dir/run.log"; then
        echo "FAIL $bench: ended with status $status and no result"
        grep -E "%(Fatal|Error)" "$dir/run.log" | head -3
    fi
    return 1
}

# ============================================================================
# Broken copies
# ============================================================================

mutants=(
    clear_wins_backlog
    beat_lost_all
    no_clear_backlog
    saturate_backlog
    saturate_all
    no_core_reset_backlog
    shadow_kept_in_core_reset
    no_count_in_axi_reset
    no_backlog_irq
    clear_wins_irq4
    rw1c_ignores_bit4
    irq_ignores_bit4
    enable_bit4_dropped
    backlog_write_accepted
    old_id
    irq_from_axi_reset
    first_read_dropped
    first_write_dropped
)

# Sets file, edit (a sed script) and expect (FAIL labels that must all show)
mutant_spec() {
    expect=()
    case $1 in
        clear_wins_backlog)
            file=brx_core_status.v
            edit="s/backlog_count <= backlog_base + /backlog_count <= clear_counters ? 32'd0 : backlog_base + /"
            expect=("BACKLOG_COUNT is 1 after a clear meeting a backlog beat") ;;
        beat_lost_all)
            file=brx_core_status.v
            edit="s/{31'd0, \(event_[a-z]*\)}/{31'd0, \1 \& ~clear_counters}/"
            expect=("DECODED_COUNT is 1 after a clear meeting a decoded beat"
                    "FAILED_COUNT is 1 after a clear meeting a failed beat"
                    "DROPPED_COUNT is 1 after a clear meeting a dropped beat"
                    "MISSING_COUNT is 1 after a clear meeting a missing beat"
                    "SECOND_COUNT is 1 after a clear meeting a second beat"
                    "BACKLOG_COUNT is 1 after a clear meeting a backlog beat") ;;
        no_clear_backlog)
            file=brx_core_status.v
            edit="s/backlog_base = clear_counters ? 32'd0 : backlog_count/backlog_base = backlog_count/"
            expect=("clear with no beat: BACKLOG_COUNT") ;;
        saturate_backlog)
            file=brx_core_status.v
            edit="s/backlog_count <= backlog_base + \(.*\);/backlog_count <= (backlog_base == 32'hFFFF_FFFF) ? backlog_base : backlog_base + \1;/"
            expect=("wrap at 2^32: BACKLOG_COUNT") ;;
        saturate_all)
            file=brx_core_status.v
            edit="s/\([a-z]*\)_count *<= \([a-z]*\)_base + \(.*\);/\1_count <= (\2_base == 32'hFFFF_FFFF) ? \2_base : \2_base + \3;/"
            expect=("wrap at 2^32: DECODED_COUNT" "wrap at 2^32: FAILED_COUNT"
                    "wrap at 2^32: DROPPED_COUNT" "wrap at 2^32: MISSING_COUNT"
                    "wrap at 2^32: SECOND_COUNT" "wrap at 2^32: BACKLOG_COUNT") ;;
        no_core_reset_backlog)
            file=brx_core_status.v
            edit="/^ *backlog_count <= 32'd0;/d"
            expect=("cleared by the core reset: BACKLOG_COUNT"
                    "BACKLOG_COUNT counts from 0 after a core reset") ;;
        shadow_kept_in_core_reset)
            file=brx_registers.v
            edit="/^ *shadow_backlog *<= 32'd0;/d"
            expect=("reads 0 in core reset: BACKLOG_COUNT"
                    "BACKLOG_COUNT reads 0 in a core reset in mid-count") ;;
        no_count_in_axi_reset)
            file=brx_core_status.v
            edit="s/{31'd0, event_backlog}/{31'd0, event_backlog \& ~axi_in_reset}/"
            expect=("BACKLOG_COUNT counts events in the AXI reset") ;;
        no_backlog_irq)
            file=brx_registers.v
            edit="s/irq_events\[4\] = events_open \&/irq_events[4] = 1'b0 \&/"
            expect=("IRQ_STATUS[4] set by a backlog event") ;;
        clear_wins_irq4)
            file=brx_registers.v
            edit="s/irq_status <= (irq_status \& ~irq_clear) | irq_events;/irq_status <= (irq_status \& ~irq_clear) | (irq_events \& ~{irq_clear[4], 4'd0});/"
            expect=("IRQ_STATUS[4] stays set when its clear meets a backlog event") ;;
        rw1c_ignores_bit4)
            file=brx_registers.v
            edit="s/? write_data\[5:0\] : 6'd0;/? {write_data[5], 1'b0, write_data[3:0]} : 6'd0;/"
            expect=("IRQ_STATUS[4] cleared by a write of 1") ;;
        irq_ignores_bit4)
            file=brx_registers.v
            edit="s/irq *<= |(irq_status \& irq_enable);/irq <= |(irq_status[3:0] \& irq_enable[3:0]);/"
            expect=("irq with IRQ_STATUS 0x10 and IRQ_ENABLE 0x10") ;;
        enable_bit4_dropped)
            file=brx_registers.v
            edit="s/irq_enable <= write_data\[5:0\];/irq_enable <= {write_data[5], 1'b0, write_data[3:0]};/"
            expect=("IRQ_ENABLE holds bits 5:0") ;;
        backlog_write_accepted)
            file=brx_registers.v
            edit="/Write decode/,/endcase/ s/^\( *\)ADDRESS_COMMAND:/\1ADDRESS_COMMAND, ADDRESS_BACKLOG_COUNT:/"
            expect=("write to BACKLOG_COUNT refused") ;;
        old_id)
            file=brx_registers.v
            edit="s/32'h4252_5803/32'h4252_5802/"
            expect=("ID at") ;;
        irq_from_axi_reset)
            file=brx_registers.v
            edit="s/backlog_seen <= backlog_events;/if (!reset) backlog_seen <= backlog_events;/"
            expect=("events in the AXI reset leave IRQ_STATUS clear") ;;
        first_read_dropped)
            # A local reset stretched by eight cycles drops a read taken in them
            file=brx_axi_slave.v
            edit="/^ *reg ar_held;/a\\
    reg [7:0] reset_hold;\\
    always @(posedge clk) reset_hold <= {reset_hold[6:0], reset};
s/if (ar_taken)\$/if (ar_taken \& ~|reset_hold)/"
            expect=("read in the first cycle after the AXI reset") ;;
        first_write_dropped)
            file=brx_axi_slave.v
            edit="/^ *reg aw_held;/a\\
    reg [7:0] reset_hold;\\
    always @(posedge clk) reset_hold <= {reset_hold[6:0], reset};
s/if (aw_taken)\$/if (aw_taken \& ~|reset_hold)/"
            expect=("write in the first cycle after the AXI reset") ;;
        *)
            echo "unknown broken copy $1; known: ${mutants[*]}" >&2
            return 2 ;;
    esac
}

# run_mutant NAME: passes when the broken copy fails every expected check
run_mutant() {
    local name=$1
    local dir=$build/mutants/$name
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

    if grep -q "^PASS $bench" "$dir/bench/run.log"; then
        echo "FAIL mutant $name survived: $(grep "^PASS" "$dir/bench/run.log")"
        return 1
    fi
    for label in "${expect[@]}"; do
        grep -qF "FAIL $label" "$dir/bench/run.log" || missing+=("$label")
    done
    if [ "${#missing[@]}" -ne 0 ]; then
        echo "FAIL mutant $name: no FAIL line for: ${missing[*]}"
        grep "^FAIL" "$dir/bench/run.log" | head -5
        return 1
    fi
    echo "PASS mutant $name failed as expected: $(grep -F "FAIL ${expect[0]}" "$dir/bench/run.log" | head -1)"
}

run_mutants() {
    local name
    local failed=0
    for name in "${mutants[@]}"; do
        run_mutant "$name" || failed=1
    done
    if [ "$failed" -ne 0 ]; then
        echo "FAIL counter_unit mutants: a broken copy passed or failed for the wrong reason"
        return 1
    fi
    echo "PASS counter_unit mutants: all ${#mutants[@]} broken copies failed"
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
             exit "$status" ;;
    *)       echo "usage: $0 [bench|mutants|mutant NAME|list|all]" >&2
             exit 2 ;;
esac
