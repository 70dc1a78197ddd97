#!/usr/bin/env bash
# Clock tree check on a tree with one register moved to the clock port

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
clock_tree_def=${CLOCK_TREE_DEF:-$repo/build/7_clock_tree.def}
work=$(mktemp -d /tmp/clock_targets_bad_input.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Run the check on one DEF with estimated wires, keeping its report
run_check() {
    local name=$1
    (cd "$repo" && CLOCK_TREE_DEF="$work/$name.def" CLOCK_SPEF= openroad -exit -no_init checks/clock_targets.tcl) \
        > "$work/$name.log" 2>&1
}

show_report() {
    local name=$1
    echo "report of the $name layout:"
    grep -E '^(check |clock tree check|  error|  [0-9]+ registers)' "$work/$name.log" | head -20
}

if [ ! -r "$clock_tree_def" ]; then
    echo "FAIL: no clock tree layout at $clock_tree_def"
    exit 1
fi
cp "$clock_tree_def" "$work/tree.def"

# Check that a missing layout fails
echo "running the clock tree check without a layout"
if run_check missing; then
    echo "FAIL: the check passed without a layout"
    exit 1
fi
show_report missing
if ! grep -q "^check design: FAIL" "$work/missing.log" || ! grep -q "cannot read" "$work/missing.log"; then
    echo "FAIL: the missing layout did not fail in design"
    exit 1
fi
echo "the missing layout fails in design, as it should"

# Move the clock pin of the first scan flop from its leaf buffer onto the core_clk port's net
flop=$(sed -nE '/^COMPONENTS/,/^END COMPONENTS/ s/^ *- (\S+) SDFH\S+ .*/\1/p' "$work/tree.def" | head -1)
if [ -z "$flop" ]; then
    echo "FAIL: no scan flop in $clock_tree_def"
    exit 1
fi
pattern=$(printf '%s' "$flop" | sed -e 's/[][\\/.*^$|]/\\&/g')
replacement=$(printf '%s' "$flop" | sed -e 's/[\\&|]/\\&/g')
echo "moving the clock pin of $flop to the core_clk port"
sed -E -e "/^NETS/,/^END NETS/ s| \( $pattern CLK \)||" \
    -e "/^ *- core_clk \( PIN core_clk \)/ s|\( PIN core_clk \)|( PIN core_clk ) ( $replacement CLK )|" \
    "$work/tree.def" > "$work/moved.def"
if [ "$(grep -cF "( $flop CLK )" "$work/moved.def")" != 1 ] || \
    ! grep -qF -- "- core_clk ( PIN core_clk ) ( $flop CLK )" "$work/moved.def"; then
    echo "FAIL: the clock pin of $flop did not move"
    exit 1
fi

# Run the real and the broken layouts side by side
echo "running the clock tree check on the real and the moved layouts"
run_check tree &
tree_job=$!
run_check moved
wait "$tree_job"
show_report tree
show_report moved

# The real tree must keep its skew, so that the break shows
if ! grep -q "^  [0-9]* registers, insertion" "$work/tree.log" || grep -q "error: skew of core_clk" "$work/tree.log"; then
    echo "FAIL: the real tree gives no core_clk skew within the target, so the break cannot be shown"
    exit 1
fi
if ! grep -q "^check core_clk: FAIL" "$work/moved.log" || ! grep -q "error: skew of core_clk is" "$work/moved.log"; then
    echo "FAIL: the moved layout did not fail in core_clk on its skew"
    exit 1
fi
echo "the moved layout fails in core_clk on its skew, as it should"

echo "PASS: the clock tree check fails without a layout and on the moved clock pin"
