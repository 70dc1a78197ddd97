#!/usr/bin/env bash
# Spare census on broken netlists

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$repo/build/compact_eco/11_metal_eco.v}
used=${2:-7}
work=$(mktemp -d /tmp/spare_census_bad_input.XXXXXX)
trap 'rm -rf "$work"' EXIT
if [ ! -r "$netlist" ]; then
    echo "FAIL: no netlist at $netlist"
    exit 1
fi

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
if ! python3 "$repo/checks/spare_census.py" "$netlist" --used "$used" > "$work/census.log"; then
    cat "$work/census.log"
    echo "FAIL: the spare census fails on $netlist itself"
    exit 1
fi

# Leave an input of a spare gate open, leave a used spare's output driving nothing and miscount the used cells
perl -0pe 's/(spare_\d+_nand \(\.A\([^)]*\)),\s*\.B\([^)]*\)/$1/' "$netlist" > "$work/open_input.v"
expect_failure "a spare NAND2 has an open input" "is left open" "$work/open_input.v"
perl -0pe 's/\.Y\(miss_tunnel_report\)\)/.Y(miss_tunnel_nowhere))/' "$netlist" > "$work/no_load.v"
expect_failure "a used spare drives nothing" "drives nothing" "$work/no_load.v"
expect_failure "one spare cell more is claimed than used" "spare cells are used, not" "$netlist" --used $((used + 1))
echo "PASS: the spare census fails on every broken netlist"
