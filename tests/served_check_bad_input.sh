#!/usr/bin/env bash
# Served check on broken RTL

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
work=${SIM_BUILD:-$repo/build/simchecks}/served_check_bad_input
patch_file=$repo/tests/cases/parse_served_stuck.patch

# Copy the RTL and let the parse tables serve a request on every cycle
copy_patched_rtl "$work" "$patch_file"

# Run the check on the copy, which must fail with its own message
run_on_patched_rtl "$work" "served check" served_check "the parse tables complete an access on every cycle" \
    SERVED_TESTS=registers
if ! grep -q 'u_served_check: \(read\|write\) completed again while access_request stayed high' "$work/check.log"; then
    echo "FAIL: the served check failed, but not on a repeated completion (see $work/check.log)"
    exit 1
fi
echo "PASS: the served check fails when the parse tables complete one access more than once"
