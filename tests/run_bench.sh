#!/usr/bin/env bash
# Build the lane testbench with Verilator and run every run of it
#
# Usage: run_bench.sh [RUN...]   runs named by their plusargs, e.g. "+test=host +seed=2"
# BENCH_RTL, if set, lists the design files to build in place of the RTL. GRADE (625 or 680) picks the
# design file, whose first clock gives the bench's period. BENCH_DESIGN, if set, names another design
# file, whose "bench" section then gives the bench sources, include folders and runs. BENCH_BUILD, if
# set, is the build folder in place of build/bench, and BENCH_JOBS the compile jobs (4 when unset).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
objects=$build/obj
logs=$build/logs
mkdir -p "$objects" "$logs"
cd "$root"

runs=(
  "+test=workload"
  "+test=resets"
  "+test=reset_sweep"
  "+test=host +seed=1"
  "+test=host +seed=2"
  "+test=offsets"
  "+test=fifo"
  "+test=swap"
  "+test=disabled"
  "+test=ahb"
  "+test=link"
  "+test=counters"
)
# runs of another design file
design_file=${BENCH_DESIGN:-design_${GRADE:-625}.json}
if [[ -n ${BENCH_DESIGN:-} ]]; then
  if [[ ! -f $design_file ]]; then
    echo "no design file $design_file"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$design_file")
fi
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

# period of the grade, from its design file
if [[ ! -f $design_file ]]; then
  echo "no design file $design_file for grade ${GRADE:-625}"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
period_ns=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file")
echo "grade ${GRADE:-625}: +period_ns=$period_ns from $design_file"

# design sources: the design file, else the project's list, else the package first
if [[ -n ${BENCH_RTL:-} ]]; then
  read -r -a design <<< "$BENCH_RTL"
elif python3 -c 'import json,sys; sys.exit(0 if json.load(open(sys.argv[1])).get("files") else 1)' "$design_file"; then
  mapfile -t design < <(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print("\n".join(files.get("rtl", []) if isinstance(files, dict) else files))' "$design_file")
elif [[ -f scripts/rtl_files.py ]]; then
  mapfile -t design < <(python3 scripts/rtl_files.py)
else
  design=(rtl/rx_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/rx_pkg.sv ]] || design+=("$file")
  done
fi

bench=(tb/macros/*.sv tb/cells/asap7_cells.sv model/rx_model_pkg.sv tb/rx_lane_tb_pkg.sv tb/rx_lane_tb.sv)
includes=(-Itb)

# bench sources and include folders of another design file
if [[ -n ${BENCH_DESIGN:-} ]]; then
  mapfile -t listed < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$design_file")
  mapfile -t folders < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["inc"]))' \
    "$design_file")
  bench=(tb/macros/*.sv tb/cells/asap7_cells.sv "${listed[@]}")
  includes=()
  for folder in "${folders[@]}"; do
    [[ -n $folder ]] && includes+=("-I$folder")
  done
  echo "bench of $design_file: ${listed[*]}, include ${folders[*]}"
  mapfile -t defines < <(python3 -c '
import json, sys
for name, value in json.load(open(sys.argv[1]))["bench"].get("defines", {}).items():
    print(f"+define+{name}={value}")' "$design_file")
  if [[ ${#defines[@]} -gt 0 ]]; then
    includes+=("${defines[@]}")
    echo "bench defines: ${defines[*]}"
  fi
fi

# build
echo "building the bench in $objects"
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    "${includes[@]}" --top-module rx_lane_tb --Mdir "$objects" -o rx_lane_tb \
    "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
grep -c "%Warning" "$build/build.log" | xargs -I{} echo "built with {} warnings in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$logs/$name.log
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$objects/rx_lane_tb" $run +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-24s %s  %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figure"
  if [[ $verdict == FAIL ]]; then
    grep -E "BENCH FAIL|%Error|Assertion|%Fatal" "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
