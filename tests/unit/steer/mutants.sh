#!/usr/bin/env bash
# Plant known bugs in copies of the steering RTL and the TX port, and check that the testbenches catch each
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# file, pattern and replacement, separated by @
# Rows 10 and 11 were drawn on steering's TX event. Row 10 now takes the
# same fault on the check that drops a frame known bad before its start, and
# row 11 follows the TX length into the TX MAC, whose testbench checks it.
mutants=(
  "qlb_route.sv@x\[11:0\] ^ x\[23:12\] ^ {4'h0, x\[31:24\]}@x[11:0] ^ x[23:12]"
  "qlb_route.sv@else if (b_up\[3\])       c_slot = b_bucket\[3\];@else if (b_up[3])       c_slot = b_bucket[2];"
  "qlb_route.sv@{4'(i) > r_bucket\[0\]\[7:4\], 4'(i) > r_bucket\[0\]\[3:0\]}@2'b00"
  "qlb_route.sv@b_mac_valid <= mac_read\[51\];@b_mac_valid <= 1'b1;"
  "qlb_steer.sv@? cfg.port_mac\[read_done_sel\] :@? cfg.port_mac[0] :"
  "qlb_steer.sv@cur_count\[source\] > count + 6'd1@cur_count[source] > count"
  "qlb_steer.sv@state <= started ? O_ABORT : O_DRAIN@state <= O_DRAIN"
  "qlb_steer.sv@out_cells\[p\] >= cfg.out_thresh@out_cells[p] > 10'd1000"
  "qlb_steer.sv@verdict_bad_end    = verdict_forward && verdict_ended && !verdict_good;@verdict_bad_end    = 1'b0;"
  "qlb_steer.sv@ && link_valid\[end_bus_port\] && !end_bus_data.good;@ \&\& !end_bus_data.good;"
  "qlb_steer.sv@state <= started ? O_ABORT : O_DRAIN@state <= O_ABORT"
  "qlb_tx_port.sv@report_word.length  <= length + 11'd4;@report_word.length  <= length;"
)

caught=0
missed=0
# the TX MAC testbench on a changed copy of the TX port
mac_bench() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O1 --top-module tb_mac \
    -Mdir $1/sim rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv \
    rtl/common/qlb_pulse_sync.sv rtl/common/qlb_async_fifo.sv rtl/common/qlb_ddr_in.sv \
    rtl/common/qlb_ddr_out.sv rtl/mac/qlb_rx_port.sv $1/rtl/qlb_tx_port.sv tests/unit/mac/tb_mac.sv \
    > $1/build.log 2>&1 || { echo "FAIL tb_mac does not build"; return 1; }
  timeout 600 $1/sim/Vtb_mac > $1/sim.log 2>&1
  status=$?
  grep -E '^[0-9]+ passed, [0-9]+ failed$' $1/sim.log | tail -1
  [ $status -eq 0 ] && grep -q " passed, 0 failed" $1/sim.log
}

for index in "${!mutants[@]}"; do
  IFS='@' read -r file pattern replacement <<< "${mutants[$index]}"
  dir=build/steer/mutant$index
  source=rtl/steer
  [ "$file" = qlb_tx_port.sv ] && source=rtl/mac
  rm -rf $dir && mkdir -p $dir/rtl
  cp $source/*.sv $dir/rtl/
  sed -i "s#$pattern#$replacement#" $dir/rtl/$file
  if cmp -s $source/$file $dir/rtl/$file; then
    echo "mutant $index: pattern not found in $file"
    missed=$((missed + 1))
    continue
  fi
  if [ "$file" = qlb_tx_port.sv ]; then
    mac_bench $dir > $dir/run.log 2>&1
  else
    STEER_RTL=$dir/rtl STEER_OUT=$dir/sim tests/unit/steer/run.sh > $dir/run.log 2>&1
  fi
  if [ $? -eq 0 ]; then
    echo "mutant $index: not caught ($file: $replacement)"
    missed=$((missed + 1))
  else
    echo "mutant $index: caught, $(tail -1 $dir/run.log)"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
