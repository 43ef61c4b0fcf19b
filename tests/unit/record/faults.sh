#!/bin/bash
# Planted faults in copies of the record core, each of which the record testbench must catch
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/record/faults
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

common="rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_async_fifo.sv
        rtl/common/qlb_ddr_out.sv rtl/record/qlb_ecp5_cells.sv rtl/record/qlb_sram_ctrl.sv rtl/record/qlb_free_pool.sv"
rest="rtl/record/qlb_record.sv tb/models/zbt_sram.sv tb/tb_sram_link.sv tests/unit/record/tb_record.sv"

# name, then the sed expression that plants the fault
faults=(
  "reads_pass_due_write" 's/credit_ok \&\& !(|slot_good) \&\&/credit_ok \&\&/'
  "frame_end_no_hold"    's/assign fe_hold = writer_block;/assign fe_hold = 1'"'"'b0;/'
  "update_over_slot"     's/{op.port, !slot_bank\[op.port\]}/{op.port, slot_bank[op.port]}/'
  "followup_before_read" 's/if (fu_fetch)    followup_valid <= 1.b1;/if (fu_count != 0) followup_valid <= 1'"'"'b1;/'
  "place_returned_twice" 's/owed + (FAW+2).(fu_pop)/owed + (FAW+2)'"'"'(fu_pop) * 2/'
)

# A fault counts as caught only when the testbench ends with its summary line
# and at least one failed check. A crash or a time-out is not a catch.
for ((i = 0; i < ${#faults[@]}; i += 2)); do
  name=${faults[i]}
  sed "${faults[i+1]}" rtl/record/qlb_record_core.sv > $out/$name.sv
  if cmp -s rtl/record/qlb_record_core.sv $out/$name.sv; then
    result 1 "$name: the fault's line was not found"
    continue
  fi
  rm -f $out/$name.vvp
  iverilog -g2012 -I tests/unit/record -o $out/$name.vvp -s tb_record $common $out/$name.sv $rest 2> $out/$name.build.log
  [ -f $out/$name.vvp ] || { result 1 "$name: testbench does not build"; continue; }
  (timeout 1800 vvp -n $out/$name.vvp > $out/$name.log 2>&1; echo $? > $out/$name.rc) &
done
wait

for ((i = 0; i < ${#faults[@]}; i += 2)); do
  name=${faults[i]}
  [ -f $out/$name.rc ] || continue
  grep -E "^FAIL \[" $out/$name.log | head -n 2
  grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" $out/$name.log && ! grep -q "time-out" $out/$name.log
  result $? "$name caught"
  rm -f $out/$name.rc
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
