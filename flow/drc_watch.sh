#!/usr/bin/env bash
# Keep DRC draws of the metal-only change going in the background, one seed after another, until no changed window
# is left undrawn or the last seed has been drawn.
#
# usage: flow/drc_watch.sh FIRST_SEED LAST_SEED [RUNS_AT_ONCE]
#
# Each seed runs `signoff run ... --only drc --seed N` through flow/drc_draws.sh. Once a running draw has cut its
# windows, checks/changed_windows.py --running says whether the cut holds a changed window that no passing run has
# drawn; if it holds none, the draw is stopped there, since it could not lower the figure, and its folder moves to
# signoff/stopped/ with its log, where the figure does not read it. Every seed that was started is written to
# signoff/drc_watch.txt with its outcome: passed, failed, or stopped after its cut.

set -u
cd "$(dirname "$0")/.."

first=${1:?first seed}
last=${2:?last seed}
at_once=${3:-2}
out_root=${DRC_OUT:-build/compact_eco/signoff}
layout=${DRC_LAYOUT:-build/compact_eco/11_metal_eco.def}
start=${DRC_START:-build/compact/10_final.def}
nets=${DRC_NETS:-build/compact_eco/reports/changed_nets.txt}
lef=${DRC_LEF:-build/compact_eco/kit_update/lef/asap7_tech_1x_201209.lef}
release_run=${DRC_RELEASE_RUN:-}
python=${PYTHON_EXE:-python3}
table=$out_root/drc_watch.txt
mkdir -p "$out_root/stopped"
for file in "$layout" "$start" "$nets" "$lef"; do
    [ -r "$file" ] || { echo "FAIL: cannot read $file"; exit 1; }
done

# The finished runs that the figure reads: the draws and, once it has finished, the release run's drc
finished_runs() {
    local folder
    for folder in "$out_root"/drc_seed_*/ $release_run; do
        folder=${folder%/}
        [ -d "$folder" ] || continue
        if [ -e "$folder/.signoff" ] && ! flock -n -s "$folder/.signoff" true; then
            continue
        fi
        [ -f "$folder/report.json" ] && echo "$folder"
    done
}

figure() {
    # shellcheck disable=SC2046
    "$python" checks/changed_windows.py -j 2 --start "$start" --lef "$lef" "$layout" "$nets" $(finished_runs) "$@"
}

running() {
    local folder
    for folder in "$out_root"/drc_seed_*.pid; do
        folder=${folder%.pid}
        [ -f "$folder.pid" ] && kill -0 "$(cat "$folder.pid")" 2>/dev/null && echo "$folder"
    done
}

note() {
    echo "$(date '+%F %T') $*" | tee -a "$table"
}

seed=$first
note "watch: seeds $first to $last, $at_once at a time"
while true; do
    # Judge each running draw's cut
    for folder in $(running); do
        figure --running "$folder" > "$folder.judge" 2>&1
        status=$?
        case $status in
            0 | 2) ;;
            3)
                pid=$(cat "$folder.pid")
                kill -- -"$pid" 2>/dev/null
                sleep 5
                name=$(basename "$folder")
                rm -rf "$out_root/stopped/$name"
                mv "$folder" "$out_root/stopped/$name"
                mv "$folder.log" "$folder.judge" "$folder.pid" "$out_root/stopped/" 2>/dev/null
                note "$name stopped after its cut: it holds no changed window that is not yet drawn"
                ;;
            *)
                note "$(basename "$folder") could not be judged (exit $status), left running"
                ;;
        esac
    done

    # Write down the draws that ended since the last look
    for folder in $(finished_runs); do
        name=$(basename "$folder")
        case $name in drc_seed_*) ;; *) continue ;; esac
        grep -q " $name ended" "$table" 2>/dev/null && continue
        note "$name ended: $(tail -n 2 "$folder.log" | head -n 1)"
    done

    # Stop when no changed window is left, or when every seed has been started and has ended
    figure > "$out_root/drc_watch_figure.txt" 2>&1
    undrawn=$(sed -n 's/^changed windows not drawn \([0-9]*\) of.*/\1/p' "$out_root/drc_watch_figure.txt")
    if [ "$undrawn" = 0 ]; then
        note "watch: no changed window is left undrawn"
        break
    fi
    count=$(running | wc -l)
    if [ "$seed" -gt "$last" ] && [ "$count" = 0 ]; then
        note "watch: seeds $first to $last have run; changed windows not drawn: ${undrawn:-unread}"
        break
    fi
    while [ "$count" -lt "$at_once" ] && [ "$seed" -le "$last" ]; do
        flow/drc_draws.sh "$seed" > /dev/null
        note "drc_seed_$seed started"
        seed=$((seed + 1))
        count=$((count + 1))
    done
    sleep 60
done
