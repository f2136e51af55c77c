#!/usr/bin/env bash
# Placer seed trials of the clock structure, side by side
set -u -o pipefail

mkdir -p "$SEED_BUILD"
pids=()
for seed in $SEEDS; do
    make --no-print-directory groute BUILD="$SEED_BUILD/seed$seed" PLACE_SEED="$seed" \
        NUM_CORES="$SEED_THREADS" > "$SEED_BUILD/seed$seed.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
if [ "$status" -ne 0 ]; then
    tail -n 3 "$SEED_BUILD"/seed*.log
    echo "seed-trials: a seed failed to reach global route"
    exit 1
fi

# figures of each seed
field() {
    grep -E "$1" "$2" | head -1 | awk "{print \$$3}"
}
table="$SEED_BUILD/seeds.txt"
printf '%-5s %9s %7s %9s %7s %9s %8s %9s %9s %9s\n' seed "ins ss" "skew ss" "ins ff" "skew ff" "clock mW" "overflow" repaired "setup ss" "hold ff" > "$table"
for seed in $SEEDS; do
    build="$SEED_BUILD/seed$seed"
    own="$build/own"
    make --no-print-directory clock-report BUILD="$build" OWN_BUILD="$own" > "$build/clock.log" 2>&1 || status=1
    make --no-print-directory tree-power BUILD="$build" OWN_BUILD="$own" > "$build/power.log" 2>&1 || status=1
    clock="$own/clock.txt"
    ss=$(awk '/^Clock trees at ss_100C_1v60/{on=1} on && $1=="core_clk"{print $4, $6; exit}' "$clock")
    ff=$(awk '/^Clock trees at ff_n40C_1v95/{on=1} on && $1=="core_clk"{print $4, $6; exit}' "$clock")
    power=$(field '^INFO tree_power' "$build/power.log" 6)
    overflow=$(field '^total' "$build/reports/groute_overflow.txt" 7)
    repaired=$(field '^overflow' "$build/reports/groute_timing.txt" 2)
    setup=$(awk '$1=="setup" && $2=="ss_100C_1v60" && $3!="TNS"{print $NF}' "$build/reports/groute_timing.txt" | sort -g | head -1)
    hold=$(awk '$1=="hold" && $2 ~ /ff_n40C_1v95$/ && $3!="TNS"{print $NF}' "$build/reports/groute_timing.txt" | sort -g | head -1)
    for value in "$ss" "$ff" "$power" "$overflow" "$repaired" "$setup" "$hold"; do
        [ -n "$value" ] || { echo "seed-trials: seed $seed lacks a figure"; status=1; }
    done
    printf '%-5s %9s %7s %9s %7s %9s %8s %9s %9s %9s\n' "$seed" $ss $ff "$power" "$overflow" "$repaired" "$setup" "$hold" >> "$table"
done
cat "$table"
exit $status
