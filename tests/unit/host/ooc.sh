#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of qlb_host on grade 8
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

out=${1:-build/host/ooc}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang -f tests/unit/host/files.f --top qlb_host -D SYNTHESIS; synth_ecp5 -top qlb_host -json $out/qlb_host.json"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 104)
ctx.addClock("clk_mgmt", 33.33)
PY

nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --seed "${SEED:-1}" \
  --json "$out/qlb_host.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" "$out/nextpnr.log" | tail -7
