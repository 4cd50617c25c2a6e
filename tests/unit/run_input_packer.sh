#!/usr/bin/env bash
# Unit tests of the input unit, the packer and the FEC port
#
# Usage: tests/unit/run_input_packer.sh [--mutants [NAME...]]
# With --mutants, each bench is also run on altered copies of the RTL (all of them, or
# the named ones), and a mutant passes when the bench or an assertion rejects it.
# BUILD_DIR, if set, is the build folder in place of build/input_packer. RX_PERIODS lists the
# rx_clk periods in picoseconds at which the FIFO bench runs each seed (625 and 680 when
# unset), and each mutant of the FIFO bench is built once and run at each of them.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/input_packer}
mkdir -p "$build"

read -r -a periods <<< "${RX_PERIODS:-625 680}"
fifo_seeds=(1 2 3)

passed=0
failed=0
run_mutants=0
selected=()
if [ "${1:-}" = "--mutants" ]; then
  run_mutants=1
  shift
  selected=("$@")
fi

verilator_flags=(--timing --assert --timescale 1ps/1ps -j 4
  -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY)
common_sources=("$root/rtl/rx_pkg.sv" "$root/rtl/rx_sync.sv" "$root/rtl/sram_2p_64x64.sv"
  "$root/tb/macros/fakeregfile_64x64.sv")
input_sources=("$root/rtl/rx_input_capture.sv" "$root/rtl/rx_input.sv")
fifo_sources=("$root/rtl/rx_packer.sv" "$root/rtl/rx_fec_if.sv")

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# a period list that cannot run fails the script
if [ "${#periods[@]}" -eq 0 ]; then
  echo "RX_PERIODS names no period"
  exit 1
fi
for period in "${periods[@]}"; do
  if ! [[ $period =~ ^[0-9]+$ ]]; then
    echo "RX_PERIODS holds \"$period\", which is not a whole number of picoseconds"
    exit 1
  fi
done

# lint one unit
lint() {
  local name=$1 top=$2
  shift 2
  echo "lint $name"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing "$@" --top-module "$top" \
      "${common_sources[@]}" "${input_sources[@]}" "${fifo_sources[@]}" \
      > "$build/lint_$name.log" 2>&1; then
    record 0 "lint $name"
  else
    sed -n 1,20p "$build/lint_$name.log"
    record 1 "lint $name"
  fi
}

# build a bench into its own folder; the remaining arguments are sources and -G options
build_bench() {
  local dir=$1 top=$2
  shift 2
  mkdir -p "$dir"
  verilator --binary "${verilator_flags[@]}" --Mdir "$dir" -o tb --top-module "$top" "$@" \
    > "$dir/build.log" 2>&1
}

# run a built bench with the plusargs that follow, log in a folder, and pass it when it
# prints its PASS line and exits cleanly
run_bench() {
  local name=$1 binary=$2 dir=$3
  shift 3
  mkdir -p "$dir"
  echo "run $name, log in $dir/run.log"
  if ! "$binary" "$@" > "$dir/run.log" 2>&1; then
    grep -E "^(FAIL|tb_)|%Error" "$dir/run.log" | tail -8
    return 1
  fi
  grep -E "^tb_[a-z_]+: seed .*phases" "$dir/run.log"
  grep -E "^tb_" "$dir/run.log" | grep -v -E "^tb_[a-z_]+: seed .*phases" | tail -3
  grep -q "^PASS" "$dir/run.log"
}

lint rx_input_taps6 rx_input -GTAPS=6
lint rx_input_taps2 rx_input -GTAPS=2
lint rx_input_taps7 rx_input -GTAPS=7
lint rx_packer rx_packer
lint rx_fec_if rx_fec_if

# The input bench has rx_clk alone, so its run does not depend on the period
for setting in "6 1" "2 2" "7 3"; do
  set -- $setting
  name="tb_rx_input_taps$1"
  dir="$build/$name"
  echo "build $name (rx_clk only, one run)"
  if build_bench "$dir" tb_rx_input -GTAPS="$1" -GSEED="$2" \
      "${common_sources[@]}" "${input_sources[@]}" "$root/tests/unit/tb_rx_input.sv"; then
    run_bench "$name" "$dir/tb" "$dir"
    record $? "$name"
  else
    tail -20 "$dir/build.log"
    record 1 "$name"
  fi
