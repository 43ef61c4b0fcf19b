#!/usr/bin/env bash
# Sign-off checks on small routed designs, good and faulty
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/signoff
cases=tests/cases
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS
# (0, "fail" for any other but a time-out or crash, or "any" for either) and
# print a line that matches
# PATTERN, unless PATTERN is empty
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$out/test_$name.log
  "$@" > $log 2>&1
  local status=$?
  local ok=1
  if [ "$want" = 0 ] && [ $status -ne 0 ]; then ok=0; fi
  if [ "$want" = fail ] && { [ $status -eq 0 ] || [ $status -eq 124 ]; }; then ok=0; fi
  if [ "$want" = any ] && [ $status -ge 124 ]; then ok=0; fi
  if [ -n "$pattern" ] && ! grep -qE -- "$pattern" $log; then ok=0; fi
  if [ $ok -eq 1 ]; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, wanted $want and '$pattern')"
    tail -8 $log | sed 's/^/    | /'
    failed=$((failed + 1))
  fi
}

mkdir -p $out
sources="rtl/common/qlb_sync.sv rtl/common/qlb_pulse_sync.sv rtl/common/qlb_reset_sync.sv"
sources="$sources rtl/common/qlb_async_fifo.sv rtl/common/qlb_ddr_in.sv rtl/common/qlb_ddr_out.sv"

# lint of the test design, in every variant
for defines in "" "-DSIGNOFF_UNSYNC -DSIGNOFF_GATED_SYNC -DSIGNOFF_FABRIC_REG -DSIGNOFF_NO_RX_DELAY"; do
  for synthesis in "" "-DSYNTHESIS"; do
    name=lint_verilator${defines:+_faulty}${synthesis:+_synthesis}
    expect $name 0 "" verilator --lint-only -Wall -Wno-DECLFILENAME $defines $synthesis \
      tests/unit/signoff/lint.vlt flow/ecp5_blackbox.sv rtl/record/qlb_ecp5_cells.sv $sources \
      tests/unit/signoff/signoff_top.sv --top-module signoff_top
  done
done
for top in port_pair bridge_pair; do
  for synthesis in "" "-DSYNTHESIS"; do
    expect lint_verilator_$top${synthesis:+_synthesis} 0 "" verilator --lint-only -Wall -Wno-DECLFILENAME \
      -Wno-UNUSEDPARAM $synthesis tests/unit/signoff/lint.vlt flow/ecp5_blackbox.sv rtl/common/qlb_pkg.sv $sources \
      rtl/mac/qlb_rx_port.sv rtl/mac/qlb_tx_port.sv rtl/host/qlb_host_bridge.sv tests/unit/signoff/$top.sv \
      --top-module $top
  done
done
expect lint_slang 0 "" yosys -q -p "read_slang -D SYNTHESIS flow/ecp5_blackbox.sv rtl/record/qlb_ecp5_cells.sv \
  $sources tests/unit/signoff/signoff_top.sv --top signoff_top; hierarchy -check -top signoff_top"
expect python_syntax 0 "" python3 -m py_compile scripts/check_cdc.py scripts/check_iologic.py scripts/check_rx_delay.py \
  scripts/release_report.py

expect build 0 "" timeout 900 tests/unit/signoff/build.sh

# crossings
cdc() {
  local run=$1
  shift
  timeout 600 python3 scripts/check_cdc.py --report $out/$run/report.json --netlist $out/$run/placed.json \
    --log $out/$run/nextpnr.log "$@"
}
expect cdc_good 0 "^7 passed, 0 failed" cdc good --crossings $cases/signoff_crossings.rst --require-all
expect cdc_unsynchronized fail "unlisted crossing rx_word.* -> leak_core" cdc unsync --crossings $cases/signoff_crossings.rst
expect cdc_bound_too_tight fail "takes [0-9.]+ ns, over 0.50 ns" cdc good --crossings $cases/signoff_crossings_tight.rst
expect cdc_listed_not_synchronized fail "leak_core.* is not a synchronizer stage" \
  cdc unsync --crossings $cases/signoff_crossings_leak.rst
expect cdc_gate_ahead fail "meta.* is fed by TRELLIS_COMB .*, not a register \(launched by .*clk_core_pin" \
  cdc gated --crossings $cases/signoff_crossings.rst
