#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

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
    cycles=$(sed -n 's/^LATENCY \([0-9]*\) cycles.*/\1/p' "$log" | head -n 1)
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
    case $? in
        0) echo "result PASS event latency: $(figure "$work/check.log") cycles, at most $LATENCY_LIMIT" ;;
        1) echo "result FAIL event latency: $(figure "$work/check.log") cycles, over $LATENCY_LIMIT"; return 1 ;;
        *) echo "result FAIL event latency: no figure"; return 1 ;;
    esac
}

# each case is a sed script on one RTL file, applied to a copy, with the figure that the
# copy must give and whether the check must then pass or fail
selftest() {
    local status=0
    simulate "$work/selftest-good.log" $LATENCY_RTL > /dev/null
    if [ $? -ne 0 ]; then
        echo "result FAIL event latency selftest: the RTL does not pass, so the cases prove nothing"
        return 1
    fi
    local good
    good=$(figure "$work/selftest-good.log")
    for case in "$@"; do
        local name file expect verdict
        name=$(basename "$case" .sed)
        file=$(sed -n 's/^# file: //p' "$case")
        expect=$(sed -n 's/^# expect: \([0-9]*\) .*/\1/p' "$case")
        verdict=$(sed -n 's/^# expect: [0-9]* \(pass\|fail\)$/\1/p' "$case")
        if [ -z "$file" ] || [ -z "$expect" ] || [ -z "$verdict" ] || [[ " $LATENCY_RTL " != *" $file "* ]]; then
            echo "FAIL $name: the case names no RTL file of the design, figure or verdict"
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
        for source in $LATENCY_RTL; do
            [ "$source" = "$file" ] && sources+=("$copy") || sources+=("$source")
        done
        simulate "$work/selftest/$name.log" "${sources[@]}" > /dev/null
        local code=$?
        local cycles
        cycles=$(figure "$work/selftest/$name.log")
        local seen=pass
        [ $code -eq 1 ] && seen=fail
        if [ $code -le 1 ] && [ "$cycles" = "$expect" ] && [ "$seen" = "$verdict" ]; then
            echo "pass $name: $cycles cycles against $good in the RTL, the check would $verdict"
        else
            echo "FAIL $name: ${cycles:-no figure} cycles (exit $code) where $expect and a $verdict are expected, see $work/selftest/$name.log"
            status=1
        fi
    done
    if ! grep -l '^# expect: [0-9]* fail$' "$@" > /dev/null; then
        echo "FAIL selftest: no case makes the check fail"
        status=1
    fi
    [ $status -eq 0 ] && echo "result PASS event latency selftest" || echo "result FAIL event latency selftest"
    return $status
}

command=${1:-check}
shift || true
case $command in
    check) check ;;
    selftest)
        [ $# -gt 0 ] || { echo "result FAIL event latency selftest: no cases"; exit 1; }
        selftest "$@"
        ;;
    *) echo "unknown command $command"; exit 2 ;;
esac