done

# build the FIFO bench once, then run each seed at each period
dir="$build/tb_rx_fifo"
echo "build tb_rx_fifo"
if build_bench "$dir" tb_rx_fifo "${common_sources[@]}" "${fifo_sources[@]}" "$root/tests/unit/tb_rx_fifo.sv"; then
  for period in "${periods[@]}"; do
    for seed in "${fifo_seeds[@]}"; do
      name="tb_rx_fifo_seed$seed"
      run_bench "$name at rx_clk $period ps" "$dir/tb" "$build/p$period/$name" "+seed=$seed" "+rx_period_ps=$period"
      record $? "$name rx_clk $period ps"
    done
  done
else
  tail -20 "$dir/build.log"
  record 1 "tb_rx_fifo"
fi

# Mutants: name, file, sed expression and the text that the failure must show
mutants=(
  "fold_tail#rx_input.sv#s/tail_word\[capture_index\[1:0\]\]/tail_word[~capture_index[1:0]]/#FAIL fft_data"
  "sub_word_shift#rx_input.sv#s/: {1'b0, phase};/: {1'b0, phase} + 4'd1;/#FAIL fft_data"
  "offset_no_abort#rx_input.sv#s/assign abort = offset_write || !lane_enable;/assign abort = !lane_enable;/#FAIL fft_valid"
  "lane_no_abort#rx_input.sv#s/assign abort = offset_write || !lane_enable;/assign abort = offset_write;/#FAIL fft_valid"
  "no_freeze#rx_input.sv#s/freeze_pending <= 1'b1;/freeze_pending <= 1'b0;/#FAIL tag"
  "term_sign#rx_input.sv#s/- {head_sample\[i-1\]\[7\], head_sample\[i-1\]};/+ {head_sample[i-1][7], head_sample[i-1]};/#FAIL tail_queue"
  "tag_step#rx_input.sv#s/tag_count <= tag_count + 2'd1;/tag_count <= tag_count + 2'd3;/#FAIL tag"
  "count_kept_in_reset#rx_input_capture.sv#s/      next_count <= 6'd0;//#FAIL fft_valid"
  "late_tail_terms#rx_input.sv#s/launch_delay\[1\] \&\& launch_tag/launch_delay[0] \&\& fft_tag/#FAIL tail_queue"
  "wide_spacing#rx_input.sv#s/assign launch_ready = (since_launch >= START_SPACING);/assign launch_ready = (since_launch >= 6'd40);/#FAIL drop"
  "double_launch#rx_input.sv#s/assign launch_ready = (since_launch >= START_SPACING);/assign launch_ready = (since_launch >= 6'd20);/;s/pending <= candidate \&\& !launch \&\& !drop;/pending <= candidate \&\& !drop;/#cycles apart"
  "short_symbol#rx_input.sv#s/LAST_WORD = 6'd35;/LAST_WORD = 6'd31;/#overwritten"
  "late_launch#rx_input.sv#s/LAUNCH_DEADLINE = 5'd27;/LAUNCH_DEADLINE = 5'd31;/;s/assign launch = candidate \&\& launch_ready;/assign launch = candidate \&\& launch_ready \&\& candidate_wait == 5'd31;/#overwritten"
  "full_at_63#rx_packer.sv#s/held >= 7'd64/held >= 7'd63/#FAIL stall"
  "drop_pulse_in_reset#rx_packer.sv#s/if (rst || fifo_rst) begin/if (rst) begin/#FAIL drop"
  "no_mask#rx_packer.sv#s/ \& ~(6'h3f << lane_count\[lane\])//#FAIL data"
  "seven_bits#rx_packer.sv#s/lane_count\[lane\] = 3'd6;/lane_count[lane] = 3'd7;/#FAIL data"
  "stream_kept_in_reset#rx_packer.sv#s/      position <= 7'd0;//#FAIL data"
  "early_publish#rx_packer.sv#s/wptr_gray <= wptr ^ (wptr >> 1);/wptr_gray <= (wptr + 7'(s4_done)) ^ ((wptr + 7'(s4_done)) >> 1);/#FAIL phantom"
  "reader_reset_to_zero#rx_fec_if.sv#s/      read_ptr <= wptr_binary;/      read_ptr <= 7'd0;/;s/      rptr <= wptr_binary;/      rptr <= 7'd0;/#FAIL data"
  "two_credits#rx_fec_if.sv#s/CREDITS = 3'd4;/CREDITS = 3'd2;/#FAIL drain"
  "read_unwritten#rx_fec_if.sv#s/assign readable = (available != 7'd0) \&\& /assign readable = /#FAIL phantom"
  "one_word_stuck#rx_fec_if.sv#s/assign readable = (available != 7'd0)/assign readable = (available > 7'd1)/#FAIL late"
  "head_not_held#rx_fec_if.sv#s/assign head_free = !fec_valid || fec_ready;/assign head_free = 1'b1;/#FAIL hold"
  "binary_read_pointer#rx_fec_if.sv#s/rptr_gray <= next_rptr ^ (next_rptr >> 1);/rptr_gray <= next_rptr;/#FAIL gray"
  "valid_in_reset#rx_fec_if.sv#s/      fec_valid <= 1'b0;/      fec_valid <= fec_valid;/#FAIL reset"
)