expect cdc_row_without_path fail "listed crossing 'Spare level' has no path" \
  cdc good --crossings $cases/signoff_crossings_spare.rst --require-all
expect cdc_row_without_path_allowed 0 "no path" cdc good --crossings $cases/signoff_crossings_spare.rst

# The real units may carry findings of their own, so only the coverage of
# the crossing list is judged here.
expect cdc_port_pair_listed any "^\| TX frame-end count .*\| pass" cdc pair
expect cdc_port_pair_no_unlisted 0 "" bash -c "! grep -q 'unlisted crossing' $out/test_cdc_port_pair_listed.log"
expect cdc_bridge_listed any "^\| Register bridge answer word, id and stat.*\| pass" cdc bridge
expect cdc_bridge_no_unlisted 0 "" bash -c "! grep -q 'unlisted crossing' $out/test_cdc_bridge_listed.log"
expect iologic_port_pair 0 "^11 passed, 0 failed" python3 scripts/check_iologic.py $out/pair/placed.json

python3 - $out/good/report.json $out/no_detail.json <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
del report["detailed_net_timings"]
json.dump(report, open(sys.argv[2], "w"))
PY
expect cdc_no_detailed_report fail "no detailed_net_timings section" python3 scripts/check_cdc.py \
  --report $out/no_detail.json --netlist $out/good/placed.json --crossings $cases/signoff_crossings.rst
expect cdc_missing_report fail "missing" python3 scripts/check_cdc.py --report $out/none.json \
  --netlist $out/good/placed.json --crossings $cases/signoff_crossings.rst
expect cdc_inventory_good 0 "0 failed" python3 scripts/check_cdc.py --inventory $out/good/synth.json \
  --crossings $cases/signoff_crossings.rst
expect cdc_inventory_spare_row fail "listed crossing 'Spare level' matches no synchronizer flop" \
  python3 scripts/check_cdc.py --inventory $out/good/synth.json --crossings $cases/signoff_crossings_spare.rst

# I/O registers
expect iologic_good 0 "^9 passed, 0 failed" python3 scripts/check_iologic.py $out/good/placed.json
expect iologic_fabric_register fail "sram_a\[1\] .* FAIL TRELLIS_FF .*SLICE" python3 scripts/check_iologic.py $out/fabric/placed.json
expect iologic_no_port fail "no port matches" python3 scripts/check_iologic.py $out/good/placed.json --ports "nothing_.*"
expect iologic_no_rx_delay fail "rgmii_rxd\[0\] .* FAIL IOLOGIC .*, delay 0 taps, wanted 50" \
  python3 scripts/check_iologic.py $out/nodelay/placed.json
expect iologic_delay_on_other_input fail "rgmii_rxd\[0\] .* FAIL IOLOGIC .*, delay 50 taps, wanted 0" \
  python3 scripts/check_iologic.py $out/good/placed.json --delayed "nothing_.*"
expect iologic_ddr_side 0 "^4 passed, 0 failed" python3 - <<'PY'
import sys
sys.path.insert(0, "scripts")
from check_iologic import registered
ddr = {"MODE": "IDDRX1_ODDRX1"}
cases = [({"parameters": ddr, "connections": {"RXDATA0": [7], "TXDATA0": []}}, "input", True),
         ({"parameters": ddr, "connections": {"TXDATA0": [7], "RXDATA0": []}}, "input", False),
         ({"parameters": ddr, "connections": {"TXDATA0": [7]}}, "output", True),
         ({"parameters": ddr, "connections": {"RXDATA0": [7]}}, "output", False)]
passed = sum(registered(cell, use) == want for cell, use, want in cases)
print(f"{passed} passed, {len(cases) - passed} failed")
sys.exit(passed != len(cases))
PY

# receive delay in the routed netlist and the bitstream configuration
rx_delay() {
  local run=$1 top=$2
  shift 2
  timeout 600 python3 scripts/check_rx_delay.py $out/$run/placed.json --textcfg $out/$run/$top.config "$@"
}
expect rx_delay_good 0 "^3 passed, 0 failed" rx_delay good signoff_top --lpf tests/unit/signoff/signoff_top.lpf
expect rx_delay_port_pair 0 "^5 passed, 0 failed" rx_delay pair port_pair --lpf tests/unit/signoff/port_pair.lpf
expect rx_delay_missing fail "rgmii_rxd\[0\] .* FAIL netlist delay 0; bitstream DEL_VALUE 0000000" \
  rx_delay nodelay signoff_top
