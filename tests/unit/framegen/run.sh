#!/usr/bin/env bash
# Build the frame generator bench with the EBR collision model and run it on two seeds
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/framegen
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD +define+QLB_EBR_COLLISION \
     --top-module tb_framegen -Mdir "$out/tb_framegen" rtl/common/qlb_pkg.sv \
     rtl/host/qlb_host_framegen.sv tests/unit/framegen/tb_framegen.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "tb_framegen: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

total_passed=0
total_failed=0

for seed in 1 2; do
  log=$out/tb_framegen_seed$seed.log
  timeout 300 "$out/tb_framegen/Vtb_framegen" +seed=$seed > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|  request|collisions|late requests|[0-9]+ requests)' "$log" | head -30
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "seed $seed: no result line (exit $status), see $log"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "seed $seed: $line"
  passed=${line%% passed*}
  failed=${line#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "seed $seed: exit $status"
    total_failed=$((total_failed + 1))
  fi
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
