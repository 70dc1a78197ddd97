#!/usr/bin/env bash
# Banned cell count on a layout that names a cell outside the kit

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
layout_def=${LAYOUT_DEF:-$repo/build/6_detail_place.def}
work=$(mktemp -d /tmp/banned_cells_bad_input.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Run the count on one DEF, keeping its report
run_check() {
    local name=$1
    echo "running the banned cell count on the $name layout"
    (cd "$repo" && LAYOUT_DEF="$work/$name.def" openroad -exit -no_init checks/banned_cells.tcl) > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^(check |banned cell count|  error|  banned instances)' "$work/$name.log" | head -20
    return $status
}

if [ ! -r "$layout_def" ]; then
    echo "FAIL: no layout at $layout_def"
    exit 1
fi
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
if run_check unknown; then
    echo "FAIL: the count passed the unknown layout"
    exit 1
fi
if ! grep -q "^check design: FAIL" "$work/unknown.log" || ! grep -q "banned cell count: FAIL" "$work/unknown.log"; then
    echo "FAIL: the unknown layout did not fail in reading the design"
    exit 1
fi
echo "the unknown layout fails in design, as it should"

echo "PASS: the banned cell count fails where it cannot be made"
