#!/usr/bin/env bash
# Clean-link run of the lane bench at another tap count
#
# Usage: run_link_taps.sh TAPS [PATCH]   builds the two-tap lane's RTL with TAPS taps and the bench with
# the same count, then runs +test=link. A PATCH of tests/cases is applied to the copied RTL first, and the
# script then passes only when the run fails. GRADE (625 or 680) picks the design file that the build
# starts from.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
taps=${1:?give the tap count, 2 to 7}
fault=${2:-}
if [[ ! $taps =~ ^[2-7]$ ]]; then
  echo "run_link_taps: FAIL tap count $taps is outside 2 to 7"
  exit 1
fi
build=$root/build/bench_t$taps${fault:+_$(basename "$fault" .patch)}
cd "$root"

# copy the RTL and set the lane's tap count
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"
sed -i "s/^  parameter int TAPS = 2$/  parameter int TAPS = $taps/" "$build/rtl/rx_lane.sv"
if [[ $(grep -c "^  parameter int TAPS = $taps\$" "$build/rtl/rx_lane.sv") -ne 1 ]]; then
  echo "run_link_taps: FAIL rtl/rx_lane.sv has no default of two taps to change"
  exit 1
fi
echo "run_link_taps: lane RTL with $taps taps in $build/rtl"

# apply the fault, if one is given
if [[ -n $fault ]]; then
  if ! patch -s -d "$build" -p1 < "$fault"; then
    echo "run_link_taps: FAIL $fault does not apply to the RTL"
    exit 1
  fi
  echo "run_link_taps: applied $fault"
fi

# write a design file with the copied RTL and the bench's tap count
python3 - "design_${GRADE:-625}.json" "$build" "$taps" <<'PY'
import json, os, sys
source, build, taps = sys.argv[1:]
design = json.load(open(source))
files = design["files"]
design["files"] = [os.path.join(build, f) if f.startswith("rtl/") else f for f in files]
design["bench"]["defines"] = {"RX_TAPS": taps}
design["bench"]["plusargs"] = ["+test=link"]
json.dump(design, open(os.path.join(build, "design.json"), "w"), indent=1)
PY

BENCH_DESIGN=$build/design.json BENCH_BUILD=$build bash tests/run_bench.sh
status=$?

# judge the run
if [[ -z $fault ]]; then
  [[ $status -eq 0 ]] && echo "run_link_taps: PASS clean link at $taps taps" \
    || echo "run_link_taps: FAIL clean link at $taps taps"
  exit $status
fi
if [[ $status -ne 0 ]] && grep -q "BENCH FAIL" "$build/logs/test=link.log"; then
  echo "run_link_taps: PASS the link run fails at $taps taps with $(basename "$fault")"
  exit 0
fi
echo "run_link_taps: FAIL the link run passes at $taps taps with $(basename "$fault")"
exit 1
