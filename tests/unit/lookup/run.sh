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
grep -E "operations joined|table credits|six decryptions" $out/tb_lookup.log
count=${summary#*, }
if [ $status -ne 0 ] && [ "${count%% failed*}" -eq 0 ]; then
  echo "FAIL tb_lookup exited with $status"
  echo "${summary%%,*}, 1 failed"
  exit 1
fi
echo "$summary"
passed=${summary%% passed*}
failed=${count%% failed*}

# planted faults, each of which a check must catch: an engine reserved one
# cycle short, scanner entries that take no follow-up place, a fifth table
# credit, and grants before the table is up
fault() {
  local name=$1 pattern=$2 replacement=$3
  local dir=$out/fault_$name
  mkdir -p $dir
  sed "s/$pattern/$replacement/" $rtl/core/qlb_lookup.sv > $dir/qlb_lookup.sv
  if cmp -s $rtl/core/qlb_lookup.sv $dir/qlb_lookup.sv; then
    echo "FAIL fault $name did not apply"
    failed=$((failed + 1))
    return
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lookup \
       -Mdir $dir/obj $rtl/common/qlb_pkg.sv $dir/qlb_lookup.sv tests/unit/lookup/tb_lookup.sv \
       > $dir/build.log 2>&1; then
    echo "FAIL fault $name does not build"
    failed=$((failed + 1))
    return
  fi
  # the unit's own simulation errors must not end the run before the bench's checks
  timeout 600 $dir/obj/Vtb_lookup +verilator+error+limit+100000 > $dir/run.log 2>&1
  if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' $dir/run.log; then
    echo "pass: fault $name detected ($(grep -c '^FAIL' $dir/run.log) checks failed)"
    passed=$((passed + 1))
  else
    echo "FAIL fault $name was not detected by a check"
    failed=$((failed + 1))
  fi
}

fault reserve "reserved\\[e\\] <= 4'd8;" "reserved[e] <= 4'd7;"
fault scan_place ' || pick\[SCANNER\]);' ');'
fault credit 'table_credits <= TW.(TABLE_CREDITS);' 'table_credits <= TW'"'"'(TABLE_CREDITS + 1);'
fault up 'table_up_q    <= table_up;' 'table_up_q    <= 1'"'"'b1;'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
