#!/usr/bin/env bash
# Open-item rows of the routed check, made from its own figures
set -euo pipefail

name=$1
slack_log=$2
drc_report=$3
out_dir=$4
mkdir -p "$out_dir"

# Stop when the inputs give no case to make
give_up() {
  echo "pending_rows: $1" >&2
  exit 1
}

# Collect the failing and the clean figures of a run without rows
pattern='check_route: (FAIL|ok  ) (func|shift) (ss|ff) (setup|hold) +worst (-?[0-9.]+) ps at .*, ([0-9]+) failing ends'
failing=()
clean=()
while IFS= read -r line; do
  [[ $line =~ $pattern ]] || continue
  side="${BASH_REMATCH[2]} ${BASH_REMATCH[3]} ${BASH_REMATCH[4]}"
  if [[ ${BASH_REMATCH[1]} == FAIL ]]; then
    failing+=("$side|${BASH_REMATCH[5]}|${BASH_REMATCH[6]}")
  else
    clean+=("$side")
  fi
done < "$slack_log"
(( ${#failing[@]} >= 2 )) || give_up "$slack_log has ${#failing[@]} failing figures, not two or more"
(( ${#clean[@]} >= 1 )) || give_up "$slack_log has no clean figure"
IFS='|' read -r first_side first_slack first_ends <<< "${failing[0]}"
awk -v slack="$first_slack" 'BEGIN { exit !(slack <= -1.0) }' || give_up "the first miss of $slack_log, $first_slack ps, is too small to halve"

# Write one figure, or a row of figures
figure() {
  local side=$1 slack=$2 ends=$3
  echo -n "$side $slack ps${ends:+ over $ends ends}"
}
write_row() {
  local case=$1 key=$2 text=$3
  echo "$key  $text" > "$out_dir/$case"
  echo "pending_rows: $case: $key  $text"
}
slack_row() {
  local case=$1
  shift
  local joined
  joined=$(printf '%s, ' "$@")
  write_row "$case" "${name}_route_slack" "${joined%, }; figures of the case $case"
}

# Every miss as measured
exact=()
for entry in "${failing[@]}"; do
  IFS='|' read -r side slack ends <<< "$entry"
  exact+=("$(figure "$side" "$slack" "$ends")")
done
slack_row slack_exact "${exact[@]}"

# The first miss at half its slack, then with one failing end fewer
half=$(awk -v slack="$first_slack" 'BEGIN { printf "%.1f", slack / 2 }')
slack_row slack_better "$(figure "$first_side" "$half" "$first_ends")" "${exact[@]:1}"
slack_row slack_ends "$(figure "$first_side" "$first_slack" $((first_ends - 1)))" "${exact[@]:1}"

# The last miss left out
slack_row slack_unnamed "${exact[@]:0:${#exact[@]}-1}"

# Every miss 20 ps and twice its ends inside its figure, the last without a count
wide=()
for entry in "${failing[@]}"; do
  IFS='|' read -r side slack ends <<< "$entry"
  wide+=("$(figure "$side" "$(awk -v slack="$slack" 'BEGIN { printf "%.1f", slack - 20 }')" $((ends * 2)))")
done
last=${failing[${#failing[@]}-1]}
IFS='|' read -r side slack ends <<< "$last"
wide[${#wide[@]}-1]=$(figure "$side" "$(awk -v slack="$slack" 'BEGIN { printf "%.1f", slack - 20 }')" "")
slack_row slack_narrow "${wide[@]}"

# A clean side listed beside the misses
slack_row slack_clean "${exact[@]}" "$(figure "${clean[0]}" -1.0 "")"

# Router markers as counted, one fewer, and five more
markers=$(grep -c -E '^[[:space:]]*violation type:' "$drc_report" || true)
(( markers >= 2 )) || give_up "$drc_report has $markers markers, not two or more"
write_row routing_exact "${name}_routing" "$markers markers at most (as counted in the case); markers of the case"
write_row routing_fewer "${name}_routing" "$((markers - 1)) markers at most; one marker fewer than the case has"
write_row routing_narrow "${name}_routing" "$((markers + 5)) markers at most (five over the case); a row to narrow"
