#!/bin/sh
# Out-of-context runs of qlb_rx_port and qlb_tx_port (or the units named), grade 8, every clock at 167 MHz, seeds 1 to 3
cd "$(dirname "$0")/../../.." || exit 1
out=build/mac/ooc
mkdir -p $out

# An out-of-context run has no pins, so the DDR cells are replaced by plain
# registers of the same clock here.
cat > $out/ddr_stub.sv <<'STUB'
module qlb_ddr_in #(parameter int DELAY_TAPS = 0) (input logic clk, input logic pin, output logic q_rise, output logic q_fall);
  always_ff @(posedge clk) begin q_rise <= pin; q_fall <= q_rise; end
endmodule
module qlb_ddr_out (input logic clk, input logic d_rise, input logic d_fall, output logic pin);
  always_ff @(posedge clk) pin <= d_rise ^ d_fall;
endmodule
STUB

common="rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_pulse_sync.sv rtl/common/qlb_async_fifo.sv $out/ddr_stub.sv"
status=0
for unit in ${*:-qlb_rx_port qlb_tx_port}; do
  TMPDIR=/tmp yosys -q -l $out/$unit.yosys.log -p "read_slang $common rtl/mac/$unit.sv --top $unit; synth_ecp5 -top $unit -json $out/$unit.json" || exit 1
  for seed in 1 2 3; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 --seed $seed \
      --json $out/$unit.json -l $out/$unit.seed$seed.log > /dev/null 2>&1 || status=1
    echo "== $unit seed $seed"
    grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:" $out/$unit.seed$seed.log | tail -5
  done
done
exit $status
