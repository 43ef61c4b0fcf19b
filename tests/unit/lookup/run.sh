#!/usr/bin/env bash
# Build and run the lookup arbiter testbench, then print its result
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
rtl=${LOOKUP_RTL:-rtl}
out=${LOOKUP_OUT:-build/lookup/sim}
mkdir -p $out

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lookup \
     -Mdir $out/tb_lookup $rtl/common/qlb_pkg.sv $rtl/core/qlb_lookup.sv tests/unit/lookup/tb_lookup.sv \
     > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "FAIL tb_lookup does not build"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 $out/tb_lookup/Vtb_lookup > $out/tb_lookup.log 2>&1
status=$?
grep -E "^FAIL" $out/tb_lookup.log | head -20
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $out/tb_lookup.log | tail -1)
if [ -z "$summary" ]; then
  tail -5 $out/tb_lookup.log
  echo "FAIL tb_lookup printed no result (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E "operations joined" $out/tb_lookup.log
count=${summary#*, }
if [ $status -ne 0 ] && [ "${count%% failed*}" -eq 0 ]; then
  echo "FAIL tb_lookup exited with $status"
  echo "${summary%%,*}, 1 failed"
  exit 1
fi
echo "$summary"
[ "${count%% failed*}" -eq 0 ]
