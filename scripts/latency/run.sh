#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$LATENCY_BUILD
bench=scripts/latency/latency_tb.sv
mkdir -p "$work"

# the kit's models as the testbench lists them, without its own files
models=$work/models.f
grep -v '^tb/' tb/shg_tb.f > "$models"

# one simulation of the given RTL files, returning 0 within the limit, 1 over it and
# 2 without a figure
simulate() {
    local log=$1
    shift
    $LATENCY_SIMULATE $LATENCY_TOP latency_tb "$@" $LATENCY_FILELIST "$models" $bench > "$log" 2>&1
    local code=$?
    local cycles
    cycles=$(figure "$log")
    if [ -z "$cycles" ]; then
        grep -m 1 '^LATENCY FAIL' "$log" || tail -n 10 "$log"
        echo "no latency figure (exit $code), see $log"
        return 2
    fi
    grep '^LATENCY ' "$log"
    [ "$cycles" -le "$LATENCY_LIMIT" ]
}

figure() {
    sed -n 's/^LATENCY \([0-9]*\) cycles.*/\1/p' "$1" | head -n 1
}

check() {
    simulate "$work/check.log" $LATENCY_RTL
    check_result $? "event latency: $(figure "$work/check.log") cycles, at most $LATENCY_LIMIT" \
        "event latency: $(figure "$work/check.log") cycles, over $LATENCY_LIMIT" "event latency: no figure"
}

# each case is a sed script on one RTL file, applied to a copy, with the figure that the
# copy must give and whether the check must then pass or fail
check_name="event latency"
failing_case='^# expect: [0-9]* fail$'

prepare_selftest() {
    if ! simulate "$work/selftest-good.log" $LATENCY_RTL > /dev/null; then
        selftest_failure "the RTL does not pass, so the cases prove nothing"
        return 1
    fi
    good=$(figure "$work/selftest-good.log")
}

run_case() {
    local case=$1 name=$2
    local file expect copy sources
    if ! read_sed_case "$case" '^([0-9]+) (pass|fail)$' $LATENCY_RTL; then
        echo "FAIL $name: the case names no RTL file of the design, figure or verdict"
        return 1
    fi
    local expect_cycles=${BASH_REMATCH[1]} verdict=${BASH_REMATCH[2]}
    patch_sources "$name" "$case" "$file" $LATENCY_RTL || return 1

    simulate "$work/selftest/$name.log" "${sources[@]}" > /dev/null
    local code=$?
    local cycles
    cycles=$(figure "$work/selftest/$name.log")
    local seen=pass
    [ $code -eq 1 ] && seen=fail
    if [ $code -le 1 ] && [ "$cycles" = "$expect_cycles" ] && [ "$seen" = "$verdict" ]; then
        echo "pass $name: $cycles cycles against $good in the RTL, the check would $verdict"
    else
        echo "FAIL $name: ${cycles:-no figure} cycles (exit $code) where $expect_cycles and a $verdict are expected, see $work/selftest/$name.log"
        return 1
    fi
}

run_command "$@"
