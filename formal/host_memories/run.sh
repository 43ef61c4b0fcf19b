#!/bin/bash
# Proves that the host RAMs marked no_rw_check never have a used read meet a write to the same
# address in one cycle, and that each proof fails on a copy with the guard taken out
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/formal/host_memories
rm -rf $out
mkdir -p $out
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

command -v sby > /dev/null || { echo "FAIL: sby missing"; echo "0 passed, 1 failed"; exit 1; }

# The wrapper repeats the module's own port list, taken from the source at run time, so that
# every input is free, and instantiates it with .* beside the property.
wrap() {
  local module=$1 source=$2 props=$3 wrapper=$4
  {
    sed -n "/^module $module\$/,/^);/p" "$source" | sed "1s/.*/module ${module}_props/"
    echo "  $module u (.*);"
    echo "  logic first = 1'b1;"
    echo "  always_ff @(posedge clk) first <= 1'b0;"
    echo "  always_comb if (first) assume (rst);"
    cat "$props"
    echo "endmodule"
  } > "$wrapper"
}

# name, module, file, property file, sed fault for the copy that must fail
prove() {
  local name=$1 module=$2 source=$3 props=$4 fault=$5
  local dir=$out/$name
  mkdir -p $dir

  # A fault shows only after the reset sweep (128 cycles for the registers, 92 for the
  # counters), so the faulty copies run as a bounded check past it
  local mode=$'mode prove\ndepth 8'
  [ -n "$fault" ] && mode=$'mode bmc\ndepth 140'
  cp "$source" $dir/dut.sv
  if [ -n "$fault" ]; then
    sed -i "$fault" $dir/dut.sv
    if cmp -s "$source" $dir/dut.sv; then
      echo "the fault's line was not found in $source"
      return 2
    fi
  fi
  wrap "$module" "$source" "$props" $dir/props.sv
  cat > $dir/check.sby <<SBY
[options]
$mode

[engines]
smtbmc yices

[script]
read_slang pkg.sv dut.sv props.sv --top ${module}_props
prep -top ${module}_props

[files]
pkg.sv $PWD/rtl/common/qlb_pkg.sv
dut.sv $PWD/$dir/dut.sv
props.sv $PWD/$dir/props.sv
SBY
  (cd $dir && timeout 600 sby -f check.sby > sby.log 2>&1)
  local rc=$?
  tail -n 1 $dir/sby.log
  [ $rc -eq 0 ] && grep -q "DONE (PASS" $dir/sby.log && return 0
  grep -q "DONE (FAIL" $dir/sby.log && return 1
  return 2
}

prove regs qlb_host_regs rtl/host/qlb_host_regs.sv formal/host_memories/regs_props.svh ""
result $? "register read-back copy: no used read meets a write to its address"
prove counters qlb_host_counters rtl/host/qlb_host_counters.sv formal/host_memories/counters_props.svh ""
result $? "counter RAM: no read meets a write to its address"

# the same proofs on copies without the guard must find a counterexample
prove regs_fault qlb_host_regs rtl/host/qlb_host_regs.sv formal/host_memories/regs_props.svh \
  's/        R_IDLE: if (bus_valid \&\& !bus_write \&\& core_ready \&\& shadow_ready \&\& !wr_valid \&\& !key_busy) begin/        R_IDLE: if (bus_valid \&\& !bus_write \&\& core_ready \&\& shadow_ready \&\& !key_busy) begin/'
[ $? -eq 1 ]
result $? "register copy without the write-in-flight guard fails"
prove counters_fault qlb_host_counters rtl/host/qlb_host_counters.sv formal/host_memories/counters_props.svh \
  's/  assign host_issue = host_pending \&\& !clearing \&\& !host_issued \&\& !s1_valid \&\& !s2_valid;/  assign host_issue = host_pending \&\& !clearing \&\& !host_issued \&\& !s1_valid;/'
[ $? -eq 1 ]
result $? "counter RAM without the empty-pipeline guard fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
