#!/usr/bin/env bash
# Banned cell count on a layout that names a cell outside the kit, and on one with a banned cell

source "$(dirname "$0")/bad_input_common.sh"

layout_def=${LAYOUT_DEF:-$repo/build/6_detail_place.def}
banned_limit=${BANNED_MAX:-}
check_script=banned_cells.tcl
check_variable=LAYOUT_DEF
check_title="the banned cell count"
check_environment=(BANNED_MAX="$banned_limit")
report_lines='^(check |banned cell count|  error|  banned instances)'

require_layout "$layout_def" layout

# Make sure the real layout gives a count
if ! run_check real "" "" "$layout_def"; then
    echo "FAIL: the banned cell count does not run on $layout_def, so a break cannot be shown"
    exit 1
fi

# Give the first LVT cell a Vt that the kit lacks, so that the count cannot be made
sed -E '0,/^( *- \S+ \S+)_ASAP7_75t_L \+/s//\1_ASAP7_75t_UL +/' "$layout_def" > "$work/unknown.def"
if cmp -s "$layout_def" "$work/unknown.def"; then
    echo "FAIL: no LVT instance to rename"
    exit 1
fi
expect_failure unknown design "banned cell count: FAIL"
rm -f "$work/unknown.def"

# Under a limit, turn the first LVT x2 inverter into a banned x1 one
if [ -n "$banned_limit" ]; then
    sed -E '0,/^( *- \S+) INVx2_ASAP7_75t_L \+/s//\1 INVx1_ASAP7_75t_L +/' "$layout_def" > "$work/banned.def"
    if cmp -s "$layout_def" "$work/banned.def"; then
        echo "FAIL: no INVx2_ASAP7_75t_L instance to turn into a banned cell"
        exit 1
    fi
    if ! grep -q "^  banned instances: $banned_limit of " "$work/real.log"; then
        echo "FAIL: the real layout does not reach the limit of $banned_limit, so one more banned cell shows nothing"
        exit 1
    fi
    expect_failure banned banned_count "banned instance count of $((banned_limit + 1)) is above the limit of $banned_limit"
    echo "PASS: the banned cell count fails where it cannot be made and above the limit of $banned_limit"
    exit 0
fi

echo "PASS: the banned cell count fails where it cannot be made"
