#!/usr/bin/env bash
# Bench runs against mutants of the MISS_TUNNEL change

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source "$repo/tests/patched_rtl.sh"
patched=$repo/build/compact_eco/src
work_root=${SIM_BUILD:-$repo/build/compact_eco/simchecks}/miss_tunnel_mutants
runs=(registers near-miss core-reset register-reset workload)
mutants=(
    "miss_tunnel_no_reset:the core reset leaves MISS_TUNNEL set"
    "miss_tunnel_register_reset:the register reset clears MISS_TUNNEL"
    "miss_tunnel_no_readback:CTRL reads MISS_TUNNEL as 0"
    "miss_tunnel_any_write:every core write loads MISS_TUNNEL"
    "miss_tunnel_no_lookup_term:packets without a lookup report a tunnel type"
    "miss_tunnel_no_terminated_term:hits report a tunnel type only with MISS_TUNNEL set"
)

if [ ! -f "$patched/patched" ]; then
    echo "FAIL: no patched sources in $patched (make GRADE=compact_eco patched_sources)"
    exit 1
fi

# Take the RTL files in the order of the design description
rtl_names=$(python3 -c 'import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.basename(path))' "$repo/design_compact_eco.json") || exit 1

# Build the bench on the RTL copy in a work folder
build_bench() {
    local work=$1
    local sources=()
    local file
    for file in $rtl_names; do
        sources+=("$work/rtl/$file")
    done
    echo "building the bench on $work/rtl"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
        -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" --Mdir "$work/obj" --top-module tte_tb -o bench \
        "$repo"/tb/models/*.v "${sources[@]}" "$patched/model/tte_model.sv" "$patched/tb/tte_tb.sv" \
        > "$work/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
        grep -m 5 '%Error' "$work/build.log"
        echo "FAIL: the bench does not build on $work/rtl (see $work/build.log)"
        exit 1
    fi
}

# Run one bench run, four at a time, and leave its verdict in a file beside its log
start_run() {
    local work=$1
    local run=$2
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    (
        cd "$repo" && timeout 300 "$work/obj/bench" +verilator+seed+1 "+test=$run" +period_ns=0.941 \
            > "$work/$run.log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$work/$run.log" && ! grep -q 'BENCH FAIL' "$work/$run.log"; then
            echo pass > "$work/$run.verdict"
        else
            echo fail > "$work/$run.verdict"
        fi
    ) &
}

# Run every run on one copy and list the runs that failed
run_all() {
    local work=$1
    for run in "${runs[@]}"; do
        start_run "$work" "$run"
    done
    wait
    failed=()
    for run in "${runs[@]}"; do
        if [ "$(cat "$work/$run.verdict" 2>/dev/null)" != pass ]; then
            failed+=("$run")
        fi
    done
}

# Pass the intact patched RTL first, since a failing bench would catch every mutant
work=$work_root/intact
rm -rf "$work"
mkdir -p "$work"
cp -r "$patched/rtl" "$work/rtl"
build_bench "$work"
run_all "$work"
if [ ${#failed[@]} -ne 0 ]; then
    echo "FAIL: the bench fails on the intact patched RTL in ${failed[*]} (see $work)"
    exit 1
fi
echo "intact patched RTL: all ${#runs[@]} runs pass"

# Apply each mutant to a copy of the patched RTL and run the bench on it
survivors=()
for entry in "${mutants[@]}"; do
    name=${entry%%:*}
    fault=${entry#*:}
    work=$work_root/$name
    copy_patched_rtl "$work" "$repo/tests/cases/$name.patch" "$patched/rtl"
    build_bench "$work"
    run_all "$work"
    if [ ${#failed[@]} -eq 0 ]; then
        echo "mutant $name ($fault): SURVIVED"
        survivors+=("$name")
    else
        echo "mutant $name ($fault): caught by ${failed[*]}"
        for run in "${failed[@]}"; do
            grep -m 1 '^ERROR' "$work/$run.log" | sed "s/^/  $run: /"
        done
    fi
done

if [ ${#survivors[@]} -ne 0 ]; then
    echo "FAIL: ${#survivors[@]} of ${#mutants[@]} mutants survived: ${survivors[*]}"
    exit 1
fi
echo "PASS: the bench catches all ${#mutants[@]} mutants of the MISS_TUNNEL change"
