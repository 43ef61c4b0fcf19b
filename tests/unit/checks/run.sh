#!/usr/bin/env bash
# The listed-misses judge must pass a run that matches its list and fail every kind of mismatch, and the I/O register tie check must fail a tied CE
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
