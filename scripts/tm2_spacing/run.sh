#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$TM2_BUILD
script=scripts/tm2_spacing/tm2_spacing.py
mkdir -p "$work"

measure() {
    local log=$1
    shift
    measure_verdict "$log" $TM2_PYTHON $script check "$@"
}

check() {
    measure "$work/check.log" $TM2_GDS
    local code=$?
    cat "$work/check.log"
    [ $code -eq 2 ] && echo "result FAIL TopMetal2 spacing: the measurement gave no verdict"
    [ $code -eq 0 ]
}

# Each case adds TopMetal2 rectangles to a copy of the first GDS and names the verdict
# that the measurement must give. The cases that must pass show that width, parallel
# run and space are each measured.
check_name="TopMetal2 spacing"
failing_case='^expect fail'

prepare_selftest() {
    source_gds=${TM2_GDS%% *}
    if ! measure "$work/selftest-good.log" "$source_gds"; then
        cat "$work/selftest-good.log"
        selftest_failure "$source_gds does not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local expect
    expect=$(awk '$1 == "expect" { print $2 }' "$case")
    local bad=$work/selftest/$name.gds log=$work/selftest/$name.log
    if ! $TM2_PYTHON $script derive --gds "$source_gds" --case "$case" --out "$bad" > "$log" 2>&1; then
        cat "$log"
        echo "FAIL $name: no derived GDS"
        return 1
    fi
    measure "$log" "$bad"
    local code=$?
    rm -f "$bad"
    local verdict=none
    [ $code -eq 0 ] && verdict=pass
    [ $code -eq 1 ] && verdict=fail
    if [ "$verdict" != "$expect" ]; then
        cat "$log"
        echo "FAIL $name: $verdict where the case expects ${expect:-nothing}"
        return 1
    fi
    echo "pass $name: $verdict as expected, $(grep -o '[0-9]* of them over.*' "$log")"
}

run_command "$@"
