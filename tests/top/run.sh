#!/bin/bash
# Runs the cases of a list on the Verilator testbench, several at a time, and adds up their tallies
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
list=$here/${1:?usage: run.sh LIST}
bin=${BIN:-$root/build/tb/obj/Vtb_top}
logs=$root/build/tb/logs/$(basename "$list" .list)
jobs=${JOBS:-12}

passed=0
failed=0
if [ ! -x "$bin" ]; then
    echo "FAIL testbench binary $bin is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ ! -f "$list" ]; then
    echo "FAIL list $list is missing"
    echo "0 passed, 1 failed"
    exit 1
fi
mkdir -p "$logs"
rm -f "$logs"/*.log

# A list line is a case file under tests/cases, a time limit in seconds and plusargs
run_one() {
    local file=$1 limit=$2
    shift 2
    local name
    name=$(basename "$file" .scn)
    local start=$SECONDS
    local extra=()
    [ -n "${COVERAGE_DIR:-}" ] && extra=(+verilator+coverage+file+"$COVERAGE_DIR/$name.dat")
    (cd "$root" && timeout "$limit" "$bin" +scn="tests/cases/$file" "$@" "${extra[@]}") > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$logs/$name.status"
}

# Cases with the longest time limit start first, so that no slow case is left to run alone at the end
order=$(awk '$1 != "" && $1 !~ /^#/' "$list" | sort -s -k2,2nr)
running=0
while read -r file limit args; do
    [ -n "$file" ] || continue
    # shellcheck disable=SC2086
    run_one "$file" "$limit" $args &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done <<< "$order"
wait

while read -r file limit args; do
    case "$file" in ''|'#'*) continue ;; esac
    name=$(basename "$file" .scn)
    log=$logs/$name.log
    read -r status seconds < "$logs/$name.status"
    line=$(tail -n 1 "$log")
    p=$(echo "$line" | sed -n 's/.* \([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
    f=$(echo "$line" | sed -n 's/.* \([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
    if [ -z "$p" ]; then
        p=0
        f=1
        [ "$status" = 124 ] && line="time limit of $limit s" || line="no tally, exit $status"
    elif [ "$status" -ne 0 ] && [ "$f" = 0 ]; then
        f=1
    fi
    grep -h '^latency' "$log" | sed "s/^/    $name /"
    printf '%-40s %4d s  %s\n' "$name" "$seconds" "$line"
    grep -h '^FAIL' "$log" | head -n 3 | sed 's/^/    /'
    passed=$((passed + p))
    failed=$((failed + f))
done < "$list"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
