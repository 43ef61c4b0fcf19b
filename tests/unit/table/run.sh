#!/usr/bin/env bash
# CID table unit test, a four-state run, then the unit test on planted faults, each of which must fail
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/table/test
mkdir -p "$build"
export TMPDIR=/tmp

rtl=(rtl/common/qlb_pkg.sv rtl/common/qlb_link_in.sv rtl/table/qlb_table_bank.sv rtl/table/qlb_cid_table.sv)

build_test() {
  local dir=$1; shift
  verilator --cc --exe --build -j 8 -O2 -Wno-fatal --top-module tb_table -Mdir "$dir" \
    -CFLAGS -O2 "$@" "$root/tests/unit/table/tb_table.sv" "$root/tests/unit/table/test_table.cpp" \
    > "$dir.build.log" 2>&1
}

passed=0
failed=0

cd "$root"
if build_test "$build/ok" "${rtl[@]/#/$root/}" && "$build/ok/Vtb_table" 1 | tee "$build/ok.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: table test"
  failed=$((failed + 1))
fi

# four-state run in Icarus
mkdir -p "$build/icarus"
if iverilog -g2012 -o "$build/icarus/tb_table_4state.vvp" rtl/common/qlb_pkg.sv rtl/common/qlb_link_in.sv rtl/table/qlb_table_bank.sv rtl/table/qlb_cid_table.sv tests/unit/table/tb_table_4state.sv > "$build/icarus/build.log" 2>&1 &&
   timeout 300 vvp -n "$build/icarus/tb_table_4state.vvp" > "$build/icarus/run.log" 2>&1 &&
   grep -Eq '^[0-9]+ passed, 0 failed' "$build/icarus/run.log"; then
  echo "pass: four-state run ($(grep -E '^[0-9]+ passed' "$build/icarus/run.log"))"
  passed=$((passed + 1))
else
  echo "FAIL: four-state run"
  failed=$((failed + 1))
fi

# planted faults: no merge of one of the three writes the read missed, no bubble, no bubble behind a
# delete, a bubble behind every operation, a holding register that can be overrun, a collision merge
# that takes every half way of the bank, and an alias write that also rewrites the lower half
fault() {
  local name=$1 pattern=$2 replacement=$3
  local dir=$build/fault_$name
  mkdir -p "$dir"
  sed "s/$pattern/$replacement/" rtl/table/qlb_cid_table.sv > "$dir/qlb_cid_table.sv"
  if cmp -s rtl/table/qlb_cid_table.sv "$dir/qlb_cid_table.sv"; then
    echo "FAIL: fault $name did not apply"
    failed=$((failed + 1))
    return
  fi
  if ! build_test "$dir/obj" "$root/rtl/common/qlb_pkg.sv" "$root/rtl/common/qlb_link_in.sv" "$root/rtl/table/qlb_table_bank.sv" "$dir/qlb_cid_table.sv"; then
    echo "FAIL: fault $name did not build"
    failed=$((failed + 1))
    return
  fi
  "$dir/obj/Vtb_table" 1 > "$dir/run.log" 2>&1
  if ! grep -q '^FAIL' "$dir/run.log" || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed' "$dir/run.log"; then
    echo "FAIL: fault $name was not detected by a check"
    failed=$((failed + 1))
  else
    echo "pass: fault $name detected ($(grep -c '^FAIL' "$dir/run.log") checks failed)"
    passed=$((passed + 1))
  fi
}

fault missed 'fwd_now1\[b\] <= v2 \&\& ' 'fwd_now1[b] <= 1'"'"'b0 \&\& '
fault fetch 'fwd_fetch\[b\] <= v2 \&\& ' 'fwd_fetch[b] <= 1'"'"'b0 \&\& '
fault late 'fwd_late\[b\] <= v3 \&\& ' 'fwd_late[b] <= 1'"'"'b0 \&\& '
fault bubble 'conflict = (held ? conflict_held : conflict_req) \&\& writer0;' 'conflict = 1'"'"'b0;'
fault delete 'issue \&\& (next.op == TOP_INSERT || next.op == TOP_DELETE_IF)' 'issue \&\& next.op == TOP_INSERT'
fault eager 'conflict_req) \&\& writer0;' 'conflict_req) \&\& v0;'
fault overrun 'assign take      = buffer_valid \&\& up \&\& !(held \&\& conflict_held \&\& writer0);' 'assign take      = buffer_valid \&\& up;'
fault halves ': fwd_late\[b\] \&\& old_write\[HALVES\*b+h\] ' ': fwd_late[b] '
fault alias 'decided_write\[2\*k\] = (place\[k\] \&\& !exists) || (delete_ok \&\& loc_onehot2\[k\]);' 'decided_write[2*k] = (place[k] \&\& !exists) || (delete_ok \&\& loc_onehot2[k]) || (is_insert2 \&\& match[k]);'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
