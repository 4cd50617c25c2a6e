#!/usr/bin/env bash
# Checks of the counter change on their bad inputs
set -uo pipefail

pnr=${PNR:?PNR must give the layout tool command line}
start=${ECO_START:?ECO_START must name the start database}
eco=${ECO_BUILD:?ECO_BUILD must name the folder of the change}
cases=$eco/cases
logs=$cases/logs
rm -rf "$cases"
mkdir -p "$logs"

passed=0
failed=0

# Run a check that must fail with a line matching a pattern
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "eco_fails: running $name"
  local code=0
  "$@" > "$logs/$name.log" 2>&1 || code=$?
  local line
  line=$(grep -m1 -E -- "$pattern" "$logs/$name.log")
  if [[ $code -ne 0 && -n $line ]]; then
    echo "eco_fails: ok   $name (exit $code): $line"
    passed=$((passed + 1))
  else
    echo "eco_fails: FAIL $name: wanted a failure with /$pattern/, got exit $code, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

for file in "$start" "$eco/eco.odb" "$eco/spares_used.txt" "$eco/changed_nets.txt" "$eco/wires_eco.txt" \
            "$eco/wires_start.txt" "$eco/connected.def" "$eco/scratch_routed.def"; do
  if [[ ! -f $file ]]; then
    echo "eco_fails: FAIL $file is missing"
    echo "eco_fails: 0 passed, 1 failed"
    exit 1
  fi
done

# Start with one cell moved: the change must stop before it connects anything
mkdir -p "$cases/moved"
echo "eco_fails: making the moved start"
if ! CASE_FROM="$start" CASE_DIR="$cases/moved" $pnr tests/cases/eco_start_moved.tcl > "$logs/make_moved.log" 2>&1; then
  tail -20 "$logs/make_moved.log"
  echo "eco_fails: FAIL the moved start could not be made"
  exit 1
fi
expect_fail start_moved 'FAIL the start .* has digest' \
  env ECO_START="$cases/moved/start.odb" ECO_BUILD="$cases/moved" $pnr eco/counters/connect.tcl

# A used spare left off the list: the floorplan check must find it connected
grep -v '^spare_slicer_05_ao22_0 ' "$eco/spares_used.txt" > "$cases/spares_short.txt"
expect_fail spare_unlisted 'FAIL spare_slicer_05_ao22_0 (output Y is on|input .* is not on)' \
  env CHECK_SPARES_USED="$cases/spares_short.txt" CHECK_STAGE=routed CHECK_DB="$eco/eco.odb" CHECK_MODE=func \
  $pnr scripts/check_floorplan.tcl

# A held net with a wire that moved: the wire comparison must name it
awk 'NR == 1000 { sub(/,/, ",1") } { print }' "$eco/wires_eco.txt" > "$cases/wires_moved.txt"
expect_fail held_wire_moved 'FAIL net .* changed its wires but not its connections' \
  python3 eco/counters/compare_wires.py --start "$eco/wires_start.txt" --eco "$cases/wires_moved.txt" \
  --changed "$eco/changed_nets.txt" --out "$cases/wires_compare.txt"

# A changed net that touches a layer which must stay: the comparison must refuse it
expect_fail held_layer_touched 'FAIL layer M5 must stay unchanged' \
  python3 eco/counters/compare_wires.py --start "$eco/wires_start.txt" --eco "$eco/wires_eco.txt" \
  --changed "$eco/changed_nets.txt" --held M5 M9 --out "$cases/wires_compare_layer.txt"

# A changed net that the router did not route: the splice must stop
echo "eco_no_such_net" > "$cases/changed_extra.txt"
cat "$eco/changed_nets.txt" >> "$cases/changed_extra.txt"
expect_fail splice_missing_net 'FAIL net eco_no_such_net is missing' \
  python3 eco/counters/splice.py --connected "$eco/connected.def" --routed "$eco/scratch_routed.def" \
  --changed "$cases/changed_extra.txt" --out "$cases/routed.def"

# A design file of 2.1 that lost one of its added runs
mkdir -p "$cases/design"
cp eco/counters/design_625.json eco/counters/design_680.json "$cases/design/"
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"].pop()
open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")' "$cases/design/design_625.json"
expect_fail design_run_lost 'FAIL .*design_625.json differs' \
  python3 eco/counters/design_files.py --check --out-dir "$cases/design"

echo "eco_fails: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
