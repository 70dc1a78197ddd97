#!/usr/bin/env bash
# Four-state check on broken RTL

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
work=${SIM_BUILD:-$repo/build/simchecks}/four_state_bad_input
patch_file=$repo/tests/cases/cls_tlast_no_reset.patch

# Copy the RTL and take the reset off cls_tlast
copy_patched_rtl "$work" "$patch_file"

# Run the check on the copy, which must fail on cls_tlast
run_on_patched_rtl "$work" "four-state check" four_state "cls_tlast has no reset"
if ! grep -q 'ERROR: cls_tlast is unknown' "$work/check.log" || ! grep -q '^four-state check: FAIL' "$work/check.log"; then
    echo "FAIL: the four-state check failed, but not on an unknown cls_tlast (see $work/check.log)"
    exit 1
fi
echo "PASS: the four-state check fails when cls_tlast has no reset"