if [ "$run_mutants" -eq 1 ]; then
  for entry in "${mutants[@]}"; do
    IFS='#' read -r name file expression expect <<< "$entry"
    if [ "${#selected[@]}" -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
      continue
    fi
    case "$file" in
      rx_input*) top=tb_rx_input; bench="$root/tests/unit/tb_rx_input.sv"; list=("${input_sources[@]}")
        settings=(-GCYCLES=400000); runs=("") ;;
      *) top=tb_rx_fifo; bench="$root/tests/unit/tb_rx_fifo.sv"; list=("${fifo_sources[@]}")
        settings=(); runs=("${periods[@]}") ;;
    esac
    dir="$build/mutants/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    sed "$expression" "$root/rtl/$file" > "$dir/rtl/$file"
    echo "mutant $name"
    if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
      echo "  the expression changed nothing"
      record 1 "mutant $name"
      continue
    fi
    sources=()
    for source in "${list[@]}"; do
      if [ "$(basename "$source")" = "$file" ]; then
        sources+=("$dir/rtl/$file")
      else
        sources+=("$source")
      fi
    done
    if ! build_bench "$dir" "$top" "${settings[@]}" \
        "${common_sources[@]}" "${sources[@]}" "$bench"; then
      tail -5 "$dir/build.log"
      record 1 "mutant $name"
      continue
    fi

    # run the FIFO bench's mutants at every period, the input bench's once
    for period in "${runs[@]}"; do
      if [ -n "$period" ]; then
        plusargs=(+rounds=2 "+rx_period_ps=$period")
        at=" at rx_clk $period ps"
        log="$dir/p$period/run.log"
      else
        plusargs=()
        at=""
        log="$dir/run.log"
      fi
      mkdir -p "$(dirname "$log")"
      "$dir/tb" "${plusargs[@]}" > "$log" 2>&1
      status=$?
      if [ "$status" -ne 0 ] || grep -q "^FAIL" "$log"; then
        if grep -q -- "$expect" "$log"; then
          grep -E "FAIL|%Error" "$log" | head -2 | sed 's/^/  /'
          record 0 "mutant $name rejected$at"
        else
          echo "  rejected$at, but without \"$expect\""
          grep -E "FAIL|%Error" "$log" | head -3 | sed 's/^/  /'
          record 1 "mutant $name$at"
        fi
      else
        echo "  the bench passed the mutant$at"
        record 1 "mutant $name$at"
      fi
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
