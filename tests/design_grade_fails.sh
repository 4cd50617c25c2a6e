#!/usr/bin/env bash
# The design file comparison on its bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/design_grade_fails
rm -rf "$out"
mkdir -p "$out"
cd "$root"

failed=0

# Run the comparison on a copy of the 680 ps file; it must fail with its message
expect_fail() {
  local name=$1 pattern=$2 log=$out/$1.log
  if python3 scripts/design_grade.py --grade 680 --check --out "$out/$name.json" > "$log" 2>&1; then
    echo "design_grade_fails: FAIL $name passed"
    failed=$((failed + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "design_grade_fails: ok   $name: $(head -n 1 "$log")"
  else
    echo "design_grade_fails: FAIL $name failed without \"$pattern\""
    sed 's/^/  /' "$log"
    failed=$((failed + 1))
  fi
}

# Make each bad input from the committed file
sed 's/"period_ns": 0.68,/"period_ns": 0.625,/' design_680.json > "$out/period_left.json"
expect_fail period_left 'differs from design_625.json'
sed 's/"+test=swap",//' design_680.json > "$out/run_dropped.json"
expect_fail run_dropped 'differs from design_625.json'
expect_fail missing 'is missing'

# The good file passes
if python3 scripts/design_grade.py --grade 680 --check > "$out/good.log" 2>&1; then
  echo "design_grade_fails: ok   the committed file passes"
else
  echo "design_grade_fails: FAIL the committed file fails"
  cat "$out/good.log"
  failed=$((failed + 1))
fi

echo "design_grade_fails: $failed failed"
[[ $failed -eq 0 ]]
