#!/usr/bin/env bash
# Four-state check on broken RTL

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
work=${SIM_BUILD:-$repo/build/simchecks}/four_state_bad_input
patch_file=$repo/tests/cases/cls_tlast_no_reset.patch

# Copy the RTL, release 1.3's patched copy for its grade, and take the reset off cls_tlast
source_rtl=$repo/rtl
if [ "${GRADE:-}" = compact_eco ]; then
    source_rtl=$repo/build/compact_eco/src/rtl
    if [ ! -d "$source_rtl" ]; then
        echo "FAIL: no patched RTL at $source_rtl"
        exit 1
    fi
fi
copy_patched_rtl "$work" "$patch_file" "$source_rtl"

# Run the check on the copy, which must fail on cls_tlast
run_on_patched_rtl "$work" "four-state check" four_state "cls_tlast has no reset" GRADE=${GRADE:-}
if ! grep -q 'ERROR: cls_tlast is unknown' "$work/check.log" || ! grep -q '^four-state check: FAIL' "$work/check.log"; then
    echo "FAIL: the four-state check failed, but not on an unknown cls_tlast (see $work/check.log)"
    exit 1
fi
echo "PASS: the four-state check fails when cls_tlast has no reset"

# For release 1.3's change, take the core reset off MISS_TUNNEL in its patched RTL. The check must fail inside, and
# at the CTRL read alone when the inner check is left out.
if [ "${GRADE:-}" = compact_eco ]; then
    for grade in compact_eco ""; do
        work=${SIM_BUILD:-$repo/build/simchecks}/four_state_miss_tunnel${grade:+_$grade}
        copy_patched_rtl "$work" "$repo/tests/cases/miss_tunnel_unknown_start.patch" "$source_rtl"
        run_on_patched_rtl "$work" "four-state check" four_state "MISS_TUNNEL has no reset" GRADE=$grade
        expected='ERROR: CTRL reads'
        if [ -n "$grade" ]; then
            expected='ERROR: MISS_TUNNEL is unknown'
        fi
        if ! grep -q "$expected" "$work/check.log"; then
            echo "FAIL: the four-state check failed, but not with '$expected' (see $work/check.log)"
            exit 1
        fi
        echo "PASS: the four-state check fails with '$expected' when MISS_TUNNEL has no reset"
    done
fi
