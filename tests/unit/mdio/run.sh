#!/usr/bin/env bash
# MDIO master against the PHY model (Icarus), then the same bench with MDC too fast, which must fail
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/mdio
mkdir -p "$out"
sources="rtl/host/qlb_mdio.sv tb/models/mdio_phy.sv tests/unit/mdio/tb_mdio.sv"
passed=0
failed=0

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "FAIL iverilog or vvp not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# build NAME DEFINES...: compiles the bench, or counts a failure
build() {
  local name=$1
  shift
  rm -f "$out/$name"
  if ! iverilog -g2012 -o "$out/$name" -s tb_mdio "$@" $sources > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "FAIL $name does not build"
    failed=$((failed + 1))
    return 1
  fi
}

# the bench at the real MDC rate, its tally added to ours
if build tb_mdio; then
  timeout 600 vvp -n "$out/tb_mdio" > "$out/tb_mdio.log" 2>&1
  status=$?
  grep -E '^FAIL' "$out/tb_mdio.log" | head -20
  grep -E 'frames, .* seen by the PHY' "$out/tb_mdio.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_mdio.log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL tb_mdio printed no result (exit $status)"
    failed=$((failed + 1))
  else
    echo "tb_mdio: $line"
    p=${line%% passed*}
    f=${line#*, }
    f=${f%% failed}
    passed=$((passed + p))
    failed=$((failed + f))
    [ "$status" -ne 0 ] && [ "$f" -eq 0 ] && failed=$((failed + 1))
  fi
fi

# Self-check of the bench: MDC at 25 MHz / 6 (240 ns) breaks the clause 22 limits, and the
# PHY model must say so
if build tb_mdio_fast -DMDC_HALF=3; then
  timeout 600 vvp -n "$out/tb_mdio_fast" > "$out/tb_mdio_fast.log" 2>&1
  if grep -q '^FAIL mdio_phy .*MDC period' "$out/tb_mdio_fast.log" &&
     grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/tb_mdio_fast.log"; then
    echo "tb_mdio_fast: the PHY model caught the 240 ns MDC"
    passed=$((passed + 1))
  else
    echo "FAIL tb_mdio_fast: a 240 ns MDC was not caught"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
