#!/usr/bin/env bash
# Floorplan check on broken layouts

source "$(dirname "$0")/bad_input_common.sh"

placed_def=${PLACED_DEF:-$repo/build/6_detail_place.def}
check_script=floorplan.tcl
check_variable=PLACED_DEF
check_title="the floorplan check"
report_lines='^(check |floorplan check|  error)'

require_layout "$placed_def" "placed DEF"
cp "$placed_def" "$work/placed.def"

# Make sure the checks that the breaks aim at pass on the placed layout
run_check placed
for check in utilization macro_orientation pin_edges; do
    if ! grep -q "^check $check: PASS" "$work/placed.log"; then
        echo "FAIL: $check does not pass on the placed layout, so a break cannot be shown"
        exit 1
    fi
done

# Turn the first mirrored delay buffer macro back to R0
sed -E '0,/(fakeram7_64x256 \+ (FIXED|PLACED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) FN ;/s//\1 N ;/' \
    "$work/placed.def" > "$work/orientation.def"
if cmp -s "$work/placed.def" "$work/orientation.def"; then
    echo "FAIL: no mirrored delay buffer macro to turn"
    exit 1
fi
expect_failure orientation macro_orientation "is R0, expected MY"

# Move mac_tdata[5] from the west edge to the east edge
die_width=$(sed -nE 's/^DIEAREA \( -?[0-9]+ -?[0-9]+ \) \( (-?[0-9]+) -?[0-9]+ \) ;/\1/p' "$work/placed.def")
pin_x=$(sed -nE '/^ *- mac_tdata\[5\] \+ NET/,/(FIXED|PLACED) \(/ s/.*(FIXED|PLACED) \( (-?[0-9]+) .*/\2/p' "$work/placed.def")
if [ -z "$die_width" ] || [ -z "$pin_x" ]; then
    echo "FAIL: cannot find the die or the pin mac_tdata[5]"
    exit 1
fi
sed -E "/^ *- mac_tdata\[5\] \+ NET/,/(FIXED|PLACED) \(/ s/(FIXED|PLACED) \( $pin_x /\1 ( $((die_width - pin_x)) /" \
    "$work/placed.def" > "$work/pin.def"
if cmp -s "$work/placed.def" "$work/pin.def"; then
    echo "FAIL: mac_tdata[5] did not move"
    exit 1
fi
expect_failure pin pin_edges 'mac_tdata\[5\] is on the east edge, expected west'

# Hold the placed layout to a starting utilization ten points above its own
target=${TARGET_UTILIZATION:-48}
check_environment=(TARGET_UTILIZATION=$(awk -v target="$target" 'BEGIN { print target + 10 }'))
cp "$work/placed.def" "$work/utilization.def"
expect_failure utilization utilization "lies outside"

echo "PASS: the floorplan check fails on all three broken inputs"
