#!/usr/bin/env bash
# AES bank unit test on the RTL and on its synthesized netlist, then on planted faults, each of which must fail
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/aes/test
mkdir -p "$build"
export TMPDIR=/tmp
cd "$root"

build_test() {
  local dir=$1; shift
  verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module tb_aes -Mdir "$dir" \
    -CFLAGS -O2 "$@" "$root/tests/unit/aes/tb_aes.sv" "$root/tests/unit/aes/test_aes.cpp" \
    > "$dir.build.log" 2>&1
}

passed=0
failed=0
rtl=(rtl/common/qlb_pkg.sv rtl/aes/qlb_aes_cells.sv rtl/aes/qlb_aes_sbox.sv rtl/aes/qlb_aes_lut4.sv rtl/aes/qlb_aes_engine.sv rtl/aes/qlb_aes_bank.sv)

if build_test "$build/ok" "${rtl[@]}" && "$build/ok/Vtb_aes" 1 | tee "$build/ok.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: AES test"
  failed=$((failed + 1))
fi

# Netlist run. The shipped ECP5 models declare DP16KD as an empty blackbox, so
# the project's own model comes first and Verilator keeps it.
gate=$build/netlist
cells=$(yosys-config --datdir 2>/dev/null)/ecp5
mkdir -p "$gate"
rm -f "$gate/qlb_aes_bank_netlist.v" "$gate/stat.txt" "$gate/run.log"
if [ ! -f "$cells/cells_sim.v" ]; then
  echo "FAIL: netlist run, no cell models at $cells"
  failed=$((failed + 1))
elif ! yosys -q -l "$gate/yosys.log" -p "read_slang ${rtl[*]} --top qlb_aes_bank -D SYNTHESIS
       synth_ecp5 -nowidelut -top qlb_aes_bank
       tee -o $gate/stat.txt stat
       write_verilog -noattr $gate/qlb_aes_bank_netlist.v" > "$gate/yosys.out" 2>&1; then
  echo "FAIL: netlist run, synthesis failed"
  failed=$((failed + 1))
else
  # every S-box in an EBR: 8 + 2 an engine, 2 for the key expansion
  ebr=$(awk '$2 == "DP16KD" { print $1 }' "$gate/stat.txt" | tail -1)
  if [ "${ebr:-0}" -eq 32 ]; then
    echo "pass: netlist has 32 DP16KD"
    passed=$((passed + 1))
  else
    echo "FAIL: netlist has ${ebr:-no} DP16KD, 32 expected"
    failed=$((failed + 1))
  fi

  if build_test "$gate/obj" -DNETLIST --timescale 1ps/1ps "+incdir+$cells" +define+NO_INCLUDES \
       tests/top/netlist_cells.sv "$cells/cells_sim.v" "$gate/qlb_aes_bank_netlist.v" rtl/common/qlb_pkg.sv &&
     timeout 600 "$gate/obj/Vtb_aes" 2 > "$gate/run.log" 2>&1 &&
     grep -Eq '^[0-9]+ passed, 0 failed' "$gate/run.log"; then
    echo "pass: AES test on the netlist ($(grep -E '^[0-9]+ passed' "$gate/run.log"))"
    passed=$((passed + 1))
  else
    echo "FAIL: AES test on the netlist"
    failed=$((failed + 1))
  fi
fi

# four-state run in Icarus
mkdir -p "$build/icarus"
rm -f "$build/icarus/tb_aes_4state.vvp" "$build/icarus/run.log"
if iverilog -g2012 -o "$build/icarus/tb_aes_4state.vvp" "${rtl[@]}" tests/unit/aes/tb_aes_4state.sv > "$build/icarus/build.log" 2>&1 &&
   timeout 300 vvp -n "$build/icarus/tb_aes_4state.vvp" > "$build/icarus/run.log" 2>&1 &&
   grep -Eq '^[0-9]+ passed, 0 failed' "$build/icarus/run.log"; then
  echo "pass: four-state run ($(grep -E '^[0-9]+ passed' "$build/icarus/run.log"))"
  passed=$((passed + 1))
else
  echo "FAIL: four-state run"
  failed=$((failed + 1))
fi

# requests beyond the three engines must stop the run with the bank's own error
mkdir -p "$build/overrun"
if [ -x "$build/ok/Vtb_aes" ]; then
  timeout 120 "$build/ok/Vtb_aes" 1 overrun > "$build/overrun/run.log" 2>&1
  if grep -q "request with no engine free" "$build/overrun/run.log" &&
     ! grep -q "went unreported" "$build/overrun/run.log"; then
    echo "pass: request with every engine busy is reported"
    passed=$((passed + 1))
  else
    echo "FAIL: request with every engine busy is not reported"
    failed=$((failed + 1))
  fi
else
  echo "FAIL: overrun run, no testbench binary"
  failed=$((failed + 1))
fi

# planted faults: a wrong round constant, an engine reused one cycle early, a
# commit allowed while enabled, the key S-box address of a start taken from
# the previous cycle's key, and that address switched over only to an idle engine
fault() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local dir=$build/fault_$name
  mkdir -p "$dir"
  local copies=()
  for f in "${rtl[@]}"; do
    if [ "$f" = "$file" ]; then
      sed "s/$pattern/$replacement/" "$f" > "$dir/$(basename "$f")"
      if cmp -s "$f" "$dir/$(basename "$f")"; then
        echo "FAIL: fault $name did not apply"
        failed=$((failed + 1))
        return
      fi
      copies+=("$dir/$(basename "$f")")
    else
      copies+=("$f")
    fi
  done
  if ! build_test "$dir/obj" "${copies[@]}"; then
    echo "FAIL: fault $name did not build"
    failed=$((failed + 1))
    return
  fi
  "$dir/obj/Vtb_aes" 1 > "$dir/run.log" 2>&1
  if ! grep -q '^FAIL' "$dir/run.log" || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed' "$dir/run.log"; then
    echo "FAIL: fault $name was not detected by a check"
    failed=$((failed + 1))
  else
    echo "pass: fault $name detected ($(grep -c '^FAIL' "$dir/run.log") checks failed)"
    passed=$((passed + 1))
  fi
}

fault rcon rtl/aes/qlb_aes_engine.sv "4'd9:    return 8'h1b;" "4'd9:    return 8'h1a;"
fault reuse rtl/aes/qlb_aes_engine.sv 'round <= 1)' 'round <= 2)'
fault enabled rtl/aes/qlb_aes_bank.sv '|| key_enable\[key_wr.codepoint\]' ''
fault start_key rtl/aes/qlb_aes_engine.sv 'rot_word(read_key\[63:32\] ^ read_key\[31:0\])' 'rot_word(start_key[63:32] ^ start_key[31:0])'
fault idle_only rtl/aes/qlb_aes_engine.sv 'assign key_address = free_next ?' 'assign key_address = !busy ?'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
