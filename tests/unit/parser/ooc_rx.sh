#!/usr/bin/env bash
# Out-of-context timing of one parser behind its RX link's receiving half, grade 8, 104 MHz
# usage: ooc_rx.sh NAME [read_slang options, e.g. -G REGISTERED_HEAD=1] [-- seeds]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1; shift
read_opts=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do read_opts+=("$1"); shift; done
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3}
out=$root/build/parser/ooc_rx_$name
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_slang rtl/common/qlb_pkg.sv rtl/common/qlb_link_in.sv rtl/common/qlb_cell_link_in.sv \
  rtl/parser/qlb_parser.sv tests/unit/parser/qlb_parser_rx.sv --top qlb_parser_rx -D SYNTHESIS ${read_opts[*]}; \
  synth_ecp5 -nowidelut -top qlb_parser_rx -json $out/parser_rx.json" || exit 1

status=0
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 104 --seed $seed \
    --threads 2 --json "$out/parser_rx.json" --report "$out/report_seed$seed.json" \
    --log "$out/nextpnr_seed$seed.log" > /dev/null 2>&1 || status=1
  echo "== $name seed $seed"
  grep -E "Max frequency for clock" "$out/nextpnr_seed$seed.log" | tail -1
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW):" "$out/nextpnr_seed$seed.log" | head -3
done
exit $status
