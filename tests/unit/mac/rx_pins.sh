#!/bin/sh
# The RX port's data and control pins must carry the receive delay once routed
cd "$(dirname "$0")/../../.." || exit 1
out=build/mac/rx_pins
rm -rf $out
mkdir -p $out

# RGMII port 0 pins of the LPF, the core clock on a PCLKT pin of bank 3
grep -E '"rgmii_(rxc|rxd|rx_ctl)\[0\]"|"rgmii_rxd\[[1-3]\]"' constraints/qlb_top.lpf \
  | sed -e 's/"rgmii_rxc\[0\]"/"rgmii_rxc"/' -e 's/"rgmii_rx_ctl\[0\]"/"rgmii_rx_ctl"/' > $out/rx_pins.lpf
cat >> $out/rx_pins.lpf <<'LPF'
LOCATE COMP "clk_core_pin" SITE "J20";
LOCATE COMP "rst_n" SITE "N3";
LOCATE COMP "status" SITE "N4";
IOBUF PORT "clk_core_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
IOBUF PORT "status" IO_TYPE=LVCMOS25;
LPF

passed=0
failed=0
if [ "$(grep -c 'LOCATE COMP' $out/rx_pins.lpf)" -eq 9 ] \
   && TMPDIR=/tmp yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS flow/ecp5_blackbox.sv rtl/common/qlb_pkg.sv \
        rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_pulse_sync.sv rtl/common/qlb_async_fifo.sv \
        rtl/common/qlb_ddr_in.sv rtl/mac/qlb_rx_port.sv tests/unit/mac/rx_pins.sv --top rx_pins --empty-blackboxes; \
        synth_ecp5 -top rx_pins -json $out/rx_pins.json" \
   && TMPDIR=/tmp timeout 600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/rx_pins.json \
        --lpf $out/rx_pins.lpf --write $out/placed.json --textcfg $out/rx_pins.config --log $out/nextpnr.log \
        > /dev/null 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL synthesis or place and route of the RX port pins"
  failed=$((failed + 1))
fi

python3 scripts/check_rx_delay.py $out/placed.json --textcfg $out/rx_pins.config --lpf $out/rx_pins.lpf > $out/check.txt 2>&1
status=$?
grep -E "FAIL|passed|missing|unparsed" $out/check.txt
if [ $status -eq 0 ] && grep -q "^5 passed, 0 failed" $out/check.txt; then
  passed=$((passed + 1))
else
  echo "FAIL receive delay on the RX port pins"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
