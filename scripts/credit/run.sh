#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$CREDIT_BUILD
bench=scripts/credit/credit_tb.sv
mkdir -p "$work"

# the kit's models as the testbench lists them, without its own files
models=$work/models.f
grep -v '^tb/' tb/shg_tb.f > "$models"

round_trip() {
    sed -n 's/^CREDIT ROUND_TRIP \([0-9]*\) cycles.*/\1/p' "$1" | head -n 1
}

stalls() {
    sed -n 's/^CREDIT STALLS \([0-9]*\) .*/\1/p' "$1" | head -n 1
}

# one simulation of the given RTL files, returning 0 when the round trip is within the
# limit and no record waited for a credit, 1 when not, and 2 without both figures
simulate() {
    local log=$1
    shift
    $CREDIT_SIMULATE $CREDIT_TOP credit_tb "$@" $CREDIT_FILELIST "$models" $bench > "$log" 2>&1
    local code=$?
    local cycles waits
    cycles=$(round_trip "$log")
    waits=$(stalls "$log")
    if [ $code -ne 0 ] || [ -z "$cycles" ] || [ -z "$waits" ]; then
        grep -m 1 '^CREDIT FAIL' "$log" || tail -n 10 "$log"
        echo "no credit figures (exit $code), see $log"
        return 2
    fi
    grep '^CREDIT ' "$log"
    [ "$cycles" -le "$CREDIT_LIMIT" ] && [ "$waits" -eq 0 ]
}

summary() {
    echo "round trip $(round_trip "$1") cycles against $CREDIT_LIMIT credits, $(stalls "$1") cycles stalled for a credit"
}

check() {
    simulate "$work/check.log" $CREDIT_RTL
    check_result $? "record credits: $(summary "$work/check.log")" "record credits: $(summary "$work/check.log")" \
        "record credits: no figure"
}

# each case is a sed script on one RTL file, applied to a copy, with the round trip
# (or none), the stalls (0 or some, or none) and the verdict that the copy must give
check_name="record credits"
failing_case='^# expect: .* fail$'

prepare_selftest() {
    if ! simulate "$work/selftest-good.log" $CREDIT_RTL > /dev/null; then
        selftest_failure "the RTL does not pass, so the cases prove nothing"
        return 1
    fi
    good=$(round_trip "$work/selftest-good.log")
}

run_case() {
    local case=$1 name=$2
    local file expect copy sources
    if ! read_sed_case "$case" '^([0-9]+|none) (0|some|none) (pass|fail)$' $CREDIT_RTL; then
        echo "FAIL $name: the case names no RTL file of the design, figures or verdict"
        return 1
    fi
    local expect_cycles=${BASH_REMATCH[1]} expect_stalls=${BASH_REMATCH[2]} verdict=${BASH_REMATCH[3]}
    patch_sources "$name" "$case" "$file" $CREDIT_RTL || return 1

    local log=$work/selftest/$name.log
    simulate "$log" "${sources[@]}" > /dev/null
    local code=$?
    local cycles waits seen_stalls seen
    cycles=$(round_trip "$log")
    waits=$(stalls "$log")
    seen_stalls=none
    if [ -n "$waits" ]; then
        [ "$waits" -eq 0 ] && seen_stalls=0 || seen_stalls=some
    fi
    seen=pass
    [ $code -ne 0 ] && seen=fail
    if [ $code -eq 2 ]; then
        cycles=none
        seen_stalls=none
    fi
    if [ "$cycles" != "$expect_cycles" ] || [ "$seen_stalls" != "$expect_stalls" ] || [ "$seen" != "$verdict" ]; then
        echo "FAIL $name: $cycles cycles and $seen_stalls stalls (exit $code) where $expect_cycles, $expect_stalls and a $verdict are expected, see $log"
        return 1
    fi
    if [ $code -eq 2 ]; then
        echo "pass $name: no figure, $(grep -m 1 '^CREDIT FAIL' "$log" | sed 's/^CREDIT FAIL //'), the check would fail"
    else
        echo "pass $name: $cycles cycles against $good in the RTL, $waits stalled cycles, the check would $verdict"
    fi
}

run_command "$@"
