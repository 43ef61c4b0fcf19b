#!/bin/sh
# Lint of the MAC, DDR and parser units with Verilator and yosys-slang
cd "$(dirname "$0")/../../.." || exit 1

common="rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv
        rtl/common/qlb_pulse_sync.sv rtl/common/qlb_async_fifo.sv
        rtl/common/qlb_ddr_in.sv rtl/common/qlb_ddr_out.sv"
units="qlb_ddr_in qlb_ddr_out qlb_rx_port qlb_tx_port qlb_parser"
sources="$common rtl/mac/qlb_rx_port.sv rtl/mac/qlb_tx_port.sv rtl/parser/qlb_parser.sv"
passed=0
failed=0

for unit in $units; do
  if verilator --lint-only -Wall tests/unit/mac/lint.vlt $sources --top-module $unit; then
    passed=$((passed + 1))
  else
    echo "FAIL verilator $unit"
    failed=$((failed + 1))
  fi
done

mkdir -p build/mac
for define in "" "-D SYNTHESIS"; do
  if TMPDIR=/tmp yosys -q -l build/mac/lint_yosys.log -p "read_slang $define flow/ecp5_blackbox.sv $(echo $sources) --empty-blackboxes --top qlb_rx_port --top qlb_tx_port --top qlb_parser; hierarchy -check" \
     && ! grep -i "warning" build/mac/lint_yosys.log | grep -vq " 0 warnings"; then
    passed=$((passed + 1))
  else
    echo "FAIL yosys read_slang $define"
    failed=$((failed + 1))
  fi
done

# four-state compile for the Icarus runs of the top level
if iverilog -g2012 -o build/mac/lint_icarus.vvp $sources 2> build/mac/lint_icarus.log \
   && ! grep -q ": error" build/mac/lint_icarus.log; then
  passed=$((passed + 1))
else
  grep ": error" build/mac/lint_icarus.log | head -5
  echo "FAIL iverilog"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
