#!/bin/sh
# Parser testbenches in Verilator and Icarus; a planted fingerprint fault must make the first fail
cd "$(dirname "$0")/../../.." || exit 1
out=build/parser/tb
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O1 -j 8 --top-module tb_parser -Mdir $out \
  rtl/common/qlb_pkg.sv rtl/parser/qlb_parser.sv tests/unit/parser/tb_parser.sv > $out/build.log 2>&1 \
  || { grep -i error $out/build.log | head -20; echo "0 passed, 3 failed"; exit 1; }

passed=0
failed=0

timeout 600 $out/Vtb_parser > $out/run.log 2>&1
status=$?
grep -E "FAIL|passed|line rate|busy frame generator" $out/run.log
if [ $status -eq 0 ] && grep -q " passed, 0 failed" $out/run.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# the same run with one expected fingerprint value altered must fail
timeout 600 $out/Vtb_parser +plant > $out/plant.log 2>&1
if [ $? -ne 0 ] && ! grep -q " passed, 0 failed" $out/plant.log; then
  echo "planted fingerprint fault caught: $(grep ' passed, ' $out/plant.log)"
  passed=$((passed + 1))
else
  echo "FAIL planted fingerprint fault was not caught"
  failed=$((failed + 1))
fi

# RGMII pins through the RX port into the parser
chain=build/parser/chain
mkdir -p $chain
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O1 -j 8 --top-module tb_chain -Mdir $chain \
     rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_pulse_sync.sv \
     rtl/common/qlb_async_fifo.sv rtl/common/qlb_ddr_in.sv rtl/common/qlb_ddr_out.sv \
     rtl/mac/qlb_rx_port.sv rtl/parser/qlb_parser.sv tests/unit/parser/tb_chain.sv > $chain/build.log 2>&1 \
   && timeout 600 $chain/Vtb_chain > $chain/run.log 2>&1 && grep -q " passed, 0 failed" $chain/run.log; then
  grep " passed, " $chain/run.log
  passed=$((passed + 1))
else
  grep -E "FAIL|passed|Error" $chain/run.log $chain/build.log | head -20
  failed=$((failed + 1))
fi

# FCS check alone in Icarus, four-state, every frame length from 1 to 40 bytes
crc=build/parser/crc
mkdir -p $crc
if iverilog -g2012 -o $crc/tb_crc.vvp -s tb_crc rtl/common/qlb_pkg.sv rtl/parser/qlb_parser.sv tests/unit/parser/tb_crc.sv > $crc/build.log 2>&1 \
   && timeout 120 vvp -n $crc/tb_crc.vvp > $crc/run.log 2>&1 && grep -q " passed, 0 failed" $crc/run.log; then
  grep " passed, " $crc/run.log
  passed=$((passed + 1))
else
  grep -E "FAIL|passed|error" $crc/run.log $crc/build.log | head -20
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
