#!/usr/bin/env bash
# Host path unit bench
#
# Usage: run_host.sh [DIR]   files in DIR replace the rtl/ files of the same name
# BUILD_DIR, if set, is the build folder in place of build/host. SEEDS lists the seeds (SEED
# names a single one; 1 to 4 when neither is set), and RX_PERIODS the rx_clk periods in
# picoseconds at which each seed runs (625 and 680 when unset). HOST_SOURCES, if set, is a folder that
# holds rtl/ and tests/unit/rx_host_tb.sv in place of the project's, such as a patched copy.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sources_root=${HOST_SOURCES:-$root}
if [[ ! -d $sources_root/rtl || ! -f $sources_root/tests/unit/rx_host_tb.sv ]]; then
  echo "no rtl/ or tests/unit/rx_host_tb.sv in $sources_root"
  exit 1
fi
override=${1:-}
build=${BUILD_DIR:-$root/build/host}
sources=(rx_pkg rx_clocking_pkg rx_sync rx_clock_gate rx_clock_mux rx_clocking rx_ahb_rx rx_ahb rx_regs)
read -r -a seeds <<< "${SEEDS:-${SEED:-1 2 3 4}}"
read -r -a periods <<< "${RX_PERIODS:-625 680}"

# a seed or period list that cannot run fails the script
if [[ ${#seeds[@]} -eq 0 || ${#periods[@]} -eq 0 ]]; then
  echo "no seed or no rx_clk period to run"
  exit 1
fi
for period in "${periods[@]}"; do
  if ! [[ $period =~ ^[0-9]+$ ]]; then
    echo "RX_PERIODS holds \"$period\", which is not a whole number of picoseconds"
    exit 1
  fi
done

# collect sources, taking replacements where given
files=("$root/tb/cells/asap7_cells.sv")
for name in "${sources[@]}"; do
  if [[ -n $override && -f $override/$name.sv ]]; then
    echo "replacing $name.sv with $override/$name.sv"
    files+=("$override/$name.sv")
  else
    files+=("$sources_root/rtl/$name.sv")
  fi
done
files+=("$sources_root/tests/unit/rx_host_tb.sv")
if [[ -n ${HOST_SOURCES:-} ]]; then
  echo "host bench and RTL from $sources_root"
fi

if [[ -n $override ]]; then
  objects=$build/obj_replaced
else
  objects=$build/obj
fi
mkdir -p "$objects"

# build
echo "building the host bench in $objects"
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-ZERODLY -Wno-DECLFILENAME -Wno-MULTITOP \
  --top-module rx_host_tb --Mdir "$objects" -o rx_host_tb "${files[@]}" \
  > "$objects/build.log" 2>&1 || { tail -40 "$objects/build.log"; exit 1; }
grep -E "%Warning|%Error" "$objects/build.log" | head -20

passed=0
failed=0

record() {
  if [[ $1 -eq 0 ]]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# run each seed at each period; a run passes on its own summary line with no test failed
for period in "${periods[@]}"; do
  mkdir -p "$objects/p$period"
  for seed in "${seeds[@]}"; do
    log=$objects/p$period/seed$seed.log
    echo "running seed $seed at rx_clk $period ps, log in $log"
    "$objects/rx_host_tb" "+seed=$seed" "+rx_period_ps=$period" > "$log" 2>&1
    status=$?
    grep -E '^host path bench|^ *(FAIL|fail) |^[0-9]+ passed, [0-9]+ failed$' "$log" | sed 's/^ */  /'
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    [[ $status -eq 0 && $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
    record $? "rx_host_tb seed $seed rx_clk $period ps"
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
