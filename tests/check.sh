#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
passed=0
failed=0
failures=()

# Run one make target, keeping its log, and count its result
run_step() {
    local name=$1
    shift
    local log=build/logs/check_$name.log
    echo "check $name: started $(date +%T)"
    if make --no-print-directory "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "check $name: passed $(date +%T)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAILED $(date +%T), last lines of $log:"
        tail -25 "$log"
    fi
}

# Start the function checks beside the flow, since they share nothing
echo "check function: started $(date +%T)"
make --no-print-directory function > build/logs/check_function.log 2>&1 &
function_job=$!

run_step four_state four_state
run_step four_state_bad_input four_state_bad_input
run_step result_gate result_gate_check
run_step result_gate_bad_input result_gate_bad_input
run_step winner_check winner_check
run_step winner_check_bad_input winner_check_bad_input
run_step served_check served_check
run_step served_check_bad_input served_check_bad_input
run_step layout detail_place picture
run_step equivalence equivalence
run_step scan_shift scan_shift
run_step scan_shift_broken scan_shift_broken
run_step floorplan floorplan_check
run_step floorplan_bad_input floorplan_check_test
run_step vt_share vt_check
run_step vt_share_bad_input vt_check_test
run_step banned_cells banned_cells
run_step banned_cells_bad_input banned_cells_test
run_step early early
run_step fast_bench GRADE=fast function FUNCTION_CHECKS=lock,design,bench
run_step fast_layout GRADE=fast detail_place
run_step fast_floorplan GRADE=fast floorplan_check
run_step fast_early GRADE=fast early

# Collect the function checks
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "check function: passed $(date +%T)"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "check function: FAILED $(date +%T), last lines of build/logs/check_function.log:"
    tail -25 build/logs/check_function.log
fi

echo "failed checks: ${failures[*]:-none}"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
