#!/bin/bash
# Full-rate runs at the pins, side by side, judged by fullrate_summary.py into build/fullrate/summary.md
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
length_us=${LENGTH_US:-10000}
runs=${RUNS:-line sram storm keys clock}
out=$root/build/fullrate
bin=${BIN:-$root/build/tb/obj/Vtb_top}
limit=${LIMIT_S:-14400}

mkdir -p "$out/cases" "$out/logs"
rm -f "$out"/logs/*.log "$out"/logs/*.status "$out/summary.md"

# shellcheck disable=SC2086
if ! "$out/gen_fullrate" "$out/cases" "$length_us" $runs; then
    echo "FAIL the scenario generator failed"
    echo "0 passed, 1 failed"
    exit 1
fi

# The watchdog is set well past the traffic, whose settling is bounded by +settle
timeout_us=$(( length_us * 3 + 20000 ))
for run in $runs; do
    (
        start=$SECONDS
        cd "$root" && timeout "$limit" "$bin" +scn="build/fullrate/cases/fullrate_$run.scn" +settle=3000000 \
            +timeout_us=$timeout_us > "$out/logs/$run.log" 2>&1
        echo "$? $((SECONDS - start))" > "$out/logs/$run.status"
    ) &
    echo "$run: pid $! log $out/logs/$run.log"
done
wait

python3 "$here/fullrate_summary.py" --out "$out" --length-us "$length_us" --root "$root" $runs
