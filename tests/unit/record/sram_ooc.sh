#!/bin/bash
# Out-of-context runs of the SRAM controller, its command path and the record unit on grade 8, static placer, seeds 1 to 3
# usage: sram_ooc.sh [ctrl|path|unit ...]
cd "$(dirname "$0")/../../.." || exit 1
export TMPDIR=/tmp
out=build/sram/ooc
mkdir -p $out

common="rtl/common/qlb_pkg.sv rtl/common/qlb_sync.sv rtl/common/qlb_reset_sync.sv rtl/common/qlb_async_fifo.sv"

# The SRAM clock's ODDR has no pin out of context, so a plain register stands in.
cat > $out/ddr_stub.sv <<'STUB'
module qlb_ddr_out (input logic clk, input logic d_rise, input logic d_fall, output logic pin);
  always_ff @(posedge clk) pin <= d_rise ^ d_fall;
endmodule
STUB

# a third above clk_125 and clk_core
cat > $out/clocks.py <<'PY'
for name, mhz in (("clk", 167), ("clk_125", 167), ("clk_core", 104)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
PY

status=0
for run in ${*:-ctrl path}; do
  case $run in
    ctrl) top=qlb_sram_ctrl; clocks=1; rtl="$common rtl/record/qlb_sram_ctrl.sv" ;;
    path) top=sram_ooc_top; clocks=2; rtl="$common rtl/record/qlb_sram_ctrl.sv tests/unit/record/sram_ooc_top.sv" ;;
    unit) top=qlb_record; clocks=2
          rtl="$common $out/ddr_stub.sv rtl/record/qlb_sram_ctrl.sv rtl/record/qlb_free_pool.sv
               rtl/record/qlb_record_core.sv rtl/record/qlb_record.sv" ;;
    *) echo "unknown run $run"; exit 1 ;;
  esac

  # Out of context there are no pins, so the data pins take the behavioural
  # branch and their tristate becomes plain logic.
  yosys -q -l $out/$run.yosys.log -p "read_slang -U SYNTHESIS $(echo $rtl) --top $top; attrmap -remove syn_useioff; \
    hierarchy -top $top; proc; tribuf -logic -formal; synth_ecp5 -nowidelut -top $top -json $out/$run.json; \
    tee -q -o $out/$run.stat.txt stat" || exit 1

  for seed in 1 2 3; do
    (nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 --seed $seed \
      --pre-pack $out/clocks.py --json $out/$run.json --report $out/$run.seed$seed.json \
      -l $out/$run.seed$seed.log > /dev/null 2>&1; echo $? > $out/$run.seed$seed.rc) &
  done
  wait

  for seed in 1 2 3; do
    echo "== $run seed $seed"
    grep -E "Max frequency for clock" $out/$run.seed$seed.log | tail -n $clocks
    [ "$(cat $out/$run.seed$seed.rc)" = 0 ] || status=1
  done
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $out/$run.seed1.log | head -3
done
exit $status
