#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
passed=0
failed=0
failures=()
declare -A jobs

# Count one step's result, showing the end of its log when it failed
count_step() {
    local name=$1
    local status=$2
    local log=build/logs/check_$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "check $name: passed $(date +%T)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAILED $(date +%T), last lines of $log:"
        tail -25 "$log"
    fi
}

# Run one make target, keeping its log, and count its result
run_step() {
    local name=$1
    shift
    echo "check $name: started $(date +%T)"
    make --no-print-directory "$@" > "build/logs/check_$name.log" 2>&1
    count_step "$name" $?
}

# Start one make target in the background, and collect it later
start_step() {
    local name=$1
    shift
    echo "check $name: started in the background $(date +%T)"
    make --no-print-directory "$@" > "build/logs/check_$name.log" 2>&1 &
    jobs[$name]=$!
}

collect_step() {
    local name=$1
    wait "${jobs[$name]}"
    count_step "$name" $?
}

# Apply the MISS_TUNNEL patches to copies of the sources first, so that no two steps below apply them at once
run_step compact_eco_sources GRADE=compact_eco patched_sources

# Place the four levels side by side, each in its own build folder, while the RTL checks run
start_step layout detail_place picture
start_step fast_layout GRADE=fast detail_place
start_step compact_layout GRADE=compact detail_place
start_step compact_eco_layout GRADE=compact_eco detail_place
run_step four_state four_state
run_step four_state_bad_input four_state_bad_input
run_step compact_eco_four_state GRADE=compact_eco four_state
run_step compact_eco_four_state_bad_input GRADE=compact_eco four_state_bad_input
run_step result_gate result_gate_check
run_step result_gate_bad_input result_gate_bad_input
run_step winner_check winner_check
run_step winner_check_bad_input winner_check_bad_input
run_step served_check served_check
run_step served_check_bad_input served_check_bad_input
collect_step layout
collect_step fast_layout
collect_step compact_layout
collect_step compact_eco_layout

# Run the function checks beside the checks of the placed layouts
start_step function function
run_step equivalence equivalence
run_step scan_shift scan_shift
run_step scan_shift_broken scan_shift_broken
run_step floorplan floorplan_check
run_step floorplan_bad_input floorplan_check_test
run_step vt_share vt_check
run_step vt_share_bad_input vt_check_test
run_step banned_cells banned_cells
run_step banned_cells_bad_input banned_cells_test
run_step fast_floorplan GRADE=fast floorplan_check
run_step compact_floorplan GRADE=compact floorplan_check
run_step compact_floorplan_bad_input GRADE=compact floorplan_check_test
run_step compact_eco_floorplan GRADE=compact_eco floorplan_check
collect_step function

# Run the early sign-off of each level side by side, and the benches of the grade and of MISS_TUNNEL beside them
start_step early early SIGNOFF_CORES=4
start_step fast_early GRADE=fast early SIGNOFF_CORES=4
start_step compact_early GRADE=compact early SIGNOFF_CORES=4
start_step compact_eco_early GRADE=compact_eco early SIGNOFF_CORES=3
run_step fast_bench GRADE=fast function FUNCTION_CHECKS=lock,design,bench SIGNOFF_CORES=3
run_step compact_eco_bench GRADE=compact_eco function FUNCTION_CHECKS=lock,design,bench SIGNOFF_CORES=3
collect_step early
collect_step fast_early
collect_step compact_early
collect_step compact_eco_early

echo "failed checks: ${failures[*]:-none}"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
