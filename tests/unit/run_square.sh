#!/usr/bin/env bash
# Build and run the error squarer testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/square}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

# build with Verilator
echo "building the squarer testbench in $build from $rtl"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME ${VERILATOR_FLAGS:-} \
  --top-module rx_square_tb --Mdir "$build/obj" -o rx_square_tb \
  "$rtl/rx_square.sv" "$root/tests/unit/rx_square_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# run and keep the log
echo "running"
"$build/obj/rx_square_tb" +verilator+quiet | grep -v '^- ' | tee "$build/run.log"

# pass only on a clean summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [[ -z "$summary" ]]; then
  echo "no summary line, the testbench did not finish"
  exit 1
fi
[[ "$summary" =~ ,\ 0\ failed$ ]]
