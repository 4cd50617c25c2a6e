#!/bin/bash
# Tone lane loop testbench
set -u

# take another copy of the RTL when RTL_DIR is set
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/tone_lane}
symbols=${SYMBOLS:-400}
selected=${RUNS:-}
passed=0
failed=0

sources=(
  "$rtl/rx_pkg.sv"
  "$rtl/rx_mult.sv"
  "$rtl/rx_square.sv"
  "$rtl/sram_2p_32x46.sv"
  "$rtl/sram_1p_64x21.sv"
  "$root/tb/macros/fakeregfile_32x46.sv"
  "$root/tb/macros/fakeram7_64x21.sv"
  "$rtl/rx_pteq_filter.sv"
  "$rtl/rx_pteq.sv"
  "$rtl/rx_slicer_decide.sv"
  "$rtl/rx_slicer.sv"
)

mkdir -p "$build"

# count one result
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# lint each unit at two tap counts
lint() {
  local top=$1
  shift
  echo "lint $top $*"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM \
    --top-module "$top" "$@" "${sources[@]}" > "$build/lint_$top$*.log" 2>&1
  local status=$?
  cat "$build/lint_$top$*.log"
  record "lint $top $*" $status
}

# build and run one configuration
run() {
  local name=$1
  local taps=$2
  local seed=$3
  local dir="$build/$name"
  echo "build $name (TAPS $taps, seed $seed, $symbols symbols)"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique ${VERILATOR_FLAGS:-} \
      -GTAPS="$taps" -GSYMBOLS="$symbols" --top-module rx_tone_lane_tb \
      -Mdir "$dir/obj" -o sim \
      "${sources[@]}" "$root/tests/unit/rx_tone_lane_tb.sv" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    record "$name" 1
    return
  fi
  echo "run $name"
  "$dir/obj/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 ${SIM_ARGS:-} 2>&1 | tee "$dir/run.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^PASS$" "$dir/run.log" && ! grep -q "%Error" "$dir/run.log"; then
    record "$name" 0
  else
    record "$name" 1
  fi
}

if [ "${LINT:-1}" -eq 1 ]; then
  lint rx_pteq -GTAPS=6
  lint rx_pteq -GTAPS=2
  lint rx_slicer
fi

# run each configuration, or those named in RUNS
for entry in "taps6_seed1 6 1" "taps6_seed2 6 2" "taps2_seed3 2 3" "taps7_seed4 7 4"; do
  read -r name taps seed <<< "$entry"
  if [ -n "$selected" ] && [[ " $selected " != *" $name "* ]]; then
    continue
  fi
  run "$name" "$taps" "$seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
