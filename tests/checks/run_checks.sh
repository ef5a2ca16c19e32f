#!/usr/bin/env bash
# Tests of the layout checks

set -u
cd "$(dirname "$0")/../.."
results=build/flow/results/sky130hd/baq_rc
work=build/checks/tests
mkdir -p "$work"

# Choose the databases (PLACED_ODB, CTS_ODB, ROUTED_ODB) and the checks (all, or those named as arguments)
placed=${PLACED_ODB:-$results/bands/3_6_place_repair_timing.odb}
placed_report=${PLACED_REPORT:-$(dirname "${placed/\/results\//\/reports\/}")/scan_chains.txt}
cts=${CTS_ODB:-$results/bands_final/4_cts.odb}
routed=${ROUTED_ODB:-$(ls -t $results/*/5_route.odb $results/*/5_2_route.odb 2>/dev/null | head -1)}
selected=${*:-scan gates tree trunks inverters}

passed=0
failed=0

# Run one case: name, expected exit (pass, fail or any), a pattern the output must hold, then the command
# A check runs on a database of the flow, where its result is printed, and on copies with one fault put in
# by make_bad_input.tcl, where it must fail with the fault's message.
run_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  echo "test_checks: $name"
  "$@" > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -ne 0 ] && outcome=fail
  if { [ "$expected" = any ] || [ "$outcome" = "$expected" ]; } && grep -Eq "$pattern" "$log"; then
    echo "test_checks:   ok, ${outcome}ed (expected $expected): $(grep -E -m1 "$pattern" "$log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "test_checks:   WRONG, the check ${outcome}ed (exit $status), expected $expected with '$pattern'; see $log"
    tail -5 "$log" | sed 's/^/test_checks:     /'
    failed=$((failed + 1))
  fi
}

# Copy a database with one fault put in
make_bad() {
  local kind=$1 source=$2
  BAD_KIND=$kind BAD_IN=$source BAD_OUT=$work/$kind.odb \
    openroad -no_init -threads 2 -exit tests/checks/make_bad_input.tcl > "$work/$kind.make.log" 2>&1 ||
    { echo "test_checks: could not make $kind from $source, see $work/$kind.make.log"; failed=$((failed + 1)); }
  grep make_bad_input "$work/$kind.make.log"
}

# Copy the inputs first, since the flow may rewrite them
for file in "$placed" "$cts"; do
  if [ ! -f "$file" ]; then
    echo "test_checks: FAIL no database $file"
    exit 1
  fi
done
cp "$placed" "$work/placed.odb"
cp "$placed_report" "$work/scan_chains.txt" || { echo "test_checks: FAIL no stitching report $placed_report"; exit 1; }
cp "$cts" "$work/cts.odb"

tree() {
  CHECK_ODB=$1 openroad -no_init -threads 2 -exit scripts/check_clock_tree.tcl
}
gates() {
  CHECK_ODB=$1 openroad -no_init -threads 2 -exit scripts/check_clock_gates.tcl
}
trunks() {
  CHECK_ODB=$1 openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl
}
flush() {
  python3 scripts/scan_flush.py "$1" --report "$work/scan_chains.txt"
}

# Scan flush
if [[ " $selected " == *" scan "* ]]; then
  run_case scan_good pass "scan_flush: PASS" flush "$work/placed.odb"
  make_bad scan_cut "$work/placed.odb"
  run_case scan_cut fail "FAIL chain 3 ends after" flush "$work/scan_cut.odb"
  make_bad scan_swap "$work/placed.odb"
  run_case scan_swap fail "FAIL chain 3 ends at scan_out\[4\]" flush "$work/scan_swap.odb"
  make_bad scan_enable "$work/placed.odb"
  run_case scan_enable fail "chain  5 on clk_core: FAIL" flush "$work/scan_enable.odb"
fi

# Clock gates
if [[ " $selected " == *" gates "* ]]; then
  run_case gates_good pass "check_clock_gates: PASS both engines" gates "$work/placed.odb"
  make_bad gate_bypassed "$work/placed.odb"
  run_case gate_bypassed fail "FAIL u_fwd: gated share 0.0%" gates "$work/gate_bypassed.odb"
  make_bad gate_removed "$work/placed.odb"
  run_case gate_removed fail "FAIL u_inv has 0 clock gates" gates "$work/gate_removed.odb"
fi

# Clock tree: hclk's tree must pass on the flow's tree and fail once one of its registers is clocked ahead of it
if [[ " $selected " == *" tree "* ]]; then
  run_case tree_good any "slow: PASS hclk" tree "$work/cts.odb"
  make_bad early_sink "$work/cts.odb"
  run_case early_sink fail "slow: FAIL hclk .*skew" tree "$work/early_sink.odb"
fi

# Inverter pairs: no sink may see an inverted clock on the flow's tree, and one leaf inverter alone must be found
inverters() {
  CHECK_ODB=$1 BAD_KIND=${2:-} openroad -no_init -threads 2 -exit tests/checks/check_inverters.tcl
}
if [[ " $selected " == *" inverters "* ]]; then
  run_case inverters_good pass "check_inverters: PASS clk_core" inverters "$work/cts.odb"
  run_case single_inverter fail "check_inverters: FAIL clk_core: [0-9]+ sinks see an inverted clock" \
    inverters "$work/cts.odb" single_inverter
fi

# Clock trunks, on the first routed database
if [[ " $selected " == *" trunks "* ]]; then
  if [ -z "$routed" ]; then
    echo "test_checks: no routed database yet (5_route.odb or 5_2_route.odb): the trunk report is untested"
    failed=$((failed + 1))
  else
    cp "$routed" "$work/routed.odb"
    run_case trunks_routed any "report_clock_trunks: [0-9]+ trunk nets" trunks "$work/routed.odb"
    make_bad trunk_on_met2 "$work/routed.odb"
    run_case trunk_on_met2 fail "exception .* on met2" trunks "$work/trunk_on_met2.odb"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "test_checks: FAIL $failed of $((passed + failed)) cases"
  exit 1
fi
echo "test_checks: PASS $passed cases"
