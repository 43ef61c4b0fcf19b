#!/bin/bash
# The sign-off scripts on a clean log, a log with hold violations, a log without its timing report
# and a log with a promoted net that no global network carries
cd "$(dirname "$0")/../../.."
logs=tests/cases/pnr_logs
passed=0
failed=0

# name, expected exit (0 or 1), text the output must hold, command
expect() {
  local name=$1 want=$2 text=$3
  shift 3
  local output status
  output=$(timeout 120 "$@" 2>&1)
  status=$?
  if { [ "$want" = 0 ] && [ $status -eq 0 ]; } || { [ "$want" = 1 ] && [ $status -ne 0 ] && [ $status -ne 124 ]; }; then
    if grep -qF -- "$text" <<< "$output"; then
      passed=$((passed + 1))
      echo "pass: $name"
      return
    fi
  fi
  failed=$((failed + 1))
  echo "FAIL: $name (exit $status, wanted $want and \"$text\")"
}

expect "pnr_summary accepts the clean log" 0 "| yes |" python3 scripts/pnr_summary.py $logs/good/s8_seed1
expect "pnr_summary fails on hold violations" 1 "FAIL hold: 2 violations" python3 scripts/pnr_summary.py $logs/hold/s8_seed1
expect "pnr_summary fails without a timing report" 1 "FAIL hold: the log has no post-route timing report" \
  python3 scripts/pnr_summary.py $logs/untimed/s8_seed1
expect "pnr_summary fails on a promoted net left off the globals" 1 "FAIL globals: 1 promoted nets not routed" \
  python3 scripts/pnr_summary.py $logs/unrouted_global/s8_seed1

# The release report fails these single folders in any case (one seed, no placed netlist), so its
# seed row must give the hold result
expect "release_report reads no hold violation" 1 "| 0 hold violations |" \
  python3 scripts/release_report.py $logs/good/s8_seed1 --netlist build/none.json
expect "release_report fails on hold violations" 1 "| yes | clk\$TRELLIS_IO_IN 416.8 of 104.0 | 2 hold violations |" \
  python3 scripts/release_report.py $logs/hold/s8_seed1 --netlist build/none.json
expect "release_report fails without a timing report" 1 "| no hold figure in the log (no post-route timing report) |" \
  python3 scripts/release_report.py $logs/untimed/s8_seed1 --netlist build/none.json

expect "release_report names a promoted net left off the globals" 1 "| yes | clk\$TRELLIS_IO_IN 416.8 of 104.0 | 0 hold violations | 1 promoted nets not routed, first rst_copy |" \
  python3 scripts/release_report.py $logs/unrouted_global/s8_seed1 --netlist build/none.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
