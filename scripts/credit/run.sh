#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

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
    case $? in
        0) echo "result PASS record credits: $(summary "$work/check.log")" ;;
        1) echo "result FAIL record credits: $(summary "$work/check.log")"; return 1 ;;
        *) echo "result FAIL record credits: no figure"; return 1 ;;
    esac
}

# each case is a sed script on one RTL file, applied to a copy, with the round trip
# (or none), the stalls (0 or some, or none) and the verdict that the copy must give
selftest() {
    local status=0
    simulate "$work/selftest-good.log" $CREDIT_RTL > /dev/null
    if [ $? -ne 0 ]; then
        echo "result FAIL record credits selftest: the RTL does not pass, so the cases prove nothing"
        return 1
    fi
    local good
    good=$(round_trip "$work/selftest-good.log")
    for case in "$@"; do
        local name file expect_cycles expect_stalls verdict
        name=$(basename "$case" .sed)
        file=$(sed -n 's/^# file: //p' "$case")
        expect_cycles=$(sed -n 's/^# expect: \([0-9]*\|none\) \(0\|some\|none\) \(pass\|fail\)$/\1/p' "$case")
        expect_stalls=$(sed -n 's/^# expect: \([0-9]*\|none\) \(0\|some\|none\) \(pass\|fail\)$/\2/p' "$case")
        verdict=$(sed -n 's/^# expect: \([0-9]*\|none\) \(0\|some\|none\) \(pass\|fail\)$/\3/p' "$case")
        if [ -z "$file" ] || [ -z "$expect_cycles" ] || [ -z "$verdict" ] || [[ " $CREDIT_RTL " != *" $file "* ]]; then
            echo "FAIL $name: the case names no RTL file of the design, figures or verdict"
            status=1
            continue
        fi
        local copy=$work/selftest/$name/$(basename "$file")
        mkdir -p "$(dirname "$copy")"
        sed -f "$case" "$file" > "$copy"
        if cmp -s "$file" "$copy"; then
            echo "FAIL $name: the case changed nothing in $file"
            status=1
            continue
        fi
        local sources=()
        for source in $CREDIT_RTL; do
            [ "$source" = "$file" ] && sources+=("$copy") || sources+=("$source")
        done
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
        if [ "$cycles" = "$expect_cycles" ] && [ "$seen_stalls" = "$expect_stalls" ] && [ "$seen" = "$verdict" ]; then
            if [ $code -eq 2 ]; then
                echo "pass $name: no figure, $(grep -m 1 '^CREDIT FAIL' "$log" | sed 's/^CREDIT FAIL //'), the check would fail"
            else
                echo "pass $name: $cycles cycles against $good in the RTL, $waits stalled cycles, the check would $verdict"
            fi
        else
            echo "FAIL $name: $cycles cycles and $seen_stalls stalls (exit $code) where $expect_cycles, $expect_stalls and a $verdict are expected, see $log"
            status=1
        fi
    done
    if ! grep -l '^# expect: .* fail$' "$@" > /dev/null; then
        echo "FAIL selftest: no case makes the check fail"
        status=1
    fi
    [ $status -eq 0 ] && echo "result PASS record credits selftest" || echo "result FAIL record credits selftest"
    return $status
}

command=${1:-check}
shift || true
case $command in
    check) check ;;
    selftest)
        [ $# -gt 0 ] || { echo "result FAIL record credits selftest: no cases"; exit 1; }
        selftest "$@"
        ;;
    *) echo "unknown command $command"; exit 2 ;;
esac
