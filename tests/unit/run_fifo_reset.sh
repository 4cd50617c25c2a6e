#!/usr/bin/env bash
# FIFO reset unit bench
#
# Usage: run_fifo_reset.sh [SEED...]   seeds 1 to 3 when none are given
# BUILD_DIR, if set, is the build folder in place of build/fifo_reset. RX_PERIODS lists the
# rx_clk periods in picoseconds at which each seed runs (625 and 680 when unset). After the
# seeds, the bench also runs at the first period on copies of the RTL with each bad input
# below, and each must fail. FIFO_RESET_SOURCES, if set, is a folder that holds rtl/ and
# tests/unit/tb_rx_fifo_reset.sv in place of the project's, such as a patched copy.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sources_root=${FIFO_RESET_SOURCES:-$root}
if [[ ! -d $sources_root/rtl || ! -f $sources_root/tests/unit/tb_rx_fifo_reset.sv ]]; then
  echo "no rtl/ or tests/unit/tb_rx_fifo_reset.sv in $sources_root"
  exit 1
fi
build=${BUILD_DIR:-$root/build/fifo_reset}
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
  seeds=(1 2 3)
fi
read -r -a periods <<< "${RX_PERIODS:-625 680}"

# a period list that cannot run fails the script
if [[ ${#periods[@]} -eq 0 ]]; then
  echo "RX_PERIODS names no period"
  exit 1
fi
for period in "${periods[@]}"; do
  if ! [[ $period =~ ^[0-9]+$ ]]; then
    echo "RX_PERIODS holds \"$period\", which is not a whole number of picoseconds"
    exit 1
  fi
done

sources=(rx_pkg.sv rx_clocking_pkg.sv rx_sync.sv rx_clock_gate.sv rx_clock_mux.sv rx_clocking.sv
  rx_packer.sv rx_fec_if.sv rx_regs.sv sram_2p_64x64.sv)

# Bad inputs: patch, then the failure that the bench must report
cases=(
  "fifo_reset_reader_zero.patch#FAIL invented"
  "fifo_reset_no_host_copy.patch#FAIL counted"
)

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

# write a file list of the RTL in a folder, with the bench and its models
write_list() {
  local rtl=$1 list=$2 file
  : > "$list"
  for file in "${sources[@]}"; do
    echo "$rtl/$file" >> "$list"
  done
  printf '%s\n' "$root/tb/cells/asap7_cells.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
    "$sources_root/tests/unit/tb_rx_fifo_reset.sv" >> "$list"
}

# the simulator's command line, from the make include of the tools
sim_command() {
  make --no-print-directory -s -C "$root" -f tools/sim.mk \
    --eval 'sim-command: ; @echo $(call SIM_RUN,$(FILES),$(TOP),$(SEED))' \
    sim-command FILES="$1" TOP=tb_rx_fifo_reset SEED="$2"
}

# run one seed at one period; the status is the simulator's, and the log must end in PASS
run_seed() {
  local list=$1 seed=$2 period=$3 log=$4
  local command status start
  command=$(sim_command "$list" "$seed") || return 2
  read -r -a command <<< "$command"
  start=$(date +%s)
  "${command[@]}" "+seed=$seed" "+rx_period_ps=$period" > "$log" 2>&1
  status=$?
  grep -E '^tb_rx_fifo_reset: (seed|host_clk rose)' "$log"
  grep -E '^tb_rx_fifo_reset: ([0-9]+ of|PASS|FAIL|failed)' "$log" | tail -n 3
  grep -E '^FAIL' "$log" | head -n 5
  echo "seed $seed at rx_clk $period ps took $(( $(date +%s) - start )) s, exit $status"
  [[ $status -eq 0 ]] && grep -q '^tb_rx_fifo_reset: PASS$' "$log" && ! grep -q '^FAIL' "$log"
}

mkdir -p "$build"
write_list "$sources_root/rtl" "$build/files.f"

for period in "${periods[@]}"; do
  mkdir -p "$build/p$period"
  for seed in "${seeds[@]}"; do
    echo "run seed $seed at rx_clk $period ps, log in $build/p$period/seed$seed.log"
    run_seed "$build/files.f" "$seed" "$period" "$build/p$period/seed$seed.log"
    record $? "tb_rx_fifo_reset seed $seed rx_clk $period ps"
  done
done

# each bad input must make the bench fail with its expected check
period=${periods[0]}
for entry in "${cases[@]}"; do
  IFS='#' read -r patch_name expect <<< "$entry"
  name=${patch_name%.patch}
  dir=$build/p$period/cases/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for file in "${sources[@]}"; do
    cp "$sources_root/rtl/$file" "$dir/rtl/$file"
  done
  echo "bad input $patch_name at rx_clk $period ps, log in $dir/run.log"
  if ! (cd "$dir" && patch -p0 --quiet --no-backup-if-mismatch < "$root/tests/cases/$patch_name"); then
    echo "  the patch does not apply"
    record 1 "bad input $name rx_clk $period ps"
    continue
  fi
  changed=0
  for file in "${sources[@]}"; do
    cmp -s "$sources_root/rtl/$file" "$dir/rtl/$file" || changed=1
  done
  if [[ $changed -eq 0 ]]; then
    echo "  the patch changed nothing"
    record 1 "bad input $name rx_clk $period ps"
    continue
  fi
  write_list "$dir/rtl" "$dir/files.f"
  if run_seed "$dir/files.f" 1 "$period" "$dir/run.log" > "$dir/summary.log"; then
    echo "  the bench passed the bad input"
    record 1 "bad input $name rx_clk $period ps"
  elif grep -q "^$expect" "$dir/run.log" && grep -q '^tb_rx_fifo_reset: FAIL' "$dir/run.log"; then
    grep -m 1 "^$expect" "$dir/run.log" | sed 's/^/  /'
    record 0 "bad input $name rejected rx_clk $period ps"
  else
    echo "  failed, but without \"$expect\""
    sed 's/^/  /' "$dir/summary.log"
    record 1 "bad input $name rx_clk $period ps"
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
