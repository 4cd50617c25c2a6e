#!/usr/bin/env bash
# Six-tap floorplan and routed checks on their bad inputs
set -uo pipefail

pnr=${PNR:?PNR must give the layout tool command line}
block=${BLOCK_BUILD:?BLOCK_BUILD must name the tone lane block build folder}
top=${TOP_BUILD:?TOP_BUILD must name the top build folder}
cases=${CASES_DIR:?CASES_DIR must name a scratch folder for the cases}
check=scripts/check_floorplan_t6.tcl
logs=$cases/logs
rm -rf "$cases"
mkdir -p "$logs"

passed=0
failed=0
declare -A status

# Stop with a failure that leaves no case to run
give_up() {
  echo "check_fails_t6: FAIL $1"
  echo "check_fails_t6: $passed passed, $((failed + 1)) failed"
  exit 1
}

# Make a bad database from a good one with a Tcl recipe
make_case() {
  local name=$1
  shift
  echo "check_fails_t6: making $name"
  if ! "$@" > "$logs/make_$name.log" 2>&1; then
    tail -20 "$logs/make_$name.log"
    give_up "the recipe $name did not run"
  fi
  grep -E '^t6_[a-z_]+:' "$logs/make_$name.log"
}

# Make a bad text input from a good one with a sed script, which must change it
edit_copy() {
  local name=$1 script=$2 from=$3 to=$4
  echo "check_fails_t6: making $name from $from"
  mkdir -p "$(dirname "$to")"
  sed -E -f "$script" "$from" > "$to" || give_up "$script did not run on $from"
  if cmp -s "$from" "$to"; then give_up "$script left $from as it was"; fi
  diff "$from" "$to" | grep '^>' | head -3
}

# Run one check and keep its exit status
run() {
  local name=$1
  shift
  echo "check_fails_t6: running $name"
  status[$name]=0
  env "$@" > "$logs/$name.log" 2>&1 || status[$name]=$?
}

