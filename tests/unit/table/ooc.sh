#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the CID table on grade 8
# usage: ooc.sh NAME [synth_ecp5 options] [-- nextpnr options]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1; shift
synth_opts=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do synth_opts+=("$1"); shift; done
[ $# -gt 0 ] && shift
out=$root/build/table/ooc_$name
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

yosys -q -l "$out/yosys.log" -p "read_slang rtl/common/qlb_pkg.sv rtl/common/qlb_link_in.sv rtl/table/qlb_table_bank.sv rtl/table/qlb_cid_table.sv --top qlb_cid_table -D SYNTHESIS; synth_ecp5 ${synth_opts[*]} -top qlb_cid_table -json $out/table.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 104 --threads 4 \
  --json "$out/table.json" --report "$out/report.json" --log "$out/nextpnr.log" "$@" > /dev/null 2>&1 || true

grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$out/nextpnr.log" | head -4