grep -v "DELAY.DEL_VALUE" $out/good/signoff_top.config > $out/no_word.config
expect rx_delay_word_missing fail "rgmii_rx_ctl .* FAIL bitstream DEL_VALUE missing \|" python3 scripts/check_rx_delay.py \
  $out/good/placed.json --textcfg $out/no_word.config
sed '0,/^\.tile /s//garbage here\n&/;/^\.tile .*PICL0$/a garbage here' $out/good/signoff_top.config > $out/unparsed.config
expect rx_delay_unparsed_config fail "unparsed line 'garbage here'" python3 scripts/check_rx_delay.py \
  $out/good/placed.json --textcfg $out/unparsed.config
expect rx_delay_no_config fail "missing" python3 scripts/check_rx_delay.py $out/good/placed.json --textcfg $out/none.config
{ cat tests/unit/signoff/signoff_top.lpf; echo 'LOCATE COMP "rgmii_rxd[2]" SITE "E4";'; } > $out/extra_rx.lpf
expect rx_delay_lpf_port_absent fail "rgmii_rxd\[2\] .* FAIL located in the LPF but not in the netlist" \
  rx_delay good signoff_top --lpf $out/extra_rx.lpf
expect rx_delay_no_port fail "no port matches" rx_delay good signoff_top --ports "nothing_.*"

# release summary
release() {
  timeout 600 python3 scripts/release_report.py "$@" --lpf tests/unit/signoff/signoff_top.lpf \
    --netlist $out/good/synth.json --top signoff_top --crossings $cases/signoff_crossings.rst
}
seeds="$out/release/s8_seed1 $out/release/s8_seed2 $out/release/s8_seed3 $out/release/s8_seed4"
expect release_seeds_met fail "committed seed and one other meet every clock with hold \| pass \| seeds met: 1, 2, 3, 4" release $seeds
expect release_crossings_pass fail "clock crossings listed, synchronized and bounded \| pass" release $seeds
expect release_iologic_pass fail "registers in I/O logic \| pass" release $seeds
expect release_rx_delay_pass fail "receive delay on every RXD and RX_CTL input of the bitstream \| pass \| 3 passed, 0 failed" \
  release $seeds
expect release_allow_fail fail "\| 5 \| .*command.txt: --timing-allow-fail; placed.json: timing/allowFail" \
  release $seeds $out/allow/s8_seed5
expect release_three_seeds fail "FAIL only 3 seeds given" release $out/release/s8_seed1 $out/release/s8_seed2 $out/release/s8_seed3

expect release_hold_violation fail "\| 1 \| yes \| (yes|no) \| .* \| [0-9]+ hold violations \|" \
  release $out/hold/s8_seed1 $out/release/s8_seed2 $out/release/s8_seed3 $out/release/s8_seed4

rm -rf $out/cut_seed1 && cp -r $out/release/s8_seed1 $out/cut_seed1
head -100 $out/release/s8_seed1/nextpnr.log > $out/cut_seed1/nextpnr.log
expect release_log_cut_short fail "\| 1 \| yes \| (yes|no) \| .* \| no hold figure in the log" \
  release $out/cut_seed1 $out/release/s8_seed2 $out/release/s8_seed3 $out/release/s8_seed4

sed 's/--seed \$(SEED)/--seed $(SEED) --timing-allow-fail/' Makefile > $out/Makefile.allow
expect release_makefile_option fail "no allow option on a nextpnr line of the Makefile \| FAIL \| --timing-allow-fail" \
  release $seeds --makefile $out/Makefile.allow

expect release_rule 0 "^4 passed, 0 failed" python3 - <<'PY'
import sys
sys.path.insert(0, "scripts")
from release_report import release_met
cases = [({1: True, 2: False, 3: True, 4: False}, True),
         ({1: True, 2: False, 3: False, 4: False}, False),
         ({1: False, 2: True, 3: True, 4: True}, False),
         ({2: True, 3: True, 4: True}, False)]
passed = sum(release_met(seeds, 1) == want for seeds, want in cases)
print(f"{passed} passed, {len(cases) - passed} failed")
sys.exit(passed != len(cases))
PY

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
