#!/usr/bin/env bash
# The start runner on its bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/gatesim_starts_fails
rm -rf "$out"
mkdir -p "$out/gatesim/synth" "$out/gatesim/final"

# Make a sign-off folder of stand-in runs: good ones on both netlists, bad ones on the final netlist
for kind in good late_error seed_five crash; do
  for netlist in synth final; do
    if [[ $netlist == synth && $kind != good ]]; then continue; fi
    echo "cd $root && bash tests/cases/gatesim_fake_run.sh $kind +test=$kind +verilator+rand+reset+2 +verilator+seed+1" \
      > "$out/gatesim/$netlist/run.test=$kind.seed1.log.cmd"
  done
done

# Run seeds 4 to 6; the good runs must pass and each bad one must fail
status=0
bash "$root/scripts/gatesim_starts.sh" "$out/gatesim" "$out/runs" 4 6 2 > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
failed=0
expect() {
  if grep -q -E "$1" "$out/runs/verdicts.txt"; then
    echo "gatesim_starts_fails: ok   $2"
  else
    echo "gatesim_starts_fails: FAIL $2"
    failed=$((failed + 1))
  fi
}
expect '^pass synth test=good 4$' "a good run passes"
expect '^FAIL final test=late_error 5 exit 0: %Error.*never armed' "an error after BENCH PASS fails"
expect '^FAIL final test=seed_five 5 exit 0: BENCH FAIL' "a bench failure from one seed fails"
expect '^pass final test=seed_five 6$' "the same run from another seed passes"
expect '^FAIL final test=crash 4 exit 134' "a crash fails"
if [[ $status -eq 0 ]]; then
  echo "gatesim_starts_fails: FAIL the runner passed with failed runs"
  failed=$((failed + 1))
fi
echo "gatesim_starts_fails: $failed failed"
[[ $failed -eq 0 ]]
