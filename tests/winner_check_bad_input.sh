#!/usr/bin/env bash
# Winner check on broken RTL

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
work=${SIM_BUILD:-$repo/build/simchecks}/winner_check_bad_input
patch_file=$repo/tests/cases/winner_priority_stuck.patch

# Copy the RTL and let entry 7 win over lower entries at level 1
copy_patched_rtl "$work" "$patch_file"

# Run the check on the copy, which must fail on level 1 alone
run_on_patched_rtl "$work" "winner check" winner_check "entry 7 overrides lower entries at level 1" \
    WINNER_TESTS=random-program,period_ns=0.833
grep -h '^BENCH' "$work"/build/winner_check/*.log
if ! grep -q 'u_level1.u_winner_check: next type .* loaded where entry [0-6] wins' "$work/check.log" \
    || grep -Eq 'u_level[02-5]\.u_winner_check: .*, [1-9][0-9]* faults' "$work/check.log"; then
    echo "FAIL: the winner check failed, but not on level 1 alone (see $work/check.log)"
    exit 1
fi
echo "PASS: the winner check fails when a later entry overrides the lowest match at level 1"
