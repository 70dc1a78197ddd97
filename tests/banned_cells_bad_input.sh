#!/usr/bin/env bash
# Banned cell count on a layout that names a cell outside the kit

source "$(dirname "$0")/bad_input_common.sh"

layout_def=${LAYOUT_DEF:-$repo/build/6_detail_place.def}
check_script=banned_cells.tcl
check_variable=LAYOUT_DEF
check_title="the banned cell count"
report_lines='^(check |banned cell count|  error|  banned instances)'

require_layout "$layout_def" layout
cp "$layout_def" "$work/real.def"

# Make sure the real layout gives a count
if ! run_check real; then
    echo "FAIL: the banned cell count does not run on $layout_def, so a break cannot be shown"
    exit 1
fi

# Give the first small LVT inverter a Vt that the kit lacks, so that the count cannot be made
sed -E '0,/^( *- \S+) INVx1_ASAP7_75t_L \+/s//\1 INVx1_ASAP7_75t_UL +/' "$work/real.def" > "$work/unknown.def"
if cmp -s "$work/real.def" "$work/unknown.def"; then
    echo "FAIL: no INVx1_ASAP7_75t_L instance to rename"
    exit 1
fi
expect_failure unknown design "banned cell count: FAIL"

echo "PASS: the banned cell count fails where it cannot be made"
