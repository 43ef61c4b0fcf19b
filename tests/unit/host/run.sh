#!/usr/bin/env bash
# Build and run the host unit testbenches; a missing tool, a failed build or a missing result line fails
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/host
mkdir -p "$out"
flags="--binary --timing -Wno-fatal -Wno-TIMESCALEMOD"
total_passed=0
total_failed=0

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# run_bench NAME TOP ARGS...
run_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator $flags --top-module "$top" -Mdir "$out/$name" "$@" -o "$name" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    total_failed=$((total_failed + 1))
    return
  fi
  timeout 900 "$out/$name/$name" > "$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line (exit $status)"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "$name: $line"
  local passed=${line%% passed*}
  local failed=${line#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    total_failed=$((total_failed + 1))
  fi
}

run_bench tb_siphash tb_siphash rtl/host/qlb_host_add3.sv rtl/host/qlb_host_siphash.sv tests/unit/host/tb_siphash.sv
run_bench tb_host tb_host -f tests/unit/host/files.f tests/unit/host/tb_host.sv

# the same bench with two more registers on the copy port's round trip
run_bench tb_host_copy6 tb_host -GCOPY_DELAY=6 -f tests/unit/host/files.f tests/unit/host/tb_host.sv

# The round adder instantiates carry cells under SYNTHESIS, so it is also run as a netlist
# against the shipped cell models.
cells=$(yosys-config --datdir 2>/dev/null)/ecp5
gate=$out/add3_netlist
mkdir -p "$gate"
rm -f "$gate/qlb_host_add3.v"
if [ ! -f "$cells/cells_sim.v" ]; then
  echo "tb_add3 netlist: no cell models at $cells"
  total_failed=$((total_failed + 1))
elif ! TMPDIR=/tmp yosys -q -l "$gate/yosys.log" -p "read_slang rtl/host/qlb_host_add3.sv --top qlb_host_add3 -D SYNTHESIS
       synth_ecp5 -nowidelut -top qlb_host_add3
       tee -o $gate/stat.txt stat
       write_verilog -noattr $gate/qlb_host_add3.v" > "$gate/yosys.out" 2>&1; then
  echo "tb_add3 netlist: synthesis failed, see $gate/yosys.log"
  total_failed=$((total_failed + 1))
elif [ "$(awk '$2 == "CCU2C" { print $1 }' "$gate/stat.txt" | tail -1)" != 32 ] ||
     awk '$2 == "LUT4" { found = 1 } END { exit !found }' "$gate/stat.txt"; then
  echo "tb_add3 netlist: expected 32 CCU2C and no LUT4, see $gate/stat.txt"
  total_failed=$((total_failed + 1))
else
  run_bench tb_add3 tb_add3 --timescale 1ps/1ps "+incdir+$cells" +define+NO_INCLUDES "$cells/cells_sim.v" \
    "$gate/qlb_host_add3.v" tests/unit/host/tb_add3.sv
fi

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
