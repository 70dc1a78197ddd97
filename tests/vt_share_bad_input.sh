#!/usr/bin/env bash
# Vt share check on a layout made mostly SLVT

source "$(dirname "$0")/bad_input_common.sh"

layout_def=${LAYOUT_DEF:-$repo/build/6_detail_place.def}
check_script=vt_share.tcl
check_variable=LAYOUT_DEF
check_title="the Vt share check"
report_lines='^(check |Vt share check|  error|  SLVT share)'

require_layout "$layout_def" layout
cp "$layout_def" "$work/real.def"

# Make sure the real layout passes
if ! run_check real; then
    echo "FAIL: the Vt share check does not pass on $layout_def, so a break cannot be shown"
    exit 1
fi

# Turn every LVT buffer, inverter and scan flop into its SLVT twin
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ((BUF|INV|SDF)[A-Za-z0-9]*_ASAP7_75t)_L / \1_SL /' \
    "$work/real.def" > "$work/slvt.def"
if cmp -s "$work/real.def" "$work/slvt.def"; then
    echo "FAIL: no LVT buffer, inverter or flop to rename"
    exit 1
fi
expect_failure slvt slvt_share "error: SLVT is .* of the cells, above 25%"

echo "PASS: the Vt share check fails on the broken layout"
