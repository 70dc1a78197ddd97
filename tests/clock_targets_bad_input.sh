#!/usr/bin/env bash
# Clock tree check on a tree with one register moved to the clock port

source "$(dirname "$0")/bad_input_common.sh"

clock_tree_def=${CLOCK_TREE_DEF:-$repo/build/7_clock_tree.def}
check_script=clock_targets.tcl
check_variable=CLOCK_TREE_DEF
check_environment=(CLOCK_SPEF=)
report_lines='^(check |clock tree check|  error|  [0-9]+ registers)'

require_layout "$clock_tree_def" "clock tree layout"
cp "$clock_tree_def" "$work/tree.def"

# Check that a missing layout fails
echo "running the clock tree check without a layout"
if run_script missing; then
    echo "FAIL: the check passed without a layout"
    exit 1
fi
echo "report of the missing layout:"
show_report missing
confirm_failure missing design "cannot read"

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
run_script tree &
tree_job=$!
run_script moved
wait "$tree_job"
for name in tree moved; do
    echo "report of the $name layout:"
    show_report "$name"
done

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
