#!/usr/bin/env bash
# Unit benches against mutants of the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mutant_units}
selected=("$@")

# each mutant's patch, its bench and the check that must report it
cases=(
  "mutant_butterfly_clip_bit9.patch#butterfly#FAIL part sum"
  "mutant_square_bit7.patch#square#FAIL square of"
  "mutant_ahead_op_addr.patch#tone_lane#landed while tone in flight"
  "mutant_ahead_host_index.patch#tone_lane#landed while tone in flight"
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

# run a bench on one RTL folder and keep its log
run_bench() {
  local bench=$1 rtl=$2 dir=$3 start status
  local settings=()
  # Run one tone lane configuration past the slicer's own assertions, so that a mutant must be
  # caught by the bench's checks and not only by an assertion in the changed RTL. Its run takes
  # under a second, so build it without C++ optimization, which nearly halves the build.
  if [[ $bench == tone_lane ]]; then
    settings=(RUNS=taps2_seed3 LINT=0 SIM_ARGS=+verilator+error+limit+1000 "VERILATOR_FLAGS=-CFLAGS -O0")
  fi
  mkdir -p "$dir"
  start=$(date +%s)
  env "${settings[@]}" RTL_DIR="$rtl" BUILD_DIR="$dir" bash "$root/tests/unit/run_$bench.sh" \
    > "$dir/bench.log" 2>&1
  status=$?
  echo "  $bench took $(( $(date +%s) - start )) s, exit $status, log in $dir/bench.log"
  return $status
}

mkdir -p "$build"
begin=$(date +%s)

# pick the mutants named, or all, and their benches
chosen=()
benches=()
for entry in "${cases[@]}"; do
  IFS='#' read -r patch_name bench expect <<< "$entry"
  if [[ ${#selected[@]} -gt 0 && " ${selected[*]} " != *" ${patch_name%.patch} "* ]]; then
    continue
  fi
  chosen+=("$entry")
  if [[ " ${benches[*]} " != *" $bench "* ]]; then
    benches+=("$bench")
  fi
done
if [[ ${#chosen[@]} -eq 0 ]]; then
  echo "no mutant matches ${selected[*]}"
  exit 1
fi

# run each bench once on the RTL as it stands
for bench in "${benches[@]}"; do
  echo "bench $bench on rtl/"
  run_bench "$bench" "$root/rtl" "$build/rtl/$bench"
  status=$?
  if [[ $status -ne 0 ]]; then
    grep -E "FAIL|%Error" "$build/rtl/$bench/bench.log" | head -5 | sed 's/^/  /'
  fi
  record $status "$bench on rtl/"
done

# each mutant must make its bench fail with the expected check
for entry in "${chosen[@]}"; do
  IFS='#' read -r patch_name bench expect <<< "$entry"
  name=${patch_name%.patch}
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  echo "mutant $patch_name on $bench"
  if ! (cd "$dir" && patch -p0 --batch --quiet --no-backup-if-mismatch < "$root/tests/cases/$patch_name"); then
    echo "  the patch does not apply"
    record 1 "$name"
    continue
  fi
  if diff -rq "$root/rtl" "$dir/rtl" > /dev/null; then
    echo "  the patch changed nothing"
    record 1 "$name"
    continue
  fi
  diff -r "$root/rtl" "$dir/rtl" | grep '^>' | sed 's/^>/  changed:/'
  if run_bench "$bench" "$dir/rtl" "$dir/$bench"; then
    echo "  the bench passed the mutant"
    record 1 "$name"
  elif grep -q -- "$expect" "$dir/$bench/bench.log"; then
    grep -m 1 -- "$expect" "$dir/$bench/bench.log" | sed 's/^/  /'
    record 0 "$name killed by $bench"
  else
    echo "  failed, but without \"$expect\""
    grep -E "FAIL|%Error" "$dir/$bench/bench.log" | head -5 | sed 's/^/  /'
    record 1 "$name"
  fi
done

echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[[ $failed -eq 0 ]]
