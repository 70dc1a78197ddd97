#!/usr/bin/env bash
# Scan shift check on a broken chain

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$repo/build/6_detail_place.v}
work=${SIM_BUILD:-$repo/build/simchecks}/scan_shift_broken
cut_flop=${CUT_FLOP:-5000}

if [ ! -r "$netlist" ]; then
    echo "FAIL: no placed netlist at $netlist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/placed.v"

# Tie the scan input of one scan flop low, which cuts its chain there
perl -pe 'BEGIN { $cut = shift } if (/^\s*SDF\w+\s+(\S+)/) { $name = $1; $count++ }
    if ($count == $cut && s/\.SI\([^()]*\)/.SI(1\x27b0)/) { print STDERR "cut the scan input of $name\n"; $count++ }' \
    "$cut_flop" "$work/placed.v" > "$work/broken.v"
if cmp -s "$work/placed.v" "$work/broken.v"; then
    echo "FAIL: no scan input was cut"
    exit 1
fi

# Run the check on the broken copy with the chains traced from the intact one
echo "running the scan shift check on the broken copy"
make -C "$repo" --no-print-directory scan_shift SCAN_NETLIST="$work/broken.v" SCAN_REFERENCE="$work/placed.v" \
    SIM_BUILD="$work/build" > "$work/check.log" 2>&1
status=$?
grep -E '^chain .*FAIL|^scan shift check' "$work/check.log"
if [ "$status" -eq 0 ]; then
    echo "FAIL: the scan shift check passed a broken chain"
    exit 1
fi
if ! grep -q '^scan shift check: FAIL, 1 of 16 chains' "$work/check.log"; then
    echo "FAIL: the scan shift check did not fail on exactly one chain (see $work/check.log)"
    exit 1
fi
echo "PASS: the scan shift check fails on the cut chain"
