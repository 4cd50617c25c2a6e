#!/usr/bin/env bash
# Constraints and rule reports of the bad cases
set -euo pipefail

out_dir=$1
drc_report=$2
mkdir -p "$out_dir"

# Tighten rx_clk from its grade's period to 450 ps, which no routed path meets
sed 's/-name rx_clk -period $rx_period/-name rx_clk -period 450/' constraints/rx_lane_func.sdc > "$out_dir/rx_lane_func_tight.sdc"
grep -q 'rx_clk -period 450' "$out_dir/rx_lane_func_tight.sdc"
echo "text_cases: wrote $out_dir/rx_lane_func_tight.sdc"

# Garble the box line of the first marker in a copy of a rule report
sed '0,/bbox = /s//box at /' "$drc_report" > "$out_dir/route_drc_garbled.rpt"
grep -q '^[[:space:]]*box at ' "$out_dir/route_drc_garbled.rpt"
echo "text_cases: wrote $out_dir/route_drc_garbled.rpt"
