#!/usr/bin/env bash
# Pin plan, clock and reset tests, with outputs in build/pins
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

# Old outputs are removed first, so that a step can never pass on a file left
# by an earlier run.
out=build/pins
rm -rf "$out/sim" "$out/ring" "$out/ring_no_delay" "$out/broken" "$out"/clock_reset*
mkdir -p "$out/sim" "$out/ring" "$out/ring_no_delay"
passed=0
failed=0

step() {
  local title=$1
  shift
  if "$@" > "$out/step.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $title"
  else
    failed=$((failed + 1))
    echo "FAIL $title"
    tail -n 20 "$out/step.log" | sed 's/^/     /'
  fi
}

rtl="rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/top/qlb_clock_reset.sv"
bb="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Lint
step "verilator lint" verilator --lint-only -Wall --timing --timescale 1ps/1ps \
  tb/models/EHXPLLL.v $rtl --top-module qlb_clock_reset
step "yosys read_slang" yosys -q -p "read_slang $bb $rtl --top qlb_clock_reset; hierarchy -check"

# Pin check and its broken copies
step "check_pins on broken LPFs" python3 tests/unit/pins/test_check_pins.py

# Clock and reset testbench in both simulators
step "icarus build" iverilog -g2012 -o $out/sim/tb_clock_reset.vvp -s tb_clock_reset \
  tb/models/EHXPLLL.v $rtl tests/unit/pins/tb_clock_reset.sv
step "icarus run" bash -c "timeout 300 vvp -n $out/sim/tb_clock_reset.vvp | tee $out/sim/icarus.log \
  && grep -q ' 0 failed' $out/sim/icarus.log"
step "verilator build" verilator --binary --timing -Wall --timescale 1ps/1ps -Mdir $out/sim/obj \
  --top-module tb_clock_reset -o tb_clock_reset tb/models/EHXPLLL.v $rtl tests/unit/pins/tb_clock_reset.sv
step "verilator run" bash -c "timeout 300 $out/sim/obj/tb_clock_reset | tee $out/sim/verilator.log \
  && grep -q ' 0 failed' $out/sim/verilator.log"

# The module alone, out of context with the reference a third fast
step "clock_reset synthesis" yosys -q -p "read_slang $bb $rtl --top qlb_clock_reset -D OUT_OF_CONTEXT; \
  synth_ecp5 -top qlb_clock_reset -json $out/clock_reset.json"
step "clock_reset out of context" timeout 600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --out-of-context --json $out/clock_reset.json --sdc tests/unit/pins/clock_reset_ooc.sdc \
  --report $out/clock_reset_ooc.json --log $out/clock_reset_ooc.log

# I/O ring placed and routed on the LPF, which also proves the PLL settings
step "ring synthesis" yosys -q -l $out/ring/synth.log -p "read_slang $bb $rtl --top qlb_clock_reset; \
  read_verilog -sv tests/unit/pins/pin_ring.sv; synth_ecp5 -top pin_ring -json $out/ring/pin_ring.json"
step "ring place and route" timeout 900 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json $out/ring/pin_ring.json --lpf constraints/qlb_top.lpf --textcfg $out/ring/pin_ring.config \
  --write $out/ring/placed.json --report $out/ring/report.json --log $out/ring/pnr.log
step "ring pins packed in I/O cells" python3 - "$out/ring/report.json" <<'PY'
import json, sys
use = json.load(open(sys.argv[1]))["utilization"]
counts = {k: use[k]["used"] for k in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL")}
print(counts)
sys.exit(0 if counts == {"TRELLIS_IO": 149, "IOLOGIC": 66, "SIOLOGIC": 58, "EHXPLLL": 1} else 1)
PY
step "ring PLL VCO in range" bash -c "grep -q 'Input frequency of PLL' $out/ring/pnr.log \
  && ! grep -q 'out of legal range' $out/ring/pnr.log"
step "ring keeps every LPF constraint" bash -c "! grep -i 'ignoring\|does not exist' $out/ring/pnr.log"
step "ring netlist ports match the LPF" python3 scripts/check_pins.py --json $out/ring/pin_ring.json --top pin_ring
step "ring bitstream packs" ecppack $out/ring/pin_ring.config $out/ring/pin_ring.bit
step "ring I/O registers and delays" bash -c "python3 scripts/check_iologic.py $out/ring/placed.json \
  > $out/ring/iologic.txt && grep -q '^196 passed, 0 failed' $out/ring/iologic.txt"
step "ring receive delay in the bitstream" bash -c "python3 scripts/check_rx_delay.py $out/ring/placed.json \
  --textcfg $out/ring/pin_ring.config --lpf constraints/qlb_top.lpf > $out/ring/rx_delay.txt \
  && grep -q '^30 passed, 0 failed' $out/ring/rx_delay.txt"

# The same ring with its pins straight into the IDDRX1F must fail both checks
ring=$out/ring_no_delay
step "ring without delay synthesis" yosys -q -l $ring/synth.log -p "read_slang $bb $rtl --top qlb_clock_reset; \
  read_verilog -sv tests/unit/pins/pin_ring.sv; chparam -set RX_DELAY_TAPS 0 pin_ring; \
  synth_ecp5 -top pin_ring -json $ring/pin_ring.json"
step "ring without delay place and route" timeout 900 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json $ring/pin_ring.json --lpf constraints/qlb_top.lpf --textcfg $ring/pin_ring.config \
  --write $ring/placed.json --log $ring/pnr.log
step "check_iologic fails on the ring without delay" bash -c "python3 scripts/check_iologic.py $ring/placed.json \
  > $ring/iologic.txt; [ \$? -eq 1 ] && grep -q '^166 passed, 30 failed' $ring/iologic.txt"
step "check_rx_delay fails on the ring without delay" bash -c "python3 scripts/check_rx_delay.py $ring/placed.json \
  --textcfg $ring/pin_ring.config --lpf constraints/qlb_top.lpf > $ring/rx_delay.txt; [ \$? -eq 1 ] \
  && grep -q '^0 passed, 30 failed' $ring/rx_delay.txt \
  && [ \$(grep -c 'FAIL netlist delay 0; bitstream DEL_VALUE 0000000 |' $ring/rx_delay.txt) -eq 30 ]"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
