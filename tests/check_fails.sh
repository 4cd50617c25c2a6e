#!/usr/bin/env bash
# Layout checks on their bad inputs
set -uo pipefail

pnr=${PNR:?PNR must give the layout tool command line}
build=${BUILD_DIR:?BUILD_DIR must name the build folder}
good_db=$build/routed.odb
good_drc=$build/route_drc.rpt
cases=$build/cases
logs=$cases/logs
rm -rf "$cases"
mkdir -p "$logs"

passed=0
failed=0
declare -A status

# Make a bad input; stop when a recipe does not run
make_case() {
  local name=$1
  shift
  echo "check_fails: making $name"
  if ! "$@" > "$logs/make_$name.log" 2>&1; then
    tail -20 "$logs/make_$name.log"
    echo "check_fails: FAIL the recipe $name did not run"
    echo "check_fails: $passed passed, $((failed + 1)) failed"
    exit 1
  fi
  grep -E '^(route_broken|slvt_swap|floorplan_rows|spares_removed|text_cases|pending_rows):' "$logs/make_$name.log"
}

# Run one check and keep its exit status
run() {
  local name=$1
  shift
  echo "check_fails: running $name"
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
    echo "check_fails: ok   $name ($want, exit $code): $line"
    passed=$((passed + 1))
  else
    echo "check_fails: FAIL $name: wanted $want with /$pattern/, got exit $code, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

for file in "$good_db" "$good_drc" "$build/scan.odb"; do
  if [[ ! -f $file ]]; then
    echo "check_fails: FAIL $file is missing"
    echo "check_fails: 0 passed, 1 failed"
    exit 1
  fi
done

# Bad inputs from the good build
make_case route_broken env CASE_FROM="$good_db" CASE_DIR="$cases/route" $pnr tests/cases/route_broken.tcl
make_case slvt_swap env CASE_FROM="$good_db" CASE_DIR="$cases/slvt" $pnr tests/cases/slvt_swap.tcl
make_case floorplan_rows env CASE_FROM="$build/scan.odb" CASE_DIR="$cases/floorplan" $pnr tests/cases/floorplan_rows.tcl
make_case spares_removed env CASE_FROM="$good_db" CASE_DIR="$cases/spares" $pnr tests/cases/spares_removed.tcl
make_case text_cases bash tests/cases/text_cases.sh "$cases/text" "$cases/route/route_drc.rpt"

# Wiring and supply pins on the broken copy
run wiring CHECK_DB="$cases/route/routed.odb" CHECK_ITEMS=wiring $pnr scripts/check_route.tcl
expect wiring fail 'FAIL 1 of [0-9]+ signal nets with two pins or more have no routing'
expect wiring fail 'FAIL [0-9]+ of [0-9]+ pins of routed signal nets are not reached'
run supply CHECK_DB="$cases/route/routed.odb" CHECK_ITEMS=supply $pnr scripts/check_route.tcl
expect supply fail 'FAIL 1 of [0-9]+ supply pins are not on a VDD or VSS net'

# Rule markers: a report with markers, a recount on the broken copy, a missing and a garbled report
run drc_report CHECK_DB="$good_db" CHECK_DRC="$cases/route/route_drc.rpt" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
expect drc_report fail 'FAIL router report: [1-9][0-9]* violations'
run drc_recount CHECK_DB="$cases/route/routed.odb" CHECK_DRC="$good_drc" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
expect drc_recount fail 'FAIL recount on the layout: [1-9][0-9]* violations'
run drc_missing CHECK_DB="$good_db" CHECK_DRC="$cases/none.rpt" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
expect drc_missing fail 'FAIL no readable report'
run drc_garbled CHECK_DB="$good_db" CHECK_DRC="$cases/text/route_drc_garbled.rpt" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
expect drc_garbled fail 'FAIL .* has a line that cannot be read'

# The broken copy's report named as the ECO's beside a database named as the ECO's, which the recount must leave alone
mkdir -p "$cases/eco"
ln -sf "$(realpath "$good_db")" "$cases/eco/eco.odb"
cp "$cases/route/route_drc.rpt" "$cases/eco/eco_drc.rpt"
run drc_eco_names CHECK_DB="$cases/eco/eco.odb" CHECK_DRC="$cases/eco/eco_drc.rpt" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
expect drc_eco_names fail 'FAIL router report: [1-9][0-9]* violations'

# SLVT share of the swapped copy against the specification's 25%
run slvt CHECK_DB="$cases/slvt/slvt.odb" CHECK_ITEMS=vt $pnr scripts/check_route.tcl
expect slvt fail 'FAIL [0-9]+ cells .* SLVT [0-9.]+%, limit 25.0%'

# Slack under a tighter rx_clk with sign-off's rows only, which leave every miss unlisted
run slack CHECK_DB="$good_db" CHECK_SDC="$cases/text/rx_lane_func_tight.sdc" CHECK_PENDING=tests/cases/pending_signoff_rows CHECK_ITEMS=slack $pnr scripts/check_route.tcl
expect slack fail 'FAIL func ss setup worst -[0-9.]+ ps .*; no rx_lane_route_slack row lists it'

# Rows of this check made from the figures of that run and of the broken copy's markers
make_case pending_rows bash tests/cases/pending_rows.sh rx_lane "$logs/slack.log" "$cases/route/route_drc.rpt" "$cases/pending"
pending=$cases/pending
slack_case() {
  local name=$1
  run "$name" CHECK_DB="$good_db" CHECK_SDC="$cases/text/rx_lane_func_tight.sdc" CHECK_PENDING="$pending/$name" CHECK_ITEMS=slack \
    $pnr scripts/check_route.tcl
}

# Slack rows: as measured, a figure better than measured, fewer ends, a miss left out, wider figures, a clean side
slack_case slack_exact
expect slack_exact pass 'open func ss setup worst -[0-9.]+ ps .*; rx_lane_route_slack holds it at -[0-9.]+ ps over [0-9]+ ends'
slack_case slack_better
expect slack_better fail 'FAIL func [a-z]+ [a-z]+ +worst -[0-9.]+ ps .*; slack below the -[0-9.]+ ps of rx_lane_route_slack'
slack_case slack_ends
expect slack_ends fail 'FAIL func [a-z]+ [a-z]+ +worst -[0-9.]+ ps .*; more failing ends than the [0-9]+ of rx_lane_route_slack'
slack_case slack_unnamed
expect slack_unnamed fail 'FAIL func [a-z]+ [a-z]+ +worst -[0-9.]+ ps .*; rx_lane_route_slack has no func (ss|ff) (setup|hold) figure'
slack_case slack_narrow
expect slack_narrow pass 'open func [a-z]+ [a-z]+ +worst -[0-9.]+ ps .*; within the -[0-9.]+ ps of rx_lane_route_slack, which can be narrowed'
expect slack_narrow pass 'open func ss setup worst -[0-9.]+ ps .*; within the -[0-9.]+ ps over [0-9]+ ends of rx_lane_route_slack, which can be narrowed'
slack_case slack_clean
expect slack_clean fail 'FAIL func [a-z]+ [a-z]+ +worst [0-9.]+ ps .*; it meets timing, so its figure must be removed from rx_lane_route_slack'

# Routing rows against the broken copy's report: as counted, one fewer, five more; then a row on the clean layout
drc_case() {
  local name=$1 database=$2 report=$3 rows=$4
  run "$name" CHECK_DB="$database" CHECK_DRC="$report" CHECK_PENDING="$pending/$rows" CHECK_ITEMS=drc $pnr scripts/check_route.tcl
}
drc_case drc_pending "$good_db" "$cases/route/route_drc.rpt" routing_exact
expect drc_pending pass 'open router report: [1-9][0-9]* violations .*; rx_lane_routing allows [0-9]+'
drc_case drc_fewer "$good_db" "$cases/route/route_drc.rpt" routing_fewer
expect drc_fewer fail 'FAIL router report: [1-9][0-9]* violations .*; more than the [0-9]+ markers of rx_lane_routing'
drc_case drc_narrow "$good_db" "$cases/route/route_drc.rpt" routing_narrow
expect drc_narrow pass 'open rx_lane_routing allows [0-9]+ markers, which can be narrowed to [0-9]+'
drc_case drc_clean "$good_db" "$good_drc" routing_exact
expect drc_clean fail 'FAIL no marker in the router report or the recount, so rx_lane_routing must be removed'

# Rows of this check that cannot be read, and the committed rows of the six-tap top, which must read
run pending_unreadable CHECK_DB="$good_db" CHECK_PENDING=tests/cases/pending_unreadable CHECK_ITEMS=vt $pnr scripts/check_route.tcl
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 2 cannot be read'
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 3 cannot be read'
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 4 cannot be read'
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 5 cannot be read'
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 6 cannot be read'
expect pending_unreadable fail 'FAIL tests/cases/pending_unreadable line 8 repeats rx_lane_t6_routing'
run pending_committed CHECK_DB="$good_db" CHECK_PENDING=tb/pending CHECK_ITEMS=vt $pnr scripts/check_route.tcl
expect pending_committed pass 'rows of this check in tb/pending: rx_lane_t6_route_slack, rx_lane_t6_routing'

# Outline of the shortened floorplan; M8 on the broken routed copy
run floorplan CHECK_STAGE=floorplan CHECK_DB="$cases/floorplan/floorplan.odb" CHECK_MODE=func $pnr scripts/check_floorplan.tcl
expect floorplan fail 'FAIL core is [0-9.]+:1'
expect floorplan fail 'FAIL die is [0-9.]+:1'
expect floorplan fail 'FAIL core [0-9.]+ x [0-9.]+ um is not the frozen'
run upper_layers CHECK_STAGE=routed CHECK_DB="$cases/route/routed.odb" CHECK_MODE=func $pnr scripts/check_floorplan.tcl
expect upper_layers fail 'FAIL signal net .* uses M8 or M9'

# Spare cells: none left in the copy without them
run spares CHECK_STAGE=routed CHECK_DB="$cases/spares/routed.odb" CHECK_MODE=func $pnr scripts/check_floorplan.tcl
expect spares fail 'FAIL no spare cluster in region input'
expect spares fail 'FAIL 0 spare cells are 0.00% of [0-9]+ placed cells'

# Trunk report against a 10 ps skew limit
run trunk TRUNK_DB="$good_db" TRUNK_REPORT="$cases/trunk_tight.txt" TRUNK_MAX_SKEW_PS=10 $pnr scripts/trunk_report.tcl
expect trunk fail 'FAIL skew [0-9.]+ ps at SS over the limit of 10'
expect trunk fail 'FAIL (setup|hold) skew [0-9.]+ ps with OCV at SS over the limit of 10'

# Hold-cell count on a layout before any hold repair
run hold_classes HOLD_DB="$build/scan.odb" $pnr scripts/hold_classes.tcl
expect hold_classes fail 'FAIL no hold cells found'
run hold_ceiling HOLD_DB="$good_db" HOLD_MAX=10 $pnr scripts/hold_classes.tcl
expect hold_ceiling fail 'FAIL [0-9]+ hold cells, over the ceiling of 10'

echo "check_fails: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
