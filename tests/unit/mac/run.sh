#!/bin/sh
# RGMII MAC testbench in Verilator, where a planted fault must fail, the four-state run and the routed RX pins
cd "$(dirname "$0")/../../.." || exit 1
out=build/mac/tb
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O1 --top-module tb_mac -Mdir $out \
  rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_pulse_sync.sv \
  rtl/common/qlb_async_fifo.sv rtl/common/qlb_ddr_in.sv rtl/common/qlb_ddr_out.sv \
  rtl/mac/qlb_rx_port.sv rtl/mac/qlb_tx_port.sv tests/unit/mac/tb_mac.sv > $out/build.log 2>&1 \
  || { grep -i error $out/build.log | head -20; echo "0 passed, 2 failed"; exit 1; }

passed=0
failed=0

timeout 600 $out/Vtb_mac > $out/run.log 2>&1
status=$?
grep -E "FAIL|passed|line rate" $out/run.log
if [ $status -eq 0 ] && grep -q " passed, 0 failed" $out/run.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# the same run with one expected FCS value altered must fail
timeout 600 $out/Vtb_mac +plant > $out/plant.log 2>&1
if [ $? -ne 0 ] && ! grep -q " passed, 0 failed" $out/plant.log; then
  echo "planted FCS fault caught: $(grep ' passed, ' $out/plant.log)"
  passed=$((passed + 1))
else
  echo "FAIL planted FCS fault was not caught"
  failed=$((failed + 1))
fi

# four-state Icarus run: no unknown control output after reset
if sh tests/unit/mac/fourstate.sh; then
  passed=$((passed + 1))
else
  echo "FAIL four-state run"
  failed=$((failed + 1))
fi

# the RX port placed and routed on real pins, receive delay in the bitstream
if sh tests/unit/mac/rx_pins.sh; then
  passed=$((passed + 1))
else
  echo "FAIL receive delay on the RX pins"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
