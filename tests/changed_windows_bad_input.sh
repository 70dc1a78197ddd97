#!/usr/bin/env bash
# Changed windows figure on broken run folders and net lists

source "$(dirname "$0")/bad_input_common.sh"

def=${CHANGED_WINDOWS_DEF:-$repo/build/compact/10_final.def}
run=${CHANGED_WINDOWS_RUN:-$repo/build/signoff/psaltery_tte_compact}
nets=${CHANGED_WINDOWS_NETS:-$repo/tests/cases/changed_windows_nets.txt}
python=${PYTHON_EXE:-python3}
figure="$python $repo/checks/changed_windows.py -j 4"
require_layout "$def" DEF
require_layout "$run/report.json" "drc run"

# Run the figure on one case, keeping its log
run_figure() {
    local name=$1
    shift
    echo "counting the changed windows of the $name case"
    $figure "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^(changed windows not drawn|error:|[a-z ]+ +[0-9-]+  (yes|no) )|its cut holds|still cutting' "$work/$name.log" | head -8
    return $status
}

# Figure of a log, as "N of M"
figure_of() {
    sed -n 's/^changed windows not drawn \([0-9]* of [0-9]*\)$/\1/p' "$work/$1.log"
}

# Pass only when the case exits 1 with a line matching the message
expect_error() {
    local name=$1
    local message=$2
    shift 2
    run_figure "$name" "$@"
    local status=$?
    if [ $status -ne 1 ] || ! grep -q "^error: .*$message" "$work/$name.log"; then
        echo "FAIL: the $name case gave exit $status, not an error with '$message'"
        exit 1
    fi
    echo "the $name case is an error, as it should be"
}

# Pass only when the case counts every changed window as not drawn and lists its run as not counted
expect_none_drawn() {
    local name=$1
    local state=$2
    shift 2
    if ! run_figure "$name" "$@"; then
        echo "FAIL: the $name case did not run"
        exit 1
    fi
    local counted
    counted=$(figure_of "$name")
    if [ "${counted%% of *}" != "${counted##* of }" ] || ! grep -qE "^$state +- +no " "$work/$name.log"; then
        echo "FAIL: the $name case gave '$counted' and did not list its run as $state"
        exit 1
    fi
    echo "the $name case counts no window as drawn, as it should"
}

# Make a run folder that shares the real cuts, with a report written by a Python expression on 'report'
make_folder() {
    local name=$1
    local edit=$2
    mkdir -p "$work/$name/drc"
    ln -s "$run"/drc/window* "$work/$name/drc/"
    touch "$work/$name/.signoff"
    if [ -n "$edit" ]; then
        "$python" -c "import json, sys
report = json.load(open(sys.argv[1]))
$edit
json.dump(report, open(sys.argv[2], 'w'))" "$run/report.json" "$work/$name/report.json"
    fi
}

# Count the stand-in nets against the real run
if ! run_figure real "$def" "$nets" "$run"; then
    echo "FAIL: the figure does not run on $run"
    cat "$work/real.log"
    exit 1
fi
sed -n '/^column/,/^changed windows/p' "$work/real.log"
real=$(figure_of real)
if [ -z "$real" ] || [ "${real%% of *}" = "${real##* of }" ] || [ "${real%% of *}" = 0 ]; then
    echo "FAIL: the real run should draw some but not all of the stand-in windows, and gave '$real'"
    exit 1
fi

# Refuse net lists with a name that the DEF lacks and with a net that has no routing
expect_error unknown_net "are not nets of" "$def" "$repo/tests/cases/changed_windows_unknown_net.txt" "$run"
expect_error unrouted_net "has no routing" "$def" "$repo/tests/cases/changed_windows_unrouted_net.txt" "$run"

# Count nothing from a run whose drc check failed or that drew another layout
make_folder drc_failed 'report["checks"]["drc"]["status"] = "fail"'
expect_none_drawn drc_failed fail "$def" "$nets" "$work/drc_failed"
make_folder other_layout 'report["inputs"] = {name: "0" * 64 for name in report["inputs"]}'
expect_none_drawn other_layout "another layout" "$def" "$nets" "$work/other_layout"

# Refuse folders without a report, without a drc check, with a cut missing and with a cut that is no stream file
make_folder no_report ''
expect_error no_report "has no report.json" "$def" "$nets" "$run" "$work/no_report"
make_folder no_drc 'del report["checks"]["drc"]'
expect_error no_drc "holds no drc check" "$def" "$nets" "$work/no_drc"
make_folder missing_cut 'pass'
rm "$work/missing_cut/drc/window5.gds"
expect_error missing_cut "window cuts" "$def" "$nets" "$work/missing_cut"
make_folder broken_cut 'pass'
rm "$work/broken_cut/drc/window7.gds"
echo "not a stream file" > "$work/broken_cut/drc/window7.gds"
expect_error broken_cut "window7.gds" "$def" "$nets" "$work/broken_cut"

# Refuse a folder in which two cuts come from one window
make_folder twice_cut 'pass'
ln -sf "$run/drc/window3.gds" "$work/twice_cut/drc/window4.gds"
expect_error twice_cut "cut from the same window" "$def" "$nets" "$work/twice_cut"

# Hold a folder as a run does, and count it as running
make_folder running ''
"$python" -c "import fcntl, sys, time
mark = open(sys.argv[1])
fcntl.flock(mark, fcntl.LOCK_EX)
open(sys.argv[2], 'w').close()
time.sleep(120)" "$work/running/.signoff" "$work/running.held" &
holder=$!
trap 'kill $holder 2>/dev/null; rm -rf "$work"' EXIT
for _ in $(seq 50); do
    [ -e "$work/running.held" ] && break
    sleep 0.1
done
expect_none_drawn running running "$def" "$nets" "$work/running"

# Judge the running cut alone, where it helps, and beside the real run, where it draws nothing new
run_figure running_alone "$def" "$nets" --running "$work/running"
status=$?
if [ $status -ne 0 ] || ! grep -q "its cut holds [1-9][0-9]* changed windows not yet drawn" "$work/running_alone.log"; then
    echo "FAIL: a running cut with the real run's windows should help when no run has passed (exit $status)"
    exit 1
fi
run_figure running_beside "$def" "$nets" "$run" --running "$work/running"
status=$?
if [ $status -ne 3 ] || ! grep -q "its cut holds no changed window" "$work/running_beside.log"; then
    echo "FAIL: a running cut equal to a passing run's should not help (exit $status)"
    exit 1
fi
echo "the running cut helps alone and not beside the real run, as it should"
kill $holder 2>/dev/null

# Ask for every window drawn, and fail while one is not
run_figure strict --fail-undrawn "$def" "$nets" "$run"
if [ $? -ne 1 ]; then
    echo "FAIL: --fail-undrawn passed with $real windows not drawn"
    exit 1
fi
echo "--fail-undrawn fails with $real windows not drawn, as it should"

# Count nothing that a start layout already holds, and refuse a start layout of another die
run_figure kept --start "$def" "$def" "$nets" "$run"
if [ "$(figure_of kept)" != "0 of 0" ]; then
    echo "FAIL: with the layout as its own start, the figure gave '$(figure_of kept)', not 0 of 0"
    exit 1
fi
echo "with the layout as its own start, no window counts, as it should"
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 100000 100000 ) ;/' "$def" > "$work/other_die.def"
expect_error other_die "another die" --start "$work/other_die.def" "$def" "$nets" "$run"

echo "PASS: the changed windows figure refuses or discounts all thirteen broken inputs (real run: $real not drawn)"
