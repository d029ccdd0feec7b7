#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_misses.sh  Check the known failing runs of the patched bench
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

list=${1:-eco/bench_misses.txt}
source_dir=${ECO_SRC:-build/eco/src}
run_script=$source_dir/tb/run.sh
log_dir=$source_dir/build/bench

trim() {
    local text="$1"
    text="${text#"${text%%[![:space:]]*}"}"
    text="${text%"${text##*[![:space:]]}"}"
    printf '%s' "$text"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

[ -r "$list" ] || { echo "bench misses: FAIL, $list cannot be read"; exit 1; }

row_args=()
row_text=()
row_reason=()
bad_rows=0
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
    line_number=$((line_number + 1))
    [[ "$line" =~ ^[[:space:]]*(#|$) ]] && continue

    args=""
    text=""
    reason=""
    separators=$(tr -cd '|' <<< "$line" | wc -c)
    if [ "$separators" -eq 2 ]; then
        args=$(trim "${line%%|*}")
        rest=${line#*|}
        text=$(trim "${rest%%|*}")
        reason=$(trim "${rest#*|}")
    fi
    read -r -a tokens <<< "$args"
    tests=0
    plain=0
    for token in "${tokens[@]}"; do
        [[ "$token" == +test=?* ]] && tests=$((tests + 1))
        [[ "$token" == +* ]] || plain=$((plain + 1))
    done
    if [ -z "$text" ] || [ -z "$reason" ] || [ "$tests" -ne 1 ] || [ "$plain" -ne 0 ]; then
        echo "FAIL  $list line $line_number cannot be parsed, a row is: +test=NAME [+ARG ...] | text | reason"
        bad_rows=$((bad_rows + 1))
        continue
    fi
    row_args+=("$args")
    row_text+=("$text")
    row_reason+=("$reason")
done < "$list"

if [ "$bad_rows" -gt 0 ]; then
    echo "bench misses: FAIL, $bad_rows rows of $list cannot be parsed"
    exit 1
fi
if [ "${#row_args[@]}" -eq 0 ]; then
    echo "bench misses: FAIL, $list lists no run"
    exit 1
fi
if [ ! -f "$run_script" ]; then
    echo "bench misses: FAIL, $run_script is missing (make eco-sources)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The first row builds the bench, unless BENCH_NO_BUILD is set already,
# and the others reuse that build.
known=0
failures=0
for index in "${!row_args[@]}"; do
    args=${row_args[index]}
    text=${row_text[index]}
    read -r -a tokens <<< "$args"
    test_name=""
    extra=()
    for token in "${tokens[@]}"; do
        if [[ "$token" == +test=* ]]; then
            test_name=${token#+test=}
        else
            extra+=("$token")
        fi
    done

    start=$(date +%s)
    if [ "$index" -eq 0 ]; then
        output=$(bash "$run_script" "$test_name" "${extra[@]}" 2>&1)
    else
        output=$(BENCH_NO_BUILD=1 bash "$run_script" "$test_name" "${extra[@]}" 2>&1)
    fi
    status=$?
    seconds=$(( $(date +%s) - start ))

    if [ "$index" -eq 0 ]; then
        if grep -q "bench build failed" <<< "$output"; then
            echo "$output"
            echo "bench misses: FAIL, the bench build failed"
            exit 1
        fi
        [ -n "${BENCH_NO_BUILD:-}" ] || echo "bench build and first run: $seconds s"
    fi

    # run.sh names the log after the plusargs on its result line.
    name=$(awk '$NF == "PASS" || $NF == "FAIL" { print $1; exit }' <<< "$output")
    log=$log_dir/$name.log
    if [ -z "$name" ] || [ ! -f "$log" ] || ! grep -q "^run $test_name, seed" "$log"; then
        echo "$output"
        echo "FAIL  $args did not start"
        [ -f "$log" ] && tail -n 3 "$log" | sed 's/^/      /'
        failures=$((failures + 1))
        continue
    fi
    echo "$output" | grep -v '^total '

    if [ "$status" -eq 0 ]; then
        echo "FAIL  $args passes, so the miss is gone and $list must be updated"
        failures=$((failures + 1))
    elif grep -qF -- "$text" "$log"; then
        echo "known miss  $args  (${row_reason[index]})"
        known=$((known + 1))
    else
        echo "FAIL  $args fails, but $log does not contain \"$text\". Its last lines:"
        tail -n 3 "$log" | sed 's/^/      /'
        failures=$((failures + 1))
    fi
done

if [ "$failures" -gt 0 ]; then
    echo "bench misses: FAIL, $failures of ${#row_args[@]} runs not as listed"
    exit 1
fi
echo "bench misses: PASS, $known of ${#row_args[@]} runs fail as listed"
