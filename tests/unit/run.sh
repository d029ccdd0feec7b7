#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Every unit bench of the RTL
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")"

failed=0
for group in datapath control frontend; do
    echo "--- unit benches: $group"
    bash "./$group.sh" all || failed=1
done

if [ "$failed" -ne 0 ]; then
    echo "unit benches: FAIL"
    exit 1
fi
echo "unit benches: PASS"
