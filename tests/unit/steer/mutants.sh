#!/usr/bin/env bash
# Plant known bugs in copies of the steering RTL and check that the testbenches catch each
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# file, pattern and replacement, separated by @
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
  "qlb_steer.sv@|| (state == O_CHECK && known && !frame.good && !started);@;"
  "qlb_steer.sv@event_data <= '{aborted: aborted, length: frame.length};@event_data <= '{aborted: aborted, length: frame.length - 11'd4};"
)

caught=0
missed=0
for index in "${!mutants[@]}"; do
  IFS='@' read -r file pattern replacement <<< "${mutants[$index]}"
  dir=build/steer/mutant$index
  rm -rf $dir && mkdir -p $dir/rtl
  cp rtl/steer/*.sv $dir/rtl/
  sed -i "s#$pattern#$replacement#" $dir/rtl/$file
  if cmp -s rtl/steer/$file $dir/rtl/$file; then
    echo "mutant $index: pattern not found in $file"
    missed=$((missed + 1))
    continue
  fi
  if STEER_RTL=$dir/rtl STEER_OUT=$dir/sim tests/unit/steer/run.sh > $dir/run.log 2>&1; then
    echo "mutant $index: not caught ($file: $replacement)"
    missed=$((missed + 1))
  else
    echo "mutant $index: caught, $(tail -1 $dir/run.log)"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
