#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=$TM2_BUILD
script=scripts/tm2_spacing/tm2_spacing.py
mkdir -p "$work"

# exit code of the measurement, 2 where it gave no verdict
measure() {
    local log=$1
    shift
    $TM2_PYTHON $script check "$@" > "$log" 2>&1
    local code=$?
    grep -q '^result ' "$log" || return 2
    return $code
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
selftest() {
    local status=0
    local source=${TM2_GDS%% *}
    if ! measure "$work/selftest-good.log" "$source"; then
        cat "$work/selftest-good.log"
        echo "result FAIL TopMetal2 spacing selftest: $source does not pass, so the cases prove nothing"
        return 1
    fi
    mkdir -p "$work/selftest"
    for case in "$@"; do
        local name expect
        name=$(basename "$case" .case)
        expect=$(awk '$1 == "expect" { print $2 }' "$case")
        local bad=$work/selftest/$name.gds log=$work/selftest/$name.log
        if ! $TM2_PYTHON $script derive --gds "$source" --case "$case" --out "$bad" > "$log" 2>&1; then
            cat "$log"
            echo "FAIL $name: no derived GDS"
            status=1
            continue
        fi
        measure "$log" "$bad"
        local code=$?
        local verdict=none
        [ $code -eq 0 ] && verdict=pass
        [ $code -eq 1 ] && verdict=fail
        if [ "$verdict" = "$expect" ]; then
            echo "pass $name: $verdict as expected, $(grep -o '[0-9]* of them over.*' "$log")"
        else
            cat "$log"
            echo "FAIL $name: $verdict where the case expects ${expect:-nothing}"
            status=1
        fi
        rm -f "$bad"
    done
    [ $status -eq 0 ] && echo "result PASS TopMetal2 spacing selftest" || echo "result FAIL TopMetal2 spacing selftest"
    return $status
}

command=${1:-check}
shift || true
case $command in
    check) check ;;
    selftest)
        [ $# -gt 0 ] || { echo "result FAIL TopMetal2 spacing selftest: no cases"; exit 1; }
        grep -l '^expect fail' "$@" > /dev/null || { echo "result FAIL TopMetal2 spacing selftest: no case that must fail"; exit 1; }
        selftest "$@"
        ;;
    *) echo "unknown command $command"; exit 2 ;;
esac
