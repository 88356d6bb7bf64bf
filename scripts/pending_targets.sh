#!/usr/bin/env bash
# a failed target of the floorplan check passes only while signoff/pending lists it
# under floorplan_LEVEL_TARGET, and a listed target that passes is an error

level=$1
report=$2
pending=signoff/pending

[ -s "$report" ] || { echo "no report $report"; exit 1; }
grep -q '^result ' "$report" || { echo "the check did not finish: $report"; exit 1; }

status=0
failing=$(sed -n 's/^\([a-z][a-z ]*[a-z]\)  *FAIL .*/\1/p' "$report" | tr ' ' '_')
for target in $failing; do
    key=floorplan_${level}_$target
    if grep -q "^$key " "$pending" 2>/dev/null; then
        echo "open $key: $(grep "^$key " "$pending" | sed "s/^$key  *//")"
    else
        echo "FAIL $key is not listed in $pending"
        status=1
    fi
done
for key in $(sed -n "s/^\(floorplan_${level}_[a-z_]*\) .*/\1/p" "$pending" 2>/dev/null); do
    target=${key#floorplan_${level}_}
    if ! grep -qx "$target" <<< "$failing"; then
        echo "FAIL $key is listed in $pending but its target passes"
        status=1
    fi
done
exit $status
