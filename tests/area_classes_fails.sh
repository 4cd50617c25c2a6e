#!/usr/bin/env bash
# The class count on its bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/area_classes_fails
mkdir -p "$out"
passed=0
failed=0

# Count the good netlist of a single cell, which must pass
cat > "$out/good.v" <<'NETLIST'
module rx_lane(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (
    .Y(y),
    .A(a)
  );
endmodule
NETLIST
if python3 "$root/scripts/area_classes.py" --netlist "good=$out/good.v" --out "$out/good.txt" > "$out/good.log" 2>&1 \
    && grep -q '^area_classes: good: 1 cells, 1 inverters' "$out/good.log"; then
  echo "area_classes_fails: good netlist counted"
  passed=$((passed + 1))
else
  cat "$out/good.log"
  echo "area_classes_fails: FAIL the good netlist was not counted"
  failed=$((failed + 1))
fi

# Each bad netlist must end the count with a failure that names its fault
declare -A expect=(
  [two_drivers]="two drivers"
  [unparsed_line]="line not understood"
  [open_instance]="is not closed"
  [no_cells]="no instances"
)
for name in two_drivers unparsed_line open_instance no_cells; do
  status=0
  python3 "$root/scripts/area_classes.py" --netlist "$name=$root/tests/cases/area_classes/$name.v" \
    --out "$out/$name.txt" > "$out/$name.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] && grep -q "FAIL.*${expect[$name]}" "$out/$name.log"; then
    echo "area_classes_fails: $name fails as it should: $(grep FAIL "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "area_classes_fails: FAIL $name was not caught (exit $status)"
    failed=$((failed + 1))
  fi
done

# The good netlist of one inverter must fail a ceiling of none
status=0
python3 "$root/scripts/area_classes.py" --netlist "good=$out/good.v" --max-inverters good=0 \
  --out "$out/ceiling.txt" > "$out/ceiling.log" 2>&1 || status=$?
if [[ $status -ne 0 ]] && grep -q "FAIL inverters over the ceiling in good" "$out/ceiling.log"; then
  echo "area_classes_fails: a ceiling of no inverters fails as it should"
  passed=$((passed + 1))
else
  echo "area_classes_fails: FAIL the inverter ceiling was not applied (exit $status)"
  failed=$((failed + 1))
fi

# Open items: a row at the figure holds the miss, a tighter or unreadable row fails, and so does a row
# whose netlist is within its ceiling
run_pending() {
  local name=$1 ceiling=$2 pending=$3 want=$4 text=$5
  local status=0
  python3 "$root/scripts/area_classes.py" --netlist "good=$out/good.v" --max-inverters "good=$ceiling" \
    --pending "$root/tests/cases/area_classes/$pending" --out "$out/$name.txt" > "$out/$name.log" 2>&1 || status=$?
  if { [[ $want == pass && $status -eq 0 ]] || [[ $want == fail && $status -ne 0 ]]; } && grep -q "$text" "$out/$name.log"; then
    echo "area_classes_fails: $name gives $want as it should: $(grep -E 'open|FAIL' "$out/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    cat "$out/$name.log"
    echo "area_classes_fails: FAIL $name did not $want (exit $status)"
    failed=$((failed + 1))
  fi
}
run_pending pending_held 0 pending_held pass "open good: 1 inverters, within the 1 of the row area_classes"
run_pending pending_tight 0 pending_tight fail "FAIL inverters over the ceiling in good"
run_pending pending_unreadable 0 pending_unreadable fail "cannot be read"
run_pending pending_clean 5 pending_held fail "must be removed"

echo "area_classes_fails: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
