#!/usr/bin/env bash
# Build and run the credit link, cell link, reset copy and configuration bus testbenches, one result line a case
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
rtl=${LINKS_RTL:-rtl}
out=${LINKS_OUT:-build/links/sim}
mkdir -p $out

passed=0
failed=0

# NAME SECONDS SOURCE PASSED FAILED
result() {
  printf '%-20s %3d s  %s: %d passed, %d failed\n' "$1" "$2" "$3" "$4" "$5"
  passed=$((passed + $4))
  failed=$((failed + $5))
}

build() {
  local top=$1
  shift
  # The link benches unroll into about 11 MB of C++, which takes over ten
  # minutes to compile optimized and under half a minute unoptimized, while
  # each run takes a few seconds either way.
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
       -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
       -Mdir $out/$top "$@" > $out/$top.build.log 2>&1; then
    tail -20 $out/$top.build.log
    echo "FAIL $top does not build"
    return 1
  fi
}

# a tally line of the log, or nothing
tally() {
  grep -E "^$2[0-9]+ passed, [0-9]+ failed$" "$1" | tail -1 | sed -E "s/^$2([0-9]+) passed, ([0-9]+) failed$/\1 \2/"
}

links_src=tests/unit/links/tb_links.sv
cell_src=tests/unit/links/tb_cell_links.sv
cfg_src=tests/unit/links/tb_cfg_chain.sv

# Link pairs
if build tb_links $rtl/common/qlb_link_out.sv $rtl/common/qlb_link_in.sv $links_src; then
  start=$SECONDS
  timeout 300 $out/tb_links/Vtb_links > $out/tb_links.log 2>&1
  status=$?
  took=$((SECONDS - start))
  grep -E "^FAIL|throughput:" $out/tb_links.log | head -20
  pair=$(tally $out/tb_links.log "pair: ")
  reset=$(tally $out/tb_links.log "reset_accept: ")
  total=$(tally $out/tb_links.log "")
  if [ -z "$pair" ] || [ -z "$reset" ] || [ -z "$total" ]; then
    tail -5 $out/tb_links.log
    echo "FAIL tb_links printed no result (exit $status)"
    result links_pair $took $links_src 0 1
  elif grep -q "%Error" $out/tb_links.log; then
    grep "%Error" $out/tb_links.log | head -5
    echo "FAIL tb_links raised an error"
    result links_pair $took $links_src 0 1
  else
    set -- $pair
    if [ $status -ne 0 ] && [ $2 -eq 0 ]; then
      echo "FAIL tb_links exited with $status"
      result links_pair $took $links_src $1 1
    else
      result links_pair $took $links_src $1 $2
    fi
    set -- $reset
    result links_reset_accept $took $links_src $1 $2
  fi

  # Planted bad uses must stop the run with the half's own assertion, once
  for plant in depth depth_head depth_held credit; do
    case $plant in
      depth)      message="transfer into a full buffer of 1" ;;
      depth_head) message="transfer into a full buffer of 2" ;;
      depth_held) message="held_receiver.*transfer into a full buffer of 1" ;;
      credit)     message="credit returned beyond 1" ;;
    esac
    start=$SECONDS
    timeout 60 $out/tb_links/Vtb_links +plant=$plant > $out/tb_links_$plant.log 2>&1
    status=$?
    took=$((SECONDS - start))
    fired=$(grep -c "Assertion failed.*$message" $out/tb_links_$plant.log)
    errors=$(grep -c "Assertion failed" $out/tb_links_$plant.log)
    if [ $status -ne 0 ] && [ "$fired" -eq 1 ] && [ "$errors" -eq 1 ] && ! grep -q "^FAIL" $out/tb_links_$plant.log; then
      grep "Assertion failed" $out/tb_links_$plant.log
      result links_plant_$plant $took $links_src 1 0
    else
      grep -E "^FAIL|%Error" $out/tb_links_$plant.log | head -5
      echo "FAIL planted $plant: assertion fired $fired times (exit $status)"
      result links_plant_$plant $took $links_src 0 1
    fi
  done
else
  result links_pair 0 $links_src 0 1
fi

