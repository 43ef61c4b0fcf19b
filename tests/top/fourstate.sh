#!/bin/bash
# Icarus four-state run on an elaborated copy of the RTL, because Icarus cannot parse several
# SystemVerilog constructs of the source (named assignment patterns, inside, packed array
# parameters, automatic variables in procedural blocks).
# usage: fourstate.sh [plant|nets]. Without an argument every case of fourstate.list runs from
# power-up, JOBS (3) at a time. plant runs the power-up alone with an unknown forced onto
# irq_n and passes only if the bench fails on it and on nothing else. nets stops once the
# watched nets are written, for the bench's lint.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-run}
out=$root/build/tb/iv${1:+_$1}
mkdir -p "$out"
cd "$root" || exit 1
export TMPDIR=/tmp

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

make -s files > /dev/null || fail "make files"
rm -f "$out"/*

# The hierarchy is kept, because Icarus looks each signal up by a linear search of its scope:
# the flattened core of 51,735 signals took 2 to over 20 minutes to compile, and 4 s kept apart.
# Handshake nets are kept even where only the bench reads them.
timeout 600 yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackbox.sv -f build/synth/files.f --top qlb_top \
  --keep-hierarchy --empty-blackboxes --no-synthesis-define; hierarchy -top qlb_top; proc; \
  setattr -set keep 1 w:*_valid w:*_ready w:*_credit w:*_take w:*_taken; bwmuxmap; opt_clean; \
  write_verilog -noattr $out/qlb_top_rtl.v" || fail "yosys could not elaborate the RTL"

python3 tests/top/gen_fourstate.py nets "$out/qlb_top_rtl.v" "$out/fourstate_nets.svh" || fail "watched nets"
[ "$mode" = nets ] && exit 0

timeout 1200 iverilog -g2012 -I "$out" -o "$out/fourstate" -s tb_fourstate "$out/qlb_top_rtl.v" tb/models/EHXPLLL.v \
  tb/models/zbt_sram.sv tb/tb_qspi.sv tb/tb_sram_link.sv tb/tb_fourstate.sv > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; fail "iverilog"; }

if [ "$mode" = plant ]; then
    echo end > "$out/power_up.txt"
    timeout 600 vvp -n "$out/fourstate" +stimulus="$out/power_up.txt" +plant_unknown > "$out/plant.log" 2>&1
    status=$?
    grep -v '^FATAL\|^       Time' "$out/plant.log"
    fails=$(grep -c '^FAIL' "$out/plant.log")
    if [ "$status" -ne 0 ] && [ "$fails" -eq 1 ] && grep -q '^FAIL irq_n unknown' "$out/plant.log"; then
        echo "the planted unknown on irq_n fails the bench, and nothing else does"
        echo "1 passed, 0 failed"
        exit 0
    fi
    fail "the planted unknown on irq_n was not caught alone ($fails failures, exit $status)"
fi

cases=$(sed 's/#.*//' tests/top/fourstate.list | awk 'NF { print $1 }')
[ -n "$cases" ] || fail "no case in tests/top/fourstate.list"
for name in $cases; do
    python3 tests/top/gen_fourstate.py stimulus "tests/cases/$name" "$out/${name%.scn}.txt" || fail "stimulus of $name"
done

# one simulation a case, each from power-up
start=$(date +%s)
for name in $cases; do
    while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-3}" ]; do wait -n; done
    base=$out/${name%.scn}
    ( timeout 7200 vvp -n "$out/fourstate" +stimulus="$base.txt" > "$base.log" 2>&1; echo $? > "$base.status" ) &
done
wait

for name in $cases; do
    echo "== $name"
    grep -v '^FATAL\|^       Time' "$out/${name%.scn}.log"
done
echo "four-state run: $(echo $cases | wc -w) cases in $(( $(date +%s) - start )) s of wall time"
python3 tests/top/fourstate_summary.py $(for name in $cases; do echo "$out/${name%.scn}.log"; done)
