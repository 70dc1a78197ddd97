#!/usr/bin/env bash
# Spare census on broken netlists

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$repo/build/compact_eco/11_metal_eco.v}
used=${2:-9}
renamed=${3:-$repo/build/compact_eco/reports/renamed_cells.txt}
work=$(mktemp -d /tmp/spare_census_bad_input.XXXXXX)
trap 'rm -rf "$work"' EXIT
for input in "$netlist" "$renamed"; do
    if [ ! -r "$input" ]; then
        echo "FAIL: no file at $input"
        exit 1
    fi
done

# Run the census on one netlist, which must fail with the given error
expect_failure() {
    local name=$1
    local error=$2
    shift 2
    echo "running the spare census on a netlist in which $name"
    if python3 "$repo/checks/spare_census.py" "$@" > "$work/census.log" 2>&1; then
        echo "FAIL: the spare census passed a netlist in which $name"
        exit 1
    fi
    grep 'error:' "$work/census.log" | head -3
    if ! grep -q "error: .*$error" "$work/census.log"; then
        echo "FAIL: the spare census failed, but not on '$error'"
        exit 1
    fi
}

# Check that the netlist itself passes
if ! python3 "$repo/checks/spare_census.py" "$netlist" --used "$used" --renamed "$renamed" > "$work/census.log"; then
    cat "$work/census.log"
    echo "FAIL: the spare census fails on $netlist itself"
    exit 1
fi

# Leave an input of a spare gate open, leave a used spare's output driving nothing, miscount the used cells and
# name a renamed spare that the netlist lacks
perl -0pe 's/(spare_\d+_nand \(\.A\([^)]*\)),\s*\.B\([^)]*\)/$1/' "$netlist" > "$work/open_input.v"
expect_failure "a spare NAND2 has an open input" "is left open" "$work/open_input.v" --renamed "$renamed"
perl -0pe 's/\.Y\(miss_tunnel_report\)\)/.Y(miss_tunnel_nowhere))/' "$netlist" > "$work/no_load.v"
expect_failure "a used spare drives nothing" "drives nothing" "$work/no_load.v" --renamed "$renamed"
expect_failure "one spare cell more is claimed than used" "spare cells are used, not" "$netlist" --used $((used + 1)) \
    --renamed "$renamed"
echo "spare_0_flop u_nowhere/renamed_flop" > "$work/renamed.txt"
expect_failure "a renamed spare is not in the netlist" "was not renamed" "$netlist" --renamed "$work/renamed.txt"
echo "PASS: the spare census fails on every broken netlist"
