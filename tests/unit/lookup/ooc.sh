#!/usr/bin/env bash
# Out-of-context timing of the lookup, alone or behind its links, grade 8, 104 MHz, static placer
# usage: ooc.sh NAME qlb_lookup|qlb_lookup_links [seeds]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1
top=$2
shift 2
seeds=${*:-1 2 3}
out=$root/build/lookup/ooc_${top}_$name
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_slang rtl/common/qlb_pkg.sv rtl/common/qlb_link_out.sv rtl/common/qlb_link_in.sv \
  rtl/common/qlb_link.sv rtl/core/qlb_lookup.sv tests/unit/lookup/qlb_lookup_links.sv --top $top -D SYNTHESIS; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json" || exit 1

status=0
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 104 --seed $seed \
    --threads ${THREADS:-1} --json "$out/$top.json" --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 || status=1
  echo "== $name $top seed $seed"
  grep -E "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -1
  # worst path: its ends, LUT count and split
  awk '/Critical path report for clock/ { on = 1; luts = 0; next }
       on && / clk-to-q / { from = $NF }
       on && $2 == "logic" { luts++ }
       on && / setup / { to = $NF }
       on && / ns logic, / { print "from " from " to " to ", " luts " LUTs, " $2 " ns logic, " $5 " ns routing"; on = 0 }' \
    "$out/nextpnr_seed$seed.log" | tail -1
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW):" "$out/nextpnr_seed$seed.log" | head -3
done
exit $status
