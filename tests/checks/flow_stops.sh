#!/usr/bin/env bash
# Tests of the stops of the placed design

set -u
cd "$(dirname "$0")/../.."
work=build/checks/flow_stops
cases=tests/cases/flow_stops
rm -rf "$work"
mkdir -p "$work"

# Choose the placed database (PLACED_ODB) and the synthesized netlist beside it
placed=${PLACED_ODB:-build/flow/results/sky130hd/baq_rc/bands_ci/3_3_place_gp.odb}
netlist=$(dirname "$placed")/1_2_yosys.v
for file in "$placed" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "flow_stops: FAIL no file $file (make flow-ci-place)"
    exit 1
  fi
done
cp "$placed" "$work/placed.odb"

passed=0
failed=0

# Run one case: name, expected exit (pass or fail), the items that must fail, a pattern that the output must
# hold, then the command. A failing case must fail on its own items and on no other.
run_case() {
  local name=$1 expected=$2 items=$3 pattern=$4
  shift 4
  local log=$work/$name.log
  echo "flow_stops: $name"
  "$@" > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -ne 0 ] && outcome=fail
  local failed_items
  failed_items=$(grep -oE '^check_(placed|floorplan): FAIL [a-z_]+' "$log" | awk '{print $3}' | grep -vx constraints |
    sort -u | tr '\n' ' ' | sed 's/ $//')
  if [ "$outcome" = "$expected" ] && [ "$failed_items" = "$items" ] && grep -Eq "$pattern" "$log"; then
    echo "flow_stops:   ok, ${outcome}ed (expected $expected): $(grep -E -m1 "$pattern" "$log" |
      sed -E 's/^(.{40}).{30,}(.{120})$/\1 ... \2/')"
    passed=$((passed + 1))
  else
    echo "flow_stops:   WRONG, ${outcome}ed (exit $status) on '$failed_items', expected $expected on '$items' with '$pattern'; see $log"
    grep -E 'FAIL' "$log" | head -5 | sed 's/^/flow_stops:     /'
    failed=$((failed + 1))
  fi
}

placed_check() {
  CHECK_ODB=$1 CHECK_CONSTRAINTS=$2 openroad -no_init -threads 1 -exit scripts/check_placed.tcl
}
floorplan_check() {
  CHECK_STAGE=global_place CHECK_ODB=$1 CHECK_NETLIST=$netlist CHECK_CONFIG=flow/config.mk \
    openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
}

# Copy the constraints with one patch of tests/cases/flow_stops applied
patched_constraints() {
  local name=$1
  mkdir -p "$work/$name"
  cp -r constraints "$work/$name/constraints"
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work/$name" -i "$PWD/$cases/$name.patch" \
      > "$work/$name.patch.log" 2>&1; then
    echo "flow_stops: $cases/$name.patch does not apply, see $work/$name.patch.log"
    failed=$((failed + 1))
  fi
}

# Copy the placed database with one fault put in
bad_placed() {
  local kind=$1
  BAD_KIND=$kind BAD_IN=$work/placed.odb BAD_OUT=$work/$kind.odb \
    openroad -no_init -threads 1 -exit $cases/bad_placed.tcl > "$work/$kind.make.log" 2>&1 ||
    { echo "flow_stops: could not make $kind, see $work/$kind.make.log"; failed=$((failed + 1)); }
  grep bad_placed "$work/$kind.make.log"
}

# The placed database as the flow made it
run_case placed_good pass "" "check_placed: every check passed" placed_check "$work/placed.odb" constraints
run_case floorplan_good pass "" "check_floorplan: every check passed" floorplan_check "$work/placed.odb"

# An input of the shift mode without an input delay
patched_constraints no_input_delay
run_case no_input_delay fail "input_delays" "FAIL input_delays +shift: 1 input port without an input delay: in_last$" \
  placed_check "$work/placed.odb" "$work/no_input_delay/constraints"

# A constraint of the functional mode that names a port the design does not have
patched_constraints missing_port
run_case missing_port fail "sdc_objects" "FAIL sdc_objects +func: 1 message .*port 'hmastlock' not found" \
  placed_check "$work/placed.odb" "$work/missing_port/constraints"

# A macro moved onto another; its read registers are left behind, far from its pins
bad_placed macro_overlap
run_case macro_overlap fail "macros read_registers" "FAIL macros .* overlaps " floorplan_check "$work/macro_overlap.odb"

# A power pin of one cell taken off its net
bad_placed supply_open
run_case supply_open fail "supply_pins" "FAIL supply_pins .*/VPWR on no net" \
  placed_check "$work/supply_open.odb" constraints

if [ $failed -ne 0 ]; then
  echo "flow_stops: FAIL $failed of $((passed + failed)) cases"
  exit 1
fi
echo "flow_stops: PASS $passed cases"
