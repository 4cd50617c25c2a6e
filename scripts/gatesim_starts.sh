#!/usr/bin/env bash
# Gate-level bench runs from more random starts
set -uo pipefail

gatesim=${1:?give the gatesim folder of a sign-off run, with a synth and a final folder}
out=${2:?give an output folder}
first=${3:?give the first seed}
last=${4:?give the last seed}
jobs=${5:-8}

mkdir -p "$out"
list=$out/commands.txt
: > "$list"

# Collect one command a run, netlist and seed, from the command of sign-off's first random start
for netlist in synth final; do
  commands=("$gatesim/$netlist"/run.*.seed1.log.cmd)
  if [[ ! -f ${commands[0]} ]]; then
    echo "gatesim_starts: FAIL no run commands in $gatesim/$netlist"
    exit 1
  fi
  mkdir -p "$out/$netlist"
  for command in "${commands[@]}"; do
    name=$(basename "$command" .seed1.log.cmd)
    name=${name#run.}
    line=$(cat "$command")
    if [[ $line != *"+verilator+rand+reset+2 +verilator+seed+1" ]]; then
      echo "gatesim_starts: FAIL $command does not end with a random start of seed 1"
      exit 1
    fi
    for ((seed = first; seed <= last; seed++)); do
      printf '%s\t%s\t%s\t%s\n' "$netlist" "$name" "$seed" "${line% +verilator+seed+1} +verilator+seed+$seed" >> "$list"
    done
  done
done
total=$(wc -l < "$list")
echo "gatesim_starts: $total runs, seeds $first to $last, $jobs at a time"

# Run one command and judge its log: it passes when it exits 0, its last line from the bench is
# BENCH PASS, and no line reports a bench failure, an error or a failed assertion
judge() {
  local netlist=$1 name=$2 seed=$3 command=$4
  local log=$out/$netlist/$name.seed$seed.log
  local status=0
  bash -c "$command" > "$log" 2>&1 || status=$?
  local last_line
  last_line=$(grep -v -E '^(- |SIGNOFF|$)' "$log" | tail -1)
  if [[ $status -eq 0 && $last_line == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    echo "pass $netlist $name $seed"
  else
    echo "FAIL $netlist $name $seed exit $status: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log")"
  fi
}
export -f judge
export out

start=$(date +%s)
tr '\n' '\0' < "$list" | xargs -0 -P "$jobs" -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r n r s c <<< "$1"; judge "$n" "$r" "$s" "$c"' _ {} \
  | tee "$out/verdicts.txt" | grep -E '^FAIL' || true

passed=$(grep -c '^pass' "$out/verdicts.txt")
failed=$(grep -c '^FAIL' "$out/verdicts.txt")
echo "gatesim_starts: $passed passed, $failed failed of $total in $(( $(date +%s) - start )) s"
for netlist in synth final; do
  echo "gatesim_starts: $netlist: $(grep -c "^pass $netlist " "$out/verdicts.txt") passed, $(grep -c "^FAIL $netlist " "$out/verdicts.txt") failed"
done
[[ $failed -eq 0 && $passed -eq $total ]]
