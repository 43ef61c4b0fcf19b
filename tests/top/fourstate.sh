#!/bin/bash
# Icarus four-state run on an elaborated copy of the RTL, because Icarus cannot parse several
# SystemVerilog constructs of the source (named assignment patterns, inside, packed array
# parameters, automatic variables in procedural blocks)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/iv
mkdir -p "$out"
cd "$root" || exit 1
export TMPDIR=/tmp

fail() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

make -s files > /dev/null || fail "make files"
rm -f "$out/qlb_top_rtl.v" "$out/fourstate"
# The hierarchy is kept, because Icarus looks each signal up by a linear search of its scope:
# the flattened core of 51,735 signals took 2 to over 20 minutes to compile, and 4 s kept apart
timeout 600 yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackbox.sv -f build/synth/files.f --top qlb_top \
  --keep-hierarchy --empty-blackboxes --no-synthesis-define; hierarchy -top qlb_top; proc; \
  setattr -set keep 1 w:obs_*valid; bwmuxmap; opt_clean; write_verilog -noattr $out/qlb_top_rtl.v" \
  || fail "yosys could not elaborate the RTL"
timeout 1200 iverilog -g2012 -o "$out/fourstate" -s tb_fourstate "$out/qlb_top_rtl.v" tb/models/EHXPLLL.v tb/models/zbt_sram.sv \
  tb/tb_qspi.sv tb/tb_sram_link.sv tb/tb_fourstate.sv > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; fail "iverilog"; }
timeout 1800 vvp -n "$out/fourstate" > "$out/vvp.log" 2>&1
status=$?
grep -v '^FATAL\|^       Time' "$out/vvp.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/vvp.log" | tail -n 1)
[ -n "$line" ] || fail "the four-state run printed no tally (exit $status)"
[ "${line#*, }" = "0 failed" ] && [ "$status" -eq 0 ]
