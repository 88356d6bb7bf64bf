#!/usr/bin/env bash
set -eu
level=$1
report=$2

figure() {
    awk -v key="$1" '$1 == key { print $2; found = 1 } END { exit !found }' "$report" \
        || { echo "no $1 in $report" >&2; return 1; }
}

row() {
    printf '%-14s %14s %13s %15s %21s %15s %14s %12s\n' "$@"
}

row "$level" "hold endpoints" "hold WNS (ns)" "slew violators" "worst slew slack (ns)" "setup endpoints" "setup WNS (ns)" "cap, fanout"
for when in before after; do
    values=()
    for kind in hold_violations hold_worst_slack_ns slew_violations slew_worst_slack_ns setup_violations setup_worst_slack_ns \
        capacitance_violations fanout_violations; do
        values+=("$(figure "${when}_$kind")")
    done
    row "$when" "${values[@]:0:6}" "${values[6]}, ${values[7]}"
done

counts=()
for key in cells_added cells_resized cells_moved cells_removed nets_rerouted router_violations antenna_violations; do
    counts+=("$(figure "$key")")
done
echo "cells added ${counts[0]}, resized ${counts[1]}, moved ${counts[2]}, removed ${counts[3]}"
echo "nets rerouted ${counts[4]}, router violations ${counts[5]}, antenna violations ${counts[6]}"
grep '^result ' "$report"
