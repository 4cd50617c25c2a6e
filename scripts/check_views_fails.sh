#!/usr/bin/env bash
# Checks of the hand-off views on their bad inputs
set -uo pipefail

pnr=${PNR:?PNR must give the layout tool command line}
views=${VIEWS_DIR:?VIEWS_DIR must name the views folder}
python=${VIEWS_PYTHON:-python3}
tolerance=${VIEWS_TOLERANCE:-3}
work=$views/work
cases=$views/cases
logs=$cases/logs
rm -rf "$cases"
mkdir -p "$logs"

passed=0
failed=0
declare -A status

for file in "$views/rx_lane_ss.lib" "$views/rx_lane_ss.spef" "$views/rx_lane.lef" "$views/rx_lane.v" \
            "$views/rx_lane_func.sdc" "$work/flat_ss.txt" "$work/netlist_ports.txt" "$work/check_setup_func_source.txt"; do
  if [[ ! -s $file ]]; then
    echo "check_views_fails: FAIL $file is missing, run make views first"
    echo "check_views_fails: 0 passed, 1 failed"
    exit 1
  fi
done

# Make a bad input; stop when a recipe does not run
make_case() {
  local name=$1
  shift
  echo "check_views_fails: making $name"
  if ! "$@" > "$logs/make_$name.log" 2>&1; then
    tail -5 "$logs/make_$name.log"
    echo "check_views_fails: FAIL the recipe $name did not run"
    echo "check_views_fails: $passed passed, $((failed + 1)) failed"
    exit 1
  fi
  grep -E '^views_' "$logs/make_$name.log" || true
}

# Make a bad copy with a sed file, and stop if it changes nothing
sed_case() {
  local name=$1 script=$2 from=$3 to=$4
  echo "check_views_fails: making $name"
  sed -f "$script" "$from" > "$to"
  if cmp -s "$from" "$to"; then
    echo "check_views_fails: FAIL $script changes nothing in $from"
    echo "check_views_fails: $passed passed, $((failed + 1)) failed"
    exit 1
  fi
}

# Make a views folder of a case, with copies of the notes that the checks read
case_folder() {
  mkdir -p "$cases/$1/work"
  cp "$work/ports.txt" "$work/layout.txt" "$work/netlist_ports.txt" "$cases/$1/work/"
  echo "$cases/$1"
}

# Run one check and keep its exit status
run() {
  local name=$1
  shift
  echo "check_views_fails: running $name"
  status[$name]=0
  env "$@" > "$logs/$name.log" 2>&1 || status[$name]=$?
}

# Compare a check's end with the expected failure
expect_fail() {
  local name=$1 pattern=$2
  local line
  line=$(grep -m1 -E -- "$pattern" "$logs/$name.log")
  local code=${status[$name]}
  if [[ -n $line && $code -ne 0 ]]; then
    echo "check_views_fails: ok   $name (fail, exit $code): $line"
    passed=$((passed + 1))
  else
    echo "check_views_fails: FAIL $name: wanted a failure with /$pattern/, got exit $code, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

# Liberty model against flat timing: the late clock-to-output arc of fec_valid 20 ps slower
make_case arc_shift python3 tests/cases/views_liberty_arc.py --lib "$views/rx_lane_ss.lib" --out "$cases/rx_lane_ss.lib" \
  --pin fec_valid --type rising_edge --shift 20
make_case model_shifted env VIEWS_SIDE=model VIEWS_CORNER=ss VIEWS_SDC="$work/rx_lane_func_model.sdc" \
  VIEWS_LIB="$cases/rx_lane_ss.lib" VIEWS_FIGURES="$cases/model_ss.txt" $pnr scripts/check_views_timing.tcl
run compare_shifted python3 scripts/check_views_compare.py --corner ss --tolerance "$tolerance" \
  --flat "$work/flat_ss.txt" --model "$cases/model_ss.txt"
expect_fail compare_shifted 'FAIL fec_valid max (rise|fall): .* \+(19|20|21)\.[0-9]+ ps'

# Liberty model without the hold arc of fec_ready
make_case arc_drop python3 tests/cases/views_liberty_arc.py --lib "$views/rx_lane_ss.lib" --out "$cases/rx_lane_ss_drop.lib" \
  --pin fec_ready --type hold_rising --drop
run liberty CHECK_VIEW=liberty VIEWS_DIR="$views" CHECK_LIB="$cases/rx_lane_ss_drop.lib" $pnr scripts/check_views.tcl
expect_fail liberty 'FAIL fec: .* first fec_ready \(hold from host_clk\)'

# Abstract without its VSS pin
folder=$(case_folder lef)
sed_case lef_no_vss tests/cases/views_lef_no_vss.sed "$views/rx_lane.lef" "$folder/rx_lane.lef"
run lef CHECK_VIEW=lef VIEWS_DIR="$folder" $pnr scripts/check_views.tcl
expect_fail lef 'FAIL no GROUND pin VSS'

# Netlist without the four fakeram7_64x21 memories
folder=$(case_folder netlist)
sed_case netlist_memories tests/cases/views_netlist_memories.sed "$views/rx_lane.v" "$folder/rx_lane.v"
run netlist CHECK_VIEW=netlist VIEWS_DIR="$folder" CHECK_NETLIST="$folder/rx_lane.v" CHECK_SUPPLIES=0 $pnr scripts/check_views.tcl
expect_fail netlist 'FAIL [0-9]+ cells, 22 of them memories'

# Parasitics without the net of fec_valid
make_case spef_net python3 tests/cases/views_spef_net.py --spef "$views/rx_lane_ss.spef" --out "$cases/rx_lane_ss.spef" --net fec_valid
run spef CHECK_VIEW=spef VIEWS_DIR="$views" CHECK_CORNER=ss CHECK_SPEF="$cases/rx_lane_ss.spef" $pnr scripts/check_views.tcl
expect_fail spef 'FAIL .* 1 on routed nets'
run spef_corners python3 scripts/check_views_spef.py "$views/rx_lane_ss.spef" "$cases/rx_lane_ss.spef"
expect_fail spef_corners 'FAIL 1 nets are in one file only, first fec_valid'

# Constraints with a variable and without the output delays of fec_valid
sed_case sdc_variable tests/cases/views_sdc_variable.sed "$views/rx_lane_func.sdc" "$cases/rx_lane_func.sdc"
run sdc CHECK_VIEW=sdc VIEWS_DIR="$views" CHECK_MODE=func CHECK_SDC="$cases/rx_lane_func.sdc" \
  CHECK_REPORT="$cases/check_setup_func.txt" CHECK_SOURCE_REPORT="$work/check_setup_func_source.txt" $pnr scripts/check_views.tcl
expect_fail sdc 'FAIL [0-9]+ lines with a variable or Tcl command, first line [0-9]+ \((\$|set)\)'
expect_fail sdc 'FAIL check_setup differs'

# GDS of the wrong outline
make_case gds_outline "$python" tests/cases/views_gds_outline.py "$cases/rx_lane.gds"
run gds "$python" scripts/check_views_gds.py --gds "$cases/rx_lane.gds" --top rx_lane --die "281.232 175.770"
expect_fail gds 'FAIL outline'

echo "check_views_fails: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
