#!/usr/bin/env bash
# The listed-misses judge must pass a run that matches its list and fail every kind of mismatch, the I/O register tie check must fail a tied CE, and the four-state summary must fail a run that misses a reset or a tally
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fake() {
  cat > "$work/run.sh" <<SH
#!/bin/sh
echo "case_a                 3 s  tests/cases/case_a.scn: 10 passed, $1 failed"
echo "case_b                 3 s  tests/cases/case_b.scn: 10 passed, $2 failed"
echo "$((20)) passed, $(($1 + $2)) failed"
echo "four-state run:"
echo "5 passed, $3 failed"
echo "\$finish called"
echo "25 passed, $(($1 + $2 + $3)) failed"
[ $(($1 + $2 + $3)) -eq 0 ]
SH
  chmod +x "$work/run.sh"
}

passed=0
failed=0
# WANT LABEL COMMAND...: the command must exit 0 for pass and not 0 for fail
judge() {
  local want=$1 label=$2
  shift 2
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "pass: $label"; passed=$((passed + 1))
  else
    echo "FAIL: $label"; cat "$work/out.txt"; failed=$((failed + 1))
  fi
}

expect() {
  printf '%b' "$3" > "$work/list.txt"
  judge "$1" "$2" python3 scripts/listed_misses.py "$work/list.txt" -- "$work/run.sh"
}

fake 0 2 0
expect pass "a listed failing case" "case_b cause\n"
expect fail "an unlisted failing case" ""
fake 0 0 0
expect fail "a listed case that passes" "case_b cause\n"
expect pass "no failure and no list" ""
fake 0 0 3
expect fail "a four-state failure not listed" ""
expect pass "a listed four-state failure" "fourstate cause\n"
fake 0 1 0
expect fail "a listed case that did not run" "case_b cause\ncase_c cause\n"
printf '#!/bin/sh\necho nothing\n' > "$work/run.sh"
expect fail "a run with no case line" ""

# The I/O register tie check must pass open CEs and fail a tied CE, an empty
# netlist and an unreadable one
ioff() {
  judge "$1" "$2" python3 scripts/check_ioff_ties.py "$3"
}

ioff pass "I/O registers with CE open" tests/cases/ioff_ties/open.json
ioff fail "an I/O register with CE tied" tests/cases/ioff_ties/tied.json
ioff fail "a netlist without I/O registers" tests/cases/ioff_ties/none.json
head -c 100 tests/cases/ioff_ties/open.json > "$work/cut.json"
ioff fail "a cut netlist" "$work/cut.json"

# The four-state summary must pass logs that reach every unit after every
# reset, and fail a missing reset kind, a case without its tally and a case
# that exited without a failed check
fourstate_log() {
  cat > "$work/$1.log" <<LOG
0     power-up (rst_n)                                1.000      451.120         0
1     $2                           452.120      540.571         0

output                                                samples   unknown first (us)
irq_n                                                  495846         0
SRAM 3 reads and 8 writes, 1 reports taken, 1 generated frames, 1 decryptions
TX frames at the pins: 1 0 $3 0 0 0
2 resets judged, 495846 samples over 991.691 us
LOG
  [ "$4" = tally ] && echo "495847 passed, 0 failed" >> "$work/$1.log"
  echo "$5" > "$work/$1.status"
}

summary() {
  judge "$1" "$2" python3 tests/top/fourstate_summary.py "$work"/fs_*.log
}

rm -f "$work"/fs_*
fourstate_log fs_core "core reset (RESET_CTRL bit 0)" 2 tally 0
fourstate_log fs_125 "clk_125 reset (RESET_CTRL bit 1)" 2 tally 0
fourstate_log fs_pin "board reset (rst_n)" 2 tally 0
summary pass "four-state logs after every reset"
fourstate_log fs_pin "core reset (RESET_CTRL bit 0)" 2 tally 0
summary fail "four-state logs without a board reset"
fourstate_log fs_pin "board reset (rst_n)" 2 none 0
summary fail "a four-state case without its tally"
fourstate_log fs_pin "board reset (rst_n)" 2 tally 1
summary fail "a four-state case that exited 1 with no failed check"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
