#!/usr/bin/env bash
# Result gate check on broken RTL

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
work=${SIM_BUILD:-$repo/build/simchecks}/result_gate_bad_input
patch_file=$repo/tests/cases/result_gate_always_on.patch

# Copy the RTL and hold level 2's result gate open
copy_patched_rtl "$work" "$patch_file"

# Run the check on the copy, which must fail on level 2 alone
run_on_patched_rtl "$work" "result gate check" result_gate_check "level 2 clocks its results every cycle" \
    RESULT_GATE_TESTS=workload
if ! grep -q 'u_level2.u_result_gate_check: result registers clocked in a cycle with no result' "$work/check.log" \
    || grep -q 'u_level[013-5].u_result_gate_check: result' "$work/check.log"; then
    echo "FAIL: the result gate check failed, but not on level 2 alone (see $work/check.log)"
    exit 1
fi
echo "PASS: the result gate check fails when a level clocks its result registers every cycle"
