#!/usr/bin/env bash
# Top-level bench runs of baq_rc

set -u
cd "$(dirname "$0")/.."
build=build/bench
outside=""
if [ "${1:-}" = "--outside" ]; then
  # A run that design.json does not list, in a build of its own
  outside=$2
  build=build/bench_$outside
  shift 2
fi
mkdir -p "$build"

# Read the RTL, bench files and runs from design.json: every plusargs entry, or those named as arguments
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json, sys
wanted = ["+test=" + name for name in sys.argv[1:]]
entries = json.load(open("design.json"))["bench"]["plusargs"]
print("\n".join(e for e in entries if not wanted or e.split()[0] in wanted))' "$@")
if [ -n "$outside" ]; then
  runs=("+test=$outside")
fi
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#rtl[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "design.json names no RTL or no runs"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the bench as sign-off does (Verilator, timing, O1)
build_start=$(date +%s.%N)
echo "building $top with ${#rtl[@]} RTL files and the macro models in tb/models"
rm -rf "$build/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Irtl \
    tb/models/*.v "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build; see $build/build.log)"
  exit 1
fi
if ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1; then
  tail -5 "$build/compile.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not compile; see $build/compile.log)"
  exit 1
fi

echo "bench built in $(echo "$(date +%s.%N) - $build_start" | bc) s"

# Run each entry with the first clock's period appended
# A run passes when its last line is BENCH PASS with no BENCH FAIL or error.
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  body=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$')
  last=$(echo "$body" | tail -1)
  summary=$(grep -m 1 '^run .*clk_core cycles' "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-18s %6.1f s  %s\n' "$name" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    printf 'FAIL %-18s %6.1f s  %s\n' "$name" "$seconds" "$summary"
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" | sed 's/^/     /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/     /'
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
