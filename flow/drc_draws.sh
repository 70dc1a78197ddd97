#!/usr/bin/env bash
# Background DRC draws of the metal-only change

set -u
cd "$(dirname "$0")/.."

config=${DRC_CONFIG:-signoff/psaltery_tte_compact_eco.toml}
out_root=${DRC_OUT:-build/compact_eco/signoff}
jobs=${DRC_JOBS:-3}
dry_run=${DRC_DRY_RUN:-0}

if [ $# -eq 0 ]; then
    echo "usage: flow/drc_draws.sh SEED... (DRC_JOBS=$jobs cores a run, folders in $out_root)"
    exit 2
fi
if [ ! -r "$config" ]; then
    echo "FAIL: no sign-off configuration $config"
    exit 1
fi
mkdir -p "$out_root"

started=0
for seed in "$@"; do
    case $seed in
        '' | *[!0-9]*)
            echo "FAIL: seed '$seed' is not a whole number"
            exit 1
            ;;
    esac
    out=$out_root/drc_seed_$seed
    log=$out.log

    # Leave a seed alone while its run still holds the folder, so that its log is kept
    if [ -e "$out/.signoff" ] && ! flock -n -s "$out/.signoff" true; then
        echo "seed $seed: a run still holds $out, not started again"
        continue
    fi

    # Start the run in a process group of its own, which kill -- -PID stops with its deck jobs
    command="signoff run $config --only drc --seed $seed -j $jobs --out $out"
    if [ "$dry_run" = 1 ]; then
        echo "seed $seed: would run $command, log $log"
        continue
    fi
    printf 'seed %s\n%s\nstarted %s\n' "$seed" "$command" "$(date '+%F %T')" > "$log"
    setsid bash -c "$command; echo \"exit \$? at \$(date '+%F %T')\"" >> "$log" 2>&1 < /dev/null &
    echo $! > "$out.pid"
    echo "seed $seed: started as process group $!, log $log"
    started=$((started + 1))
done
echo "started $started drc runs of $jobs cores each"
