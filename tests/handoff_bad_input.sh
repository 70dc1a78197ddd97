#!/usr/bin/env bash
# Hand-off read-back on broken views

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
views=${HANDOFF_VIEWS:-$repo/build/handoff/frozen}
layout_def=${HANDOFF_DEF:-$repo/build/10_final.def}
read -r -a make_command <<< "${MAKE:-make}"
work=$(mktemp -d "/tmp/handoff_bad_input.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# Stop unless the views have been built
if [ ! -r "$views/psaltery_tte.lef" ] || [ ! -r "$layout_def" ]; then
    echo "FAIL: no hand-off views in $views or no layout at $layout_def (run make handoff first)"
    exit 1
fi

views=$(realpath "$views")
layout_def=$(realpath "$layout_def")

# Link every view of the intact set into a new folder
link_views() {
    local name=$1
    mkdir -p "$work/$name"
    for path in "$views"/psaltery_tte*; do
        ln -s "$path" "$work/$name/$(basename "$path")"
    done
}

# Read one folder of views back, keeping the log
read_back() {
    local name=$1
    echo "reading back the $name views"
    (cd "$repo" && "${make_command[@]}" --no-print-directory handoff_read_back \
        HANDOFF_VIEWS="$work/$name" HANDOFF_DEF="$layout_def") > "$work/$name.log" 2>&1
}

# Pass only when the broken views fail with a line matching the message
expect_failure() {
    local name=$1
    local message=$2
    if read_back "$name"; then
        echo "FAIL: the $name views passed the read-back"
        failures=$((failures + 1))
    elif ! grep -q -E "$message" "$work/$name.log"; then
        echo "FAIL: the $name views failed without '$message'"
        tail -5 "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "ok: the $name views failed"
        grep -E "$message" "$work/$name.log" | head -2 | sed 's/^/    /'
    fi
}

# Replace one view of a new linked set with a copy cut to its first half
cut_view() {
    local name=$1
    local view=$2
    link_views "$name"
    rm "$work/$name/$view"
    local lines
    lines=$(wc -l < "$views/$view")
    head -n $((lines / 2)) "$views/$view" > "$work/$name/$view"
}

# Read the intact views back
link_views intact
if read_back intact && grep -q '^Read-back: PASS' "$work/intact.log" && grep -q '^GDS read-back: PASS' "$work/intact.log"; then
    echo "ok: the intact views passed"
else
    echo "FAIL: the intact views did not pass"
    tail -10 "$work/intact.log"
    failures=$((failures + 1))
fi

# Cut the abstract in half
cut_view short_abstract psaltery_tte.lef
expect_failure short_abstract '^Error: psaltery_tte\.lef'

# Delete the core clock from the functional constraints
link_views no_core_clock
rm "$work/no_core_clock/psaltery_tte_func.sdc"
grep -v '^create_clock -name core_clk ' "$views/psaltery_tte_func.sdc" > "$work/no_core_clock/psaltery_tte_func.sdc"
expect_failure no_core_clock '^Error: psaltery_tte_func\.sdc'

# Cut the typical timing model in half
cut_view short_model psaltery_tte_TT.lib
expect_failure short_model '^Error: psaltery_tte_TT\.lib'

# Delete the first cell of the netlist
link_views missing_cell
rm "$work/missing_cell/psaltery_tte.v"
awk '!done && /^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ /{skip = 1; done = 1} !skip{print} skip && /\);/{skip = 0}' \
    "$views/psaltery_tte.v" > "$work/missing_cell/psaltery_tte.v"
expect_failure missing_cell '^Error: the read-back of .* gave the messages above'

# Add a file and a variable to the shift constraints
link_views shift_source
rm "$work/shift_source/psaltery_tte_shift.sdc"
{ cat "$views/psaltery_tte_shift.sdc"; echo "source constraints/crossings.sdc"; } > "$work/shift_source/psaltery_tte_shift.sdc"
expect_failure shift_source '^Error: psaltery_tte_shift\.sdc sources a file'
link_views shift_variable
rm "$work/shift_variable/psaltery_tte_shift.sdc"
{ cat "$views/psaltery_tte_shift.sdc"; echo 'set_load -pin_load $load [get_ports {cls_tvalid}]'; } \
    > "$work/shift_variable/psaltery_tte_shift.sdc"
expect_failure shift_variable '^Error: psaltery_tte_shift\.sdc uses a variable'

# Cut the fast corner's parasitics in half
cut_view short_parasitics psaltery_tte_FF.spef
expect_failure short_parasitics '^Error: psaltery_tte_FF\.spef'

# Cut the GDS to its first megabyte
link_views short_gds
rm "$work/short_gds/psaltery_tte.gds"
head -c 1000000 "$views/psaltery_tte.gds" > "$work/short_gds/psaltery_tte.gds"
expect_failure short_gds '^Error: the GDS'

if [ "$failures" -ne 0 ]; then
    echo "handoff bad input test: FAIL ($failures)"
    exit 1
fi
echo "handoff bad input test: PASS"
