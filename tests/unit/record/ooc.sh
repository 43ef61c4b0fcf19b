#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the record core on grade 8 at 104 MHz
# usage: ooc.sh NAME [seed ...]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1; shift
seeds=${*:-1 2 3}
out=$root/build/record/ooc_$name
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS rtl/common/qlb_pkg.sv rtl/record/qlb_free_pool.sv rtl/record/qlb_record_core.sv --top qlb_record_core; synth_ecp5 -nowidelut -top qlb_record_core -json $out/record.json"

# one nextpnr a seed, side by side
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 104 --threads 1 --seed $seed \
    --json "$out/record.json" --report "$out/report_seed$seed.json" --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait || true

status=0
for seed in $seeds; do
  echo "== seed $seed"
  grep -E "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -1
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$out/nextpnr_seed$seed.log" | head -4
  grep "Max frequency" "$out/nextpnr_seed$seed.log" | tail -1 | grep -q PASS || status=1
done
exit $status
