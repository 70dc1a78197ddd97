#!/usr/bin/env bash
# Utilization checks on broken layouts

source "$(dirname "$0")/bad_input_common.sh"

placed_def=${PLACED_DEF:-$repo/build/6_detail_place.def}
routed_def=${ROUTED_DEF:-$repo/build/10_final.def}
report_lines='^(check |.* check: |  error)'

for def in "$placed_def" "$routed_def"; do
    require_layout "$def" layout
done
cp "$placed_def" "$work/placed.def"

# Make sure both checks pass on the real layouts
run_check placed floorplan.tcl PLACED_DEF "$work/placed.def"
if ! grep -q "^check utilization: PASS" "$work/placed.log"; then
    echo "FAIL: utilization does not pass on the placed layout, so a break cannot be shown"
    exit 1
fi
if ! run_check routed end_utilization.tcl ROUTED_DEF "$routed_def"; then
    echo "FAIL: the end utilization check does not pass on the routed layout"
    exit 1
fi

# Widen the die by a tenth
read -r die_width die_height < <(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/\1 \2/p' "$work/placed.def")
if [ -z "${die_width:-}" ]; then
    echo "FAIL: cannot find the die of the placed layout"
    exit 1
fi
sed -E "s/^DIEAREA \( 0 0 \) \( $die_width $die_height \) ;/DIEAREA ( 0 0 ) ( $((die_width * 11 / 10)) $die_height ) ;/" \
    "$work/placed.def" > "$work/wide.def"
expect_failure wide utilization "die aspect ratio" floorplan.tcl PLACED_DEF "$work/wide.def"

# Give the end check no routed layout, and then the placed one in its place
expect_failure missing design "cannot read" end_utilization.tcl ROUTED_DEF "$work/missing.def"
expect_failure unrouted routed "has no routed signal wires" end_utilization.tcl ROUTED_DEF "$work/placed.def"

echo "PASS: the utilization checks fail on all three broken layouts"
