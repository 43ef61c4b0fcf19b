#!/bin/bash
# Synthesizes and routes the sign-off test designs, good and faulty variants
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

sources="rtl/common/qlb_sync.sv rtl/common/qlb_pulse_sync.sv rtl/common/qlb_reset_sync.sv \
  rtl/common/qlb_async_fifo.sv rtl/common/qlb_ddr_in.sv rtl/common/qlb_ddr_out.sv"
lpf=tests/unit/signoff/signoff_top.lpf

synthesize() {
  local out=$1 defines=$2
  mkdir -p $out
  yosys -q -l $out/yosys.log -p "read_slang -D SYNTHESIS $defines flow/ecp5_blackbox.sv $sources \
      rtl/record/qlb_ecp5_cells.sv tests/unit/signoff/signoff_top.sv --top signoff_top --empty-blackboxes; \
    synth_ecp5 -top signoff_top -json $out/synth.json"
}

# The command goes into the run folder, because the nextpnr log does not
# record it and the release check reads it from there.
route() {
  local out=$1 netlist=$2
  shift 2
  mkdir -p $out
  local command="nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $netlist --lpf $lpf \
--report $out/report.json --detailed-timing-report --write $out/placed.json \
--textcfg $out/$(basename $lpf .lpf).config --log $out/nextpnr.log $*"
  echo "$command" > $out/command.txt
  $command > /dev/null 2>&1
}

synthesize build/signoff/good ""
route build/signoff/good build/signoff/good/synth.json --seed 1

synthesize build/signoff/unsync "-D SIGNOFF_UNSYNC"
route build/signoff/unsync build/signoff/unsync/synth.json --seed 1

synthesize build/signoff/gated "-D SIGNOFF_GATED_SYNC"
route build/signoff/gated build/signoff/gated/synth.json --seed 1

synthesize build/signoff/fabric "-D SIGNOFF_FABRIC_REG"
route build/signoff/fabric build/signoff/fabric/synth.json --seed 1

synthesize build/signoff/nodelay "-D SIGNOFF_NO_RX_DELAY"
route build/signoff/nodelay build/signoff/nodelay/synth.json --seed 1

# real RX and TX ports, and the register bridge, under their top-level names
mkdir -p build/signoff/pair build/signoff/bridge
yosys -q -l build/signoff/pair/yosys.log -p "read_slang -D SYNTHESIS flow/ecp5_blackbox.sv rtl/common/qlb_pkg.sv \
  $sources rtl/mac/qlb_rx_port.sv rtl/mac/qlb_tx_port.sv tests/unit/signoff/port_pair.sv --top port_pair \
  --empty-blackboxes; synth_ecp5 -top port_pair -json build/signoff/pair/synth.json"
lpf=tests/unit/signoff/port_pair.lpf
route build/signoff/pair build/signoff/pair/synth.json --seed 1

yosys -q -l build/signoff/bridge/yosys.log -p "read_slang -D SYNTHESIS $sources rtl/host/qlb_host_bridge.sv \
  tests/unit/signoff/bridge_pair.sv --top bridge_pair; synth_ecp5 -top bridge_pair -json build/signoff/bridge/synth.json"
lpf=tests/unit/signoff/bridge_pair.lpf
route build/signoff/bridge build/signoff/bridge/synth.json --seed 1
lpf=tests/unit/signoff/signoff_top.lpf

# release runs, four seeds and one with an allow option
for seed in 1 2 3 4; do
  route build/signoff/release/s8_seed$seed build/signoff/good/synth.json --seed $seed
done
route build/signoff/allow/s8_seed5 build/signoff/good/synth.json --seed 5 --timing-allow-fail

# Without global clocks the skew beats the short hops of the shift register,
# and nextpnr exits non-zero on the hold violations it finds.
mkdir -p build/signoff/hold
yosys -q -l build/signoff/hold/yosys.log -p "read_slang tests/unit/signoff/hold_probe.sv --top hold_probe; \
  synth_ecp5 -top hold_probe -json build/signoff/hold/synth.json"
lpf=tests/unit/signoff/hold_probe.lpf
route build/signoff/hold/s8_seed1 build/signoff/hold/synth.json --seed 1 --no-promote-globals || true