# Cell links with frame ends, and the reset copy
cell_cases="delivery:cell_links_delivery frame_order:cell_links_order outstanding:cell_links_outstanding
            end_taken:cell_links_end_taken rate:cell_links_rate same_as_plain:cell_links_same_as_plain
            reset_copy:reset_copy"

if build tb_cell_links $rtl/common/qlb_link_out.sv $rtl/common/qlb_link_in.sv $rtl/common/qlb_cell_link_out.sv \
     $rtl/common/qlb_cell_link_in.sv $rtl/common/qlb_reset_copy.sv $cell_src; then
  start=$SECONDS
  timeout 300 $out/tb_cell_links/Vtb_cell_links > $out/tb_cell_links.log 2>&1
  status=$?
  took=$((SECONDS - start))
  grep -E "^FAIL|rate: [0-9]+ transfers" $out/tb_cell_links.log | head -20
  total=$(tally $out/tb_cell_links.log "")
  errors=$(grep -c "%Error" $out/tb_cell_links.log)
  for pair in $cell_cases; do
    check=${pair%%:*}
    name=${pair#*:}
    counts=$(tally $out/tb_cell_links.log "${check//_/ }: ")
    if [ -z "$counts" ] || [ -z "$total" ]; then
      echo "FAIL tb_cell_links printed no $check result (exit $status)"
      result $name $took $cell_src 0 1
    elif [ $errors -ne 0 ]; then
      echo "FAIL tb_cell_links raised $errors errors"
      result $name $took $cell_src 0 1
    else
      set -- $counts
      result $name $took $cell_src $1 $2
    fi
  done
  [ $errors -ne 0 ] && grep "%Error" $out/tb_cell_links.log | head -5
  [ -z "$total" ] && tail -5 $out/tb_cell_links.log

  # Each planted fault must make the check it targets fail. The halves' own
  # assertions may fire as well, so the run goes on past them.
  for plant in drop kind credit slow end reset; do
    case $plant in
      drop)   check="delivery" ;;
      kind)   check="frame order" ;;
      credit) check="outstanding" ;;
      slow)   check="rate" ;;
      end)    check="end taken" ;;
      reset)  check="reset copy" ;;
    esac
    start=$SECONDS
    timeout 300 $out/tb_cell_links/Vtb_cell_links +plant=$plant +verilator+error+limit+1000000 \
      > $out/tb_cell_links_$plant.log 2>&1
    status=$?
    took=$((SECONDS - start))
    counts=$(tally $out/tb_cell_links_$plant.log "$check: ")
    total=$(tally $out/tb_cell_links_$plant.log "")
    if [ -n "$counts" ] && [ -n "$total" ] && [ "${counts#* }" -gt 0 ]; then
      grep -m 1 "^FAIL.*$check" $out/tb_cell_links_$plant.log
      result cell_links_plant_$plant $took $cell_src 1 0
    else
      tail -3 $out/tb_cell_links_$plant.log
      echo "FAIL planted $plant: $check did not fail (${counts:-no result}, exit $status)"
      result cell_links_plant_$plant $took $cell_src 0 1
    fi
  done
else
  for pair in $cell_cases; do result ${pair#*:} 0 $cell_src 0 1; done
fi

# Configuration bus chain
if build tb_cfg_chain $rtl/common/qlb_pkg.sv $rtl/common/qlb_cfg_node.sv $cfg_src; then
  start=$SECONDS
  timeout 300 $out/tb_cfg_chain/Vtb_cfg_chain > $out/tb_cfg_chain.log 2>&1
  status=$?
  took=$((SECONDS - start))
  grep -E "^FAIL" $out/tb_cfg_chain.log | head -20
  chain=$(tally $out/tb_cfg_chain.log "")
  if [ -z "$chain" ]; then
    tail -5 $out/tb_cfg_chain.log
    echo "FAIL tb_cfg_chain printed no result (exit $status)"
    result cfg_chain $took $cfg_src 0 1
  else
    set -- $chain
    if [ $status -ne 0 ] && [ $2 -eq 0 ]; then
      echo "FAIL tb_cfg_chain exited with $status"
      result cfg_chain $took $cfg_src $1 1
    else
      result cfg_chain $took $cfg_src $1 $2
    fi
  fi
else
  result cfg_chain 0 $cfg_src 0 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