# Compare a check's end with the expected one: fail with the line, or pass with it
expect() {
  local name=$1 want=$2 pattern=$3
  local line
  line=$(grep -m1 -E -- "$pattern" "$logs/$name.log")
  local code=${status[$name]}
  if [[ -n $line && ( ($want == fail && $code -ne 0) || ($want == pass && $code -eq 0) ) ]]; then
    echo "check_fails_t6: ok   $name ($want, exit $code): $line"
    passed=$((passed + 1))
  else
    echo "check_fails_t6: FAIL $name: wanted $want with /$pattern/, got exit $code, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

for file in "$block/scan.odb" "$block/placed.odb" "$block/outline.txt" "$top/scan.odb" "$top/placed.odb" "$top/eco.odb" "$top/eco_drc.rpt"; do
  [[ -f $file ]] || give_up "$file is missing"
done

# Inputs of each level's runs
chains=$cases/chains/scan_chains.txt
block_env=(BUILD_DIR="$block" CHECK_LEVEL=block CHECK_OUTLINE="$block/outline.txt")
top_env=(BUILD_DIR="$top" BLOCK_BUILD="$block" CHECK_LEVEL=top CHECK_OUTLINE="$block/outline.txt" CHECK_BLOCK_CHAINS="$chains")

# Record the block's chain lengths from its good layout, for the top's placed runs
mkdir -p "$cases/chains"
run block_chains "${block_env[@]}" CHECK_STAGE=placed CHECK_MODE=shift CHECK_DB="$block/placed.odb" CHECK_CHAINS_OUT="$chains" $pnr $check
[[ -f $chains ]] || give_up "the block's run left no chain lengths in $chains, see $logs/block_chains.log"

# Bad inputs from the good build
make_case memory_turned env CASE_FROM="$top/scan.odb" CASE_DIR="$cases/memory_turned" $pnr tests/cases/t6_memory_turned.tcl
make_case lane_moved env CASE_FROM="$top/scan.odb" CASE_DIR="$cases/lane_moved" $pnr tests/cases/t6_lane_moved.tcl
make_case pin_south env CASE_FROM="$block/scan.odb" CASE_DIR="$cases/pin_south" $pnr tests/cases/t6_pin_south.tcl
make_case chain_broken env CASE_FROM="$top/placed.odb" CASE_DIR="$cases/chain_broken" $pnr tests/cases/t6_chain_broken.tcl
make_case spares_damaged env CASE_FROM="$block/placed.odb" CASE_DIR="$cases/spares_damaged" $pnr tests/cases/t6_spares_damaged.tcl
edit_copy block_layers tests/cases/t6_block_layers.sed flow/t6/block_settings.tcl "$cases/block_layers/block_settings.tcl"
edit_copy lane_chain_long tests/cases/t6_lane_chain_long.sed "$chains" "$cases/lane_chain_long/scan_chains.txt"
edit_copy lane_chain_falling tests/cases/t6_lane_chain_falling.sed "$chains" "$cases/lane_chain_falling/scan_chains.txt"
edit_copy outline_cells tests/cases/t6_outline_cells.sed "$block/outline.txt" "$cases/outline_cells/outline.txt"
edit_copy sdc_reset_renamed tests/cases/t6_sdc_reset_renamed.sed constraints/t6/rx_lane_t6_func.sdc "$cases/sdc_reset_renamed/rx_lane_t6_func.sdc"
edit_copy pending_tight tests/cases/t6_pending_tight.sed tb/pending "$cases/pending_tight/pending"

# A memory turned R90 at the top
run memory_turned "${top_env[@]}" CHECK_STAGE=floorplan CHECK_MODE=func CHECK_DB="$cases/memory_turned/scan.odb" $pnr $check
expect memory_turned fail 'FAIL u_input\.u_symbuf\.u_macro is turned R90, not R0 or MY'

# A tone lane moved into its neighbour
run lane_moved "${top_env[@]}" CHECK_STAGE=floorplan CHECK_MODE=func CHECK_DB="$cases/lane_moved/scan.odb" $pnr $check
expect lane_moved fail 'FAIL g_lane\[[23]\]\.u_tone overlaps g_lane\[[23]\]\.u_tone'
expect lane_moved fail 'FAIL tone lanes off the 2 x 2 group plan: columns not aligned'

# A block pin on the south edge
run pin_south "${block_env[@]}" CHECK_STAGE=floorplan CHECK_MODE=func CHECK_DB="$cases/pin_south/scan.odb" $pnr $check
expect pin_south fail 'FAIL pin clk_slicer is not on the north edge'

# A top chain cut, and a block chain that unbalances the top chains through it
run chain_broken "${top_env[@]}" CHECK_STAGE=placed CHECK_MODE=shift CHECK_DB="$cases/chain_broken/placed.odb" $pnr $check
expect chain_broken fail 'FAIL chain 5 from scan_in\[5\] ends at .* after 499 flops'
expect chain_broken fail 'FAIL [0-9]+ of [0-9]+ scan flops, spares aside, are on chains that reach their scan_out'
run lane_chain_long "${top_env[@]}" CHECK_BLOCK_CHAINS="$cases/lane_chain_long/scan_chains.txt" CHECK_STAGE=placed CHECK_MODE=shift \
  CHECK_DB="$top/placed.odb" $pnr $check
expect lane_chain_long fail 'FAIL chains of [0-9]+ to [0-9]+ flops, counting each tone lane chain .* over 5%'

# Falling-edge flops at the head of a block chain, behind the top's rising-edge flops
run lane_chain_falling "${top_env[@]}" CHECK_BLOCK_CHAINS="$cases/lane_chain_falling/scan_chains.txt" CHECK_STAGE=placed CHECK_MODE=shift \
  CHECK_DB="$top/placed.odb" $pnr $check
expect lane_chain_falling fail 'FAIL chain 1 has 3 falling-edge flops after its first rising-edge flop'

# Spare clusters with a gate missing, a gate free to move and an input untied
run spares_damaged "${block_env[@]}" CHECK_STAGE=placed CHECK_MODE=shift CHECK_DB="$cases/spares_damaged/placed.odb" $pnr $check
expect spares_damaged fail 'FAIL cluster equalizer 01 holds '
expect spares_damaged fail 'FAIL spare_equalizer_01_nand2_0 is not fixed'
expect spares_damaged fail 'FAIL spare_slicer_01_inv_0 input A is not on spare_slicer_01_low'

# Block signal wires allowed up to M6
run block_layers "${block_env[@]}" CHECK_SETTINGS="$cases/block_layers/block_settings.tcl" CHECK_STAGE=floorplan CHECK_MODE=func \
  CHECK_DB="$block/scan.odb" $pnr $check
expect block_layers fail 'FAIL .*signal layers M2-M6, outside M2-M5'

# The top sized against a block record with fewer cells than the block has
run outline_cells "${top_env[@]}" CHECK_OUTLINE="$cases/outline_cells/outline.txt" CHECK_STAGE=floorplan CHECK_MODE=func \
  CHECK_DB="$top/scan.odb" $pnr $check
expect outline_cells fail 'FAIL utilization [0-9.]+% of all levels'

# Constraints that name a port the top does not have
run sdc_reset_renamed "${top_env[@]}" CHECK_SDC="$cases/sdc_reset_renamed/rx_lane_t6_func.sdc" CHECK_STAGE=floorplan CHECK_MODE=func \
  CHECK_DB="$top/scan.odb" $pnr $check
expect sdc_reset_renamed fail "FAIL func: 'get_ports hreset_n' in .* matches nothing"
expect sdc_reset_renamed fail "FAIL func: 'set_max_delay .* -from \(0 objects\)' covers no path"

# Routed check of the top against its open items, tightened below the layout's markers and setup slack
route_env=(CHECK_SETTINGS=flow/t6/top_settings.tcl CHECK_CLOCKS=flow/t6/top_clocks.tcl CHECK_NAME=rx_lane_t6 BUILD_DIR="$top"
  BLOCK_BUILD="$block" CHECK_DB="$top/eco.odb" CHECK_DRC="$top/eco_drc.rpt")
run pending_tight "${route_env[@]}" CHECK_PENDING="$cases/pending_tight/pending" CHECK_MODE=func CHECK_SDC=constraints/t6/rx_lane_t6_func.sdc \
  CHECK_ITEMS="drc slack" $pnr scripts/check_route.tcl
expect pending_tight fail 'FAIL (router report|recount on the layout): [0-9]+ violations .*; more than the 2 markers of rx_lane_t6_routing'
expect pending_tight fail 'FAIL func ss setup worst -[0-9.]+ ps .*; slack below the -1.0 ps of rx_lane_t6_route_slack'

# Missing inputs, and a placed layout checked as routed
run outline_missing "${top_env[@]}" CHECK_OUTLINE="$cases/none.txt" CHECK_STAGE=floorplan CHECK_MODE=func CHECK_DB="$top/scan.odb" $pnr $check
expect outline_missing fail 'FAIL block outline .* is missing'
run chains_missing "${top_env[@]}" CHECK_BLOCK_CHAINS="$cases/none.txt" CHECK_STAGE=placed CHECK_MODE=shift CHECK_DB="$top/placed.odb" $pnr $check
expect chains_missing fail 'FAIL block chain lengths .* are missing'
run unrouted "${block_env[@]}" CHECK_STAGE=routed CHECK_MODE=shift CHECK_DB="$block/placed.odb" $pnr $check
expect unrouted fail 'FAIL no signal net of the routed database has wires'

echo "check_fails_t6: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
