#!/usr/bin/env bash
# Vt share check on a layout made mostly SLVT

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
layout_def=${LAYOUT_DEF:-$repo/build/6_detail_place.def}
work=$(mktemp -d /tmp/vt_share_bad_input.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Run the check on one DEF, keeping its report
run_check() {
    local name=$1
    echo "running the Vt share check on the $name layout"
    (cd "$repo" && LAYOUT_DEF="$work/$name.def" openroad -exit -no_init checks/vt_share.tcl) > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^(check |Vt share check|  error|  SLVT share)' "$work/$name.log" | head -20
    return $status
}

if [ ! -r "$layout_def" ]; then
    echo "FAIL: no layout at $layout_def"
    exit 1
fi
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
if run_check slvt; then
    echo "FAIL: the check passed the slvt layout"
    exit 1
fi
if ! grep -q "^check slvt_share: FAIL" "$work/slvt.log" || ! grep -q "error: SLVT is .* of the cells, above 25%" "$work/slvt.log"; then
    echo "FAIL: the slvt layout did not fail in slvt_share on the SLVT share"
    exit 1
fi
echo "the slvt layout fails in slvt_share, as it should"

echo "PASS: the Vt share check fails on the broken layout"
