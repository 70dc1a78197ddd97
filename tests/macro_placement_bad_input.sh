#!/usr/bin/env bash
# Macro placement check on a moved and a flipped macro

source "$(dirname "$0")/bad_input_common.sh"

layout_def=${LAYOUT_DEF:-$repo/build/eco/3_route.def}
frozen_def=${FROZEN_DEF:-$repo/build/10_final.def}
check_script=macro_placement.tcl
check_variable=LAYOUT_DEF
check_title="the macro placement check"
check_environment=(FROZEN_DEF="$frozen_def")
if [ -n "${MACRO_TABLE:-}" ]; then
    check_environment+=(MACRO_TABLE="$MACRO_TABLE")
fi
report_lines='^(check |macro placement check|  error|  [0-9]+ macros)'

require_layout "$layout_def" layout
require_layout "$frozen_def" "frozen layout"

# Make sure the layout passes against the frozen one
if ! run_check real "" "" "$layout_def"; then
    echo "FAIL: the macro placement check does not pass on $layout_def, so a break cannot be shown"
    exit 1
fi

# Check that a missing frozen layout or table fails
check_environment=(LAYOUT_DEF="$layout_def")
if [ -n "${MACRO_TABLE:-}" ]; then
    check_environment+=(FROZEN_DEF="$frozen_def")
    expect_failure missing frozen_layout "cannot read" "" MACRO_TABLE "$work/missing.txt"
    check_environment=(FROZEN_DEF="$frozen_def" MACRO_TABLE="$MACRO_TABLE")
else
    expect_failure missing frozen_layout "cannot read" "" FROZEN_DEF "$work/missing.def"
    check_environment=(FROZEN_DEF="$frozen_def")
fi

# Give a macro's DEF name as the check prints it, escaped for grep
macro_pattern() {
    printf '%s' "${1//\\/}" | sed -e 's/[].[*^$\\]/\\&/g'
}

# Move the first delay buffer macro one column pitch east
moved=$(sed -nE '/^ *- \S+ fakeram7_64x256 \+ (FIXED|PLACED|FIRM) /{s/^ *- (\S+) .*/\1/p;q}' "$layout_def")
if [ -z "$moved" ]; then
    echo "FAIL: no placed delay buffer macro in $layout_def"
    exit 1
fi
echo "moving ${moved//\\/} 1.08 um east"
perl -pe 'BEGIN { $name = shift } if (!$done && index($_, " $name fakeram7_64x256 ") >= 0) {
    $done = s/(\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)/$1 . ($2 + 1080)/e }' "$moved" "$layout_def" > "$work/moved.def"
if cmp -s "$layout_def" "$work/moved.def"; then
    echo "FAIL: ${moved//\\/} did not move"
    exit 1
fi
expect_failure moved macros "$(macro_pattern "$moved") is at .* was at"
rm -f "$work/moved.def"

# Mirror the first termination key macro about its vertical axis
flipped=$(sed -nE '/^ *- \S+ fakeram_256x128 \+ (FIXED|PLACED|FIRM) /{s/^ *- (\S+) .*/\1/p;q}' "$layout_def")
if [ -z "$flipped" ]; then
    echo "FAIL: no placed termination key macro in $layout_def"
    exit 1
fi
echo "mirroring ${flipped//\\/}"
perl -pe 'BEGIN { $name = shift; %mirror = (N => "FN", FN => "N", S => "FS", FS => "S") }
    if (!$done && index($_, " $name fakeram_256x128 ") >= 0) {
    $done = s/(\) )(N|FN|S|FS)( ;)/$1$mirror{$2}$3/ }' "$flipped" "$layout_def" > "$work/flipped.def"
if cmp -s "$layout_def" "$work/flipped.def"; then
    echo "FAIL: ${flipped//\\/} was not mirrored"
    exit 1
fi
expect_failure flipped macros "$(macro_pattern "$flipped") is oriented .*, was "

echo "PASS: the macro placement check fails without the frozen layout, on the moved and on the mirrored macro"
