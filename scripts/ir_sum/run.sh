#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$IR_BUILD
script=scripts/ir_sum/ir_sum.py
mkdir -p "$work"

measure() {
    local log=$1 partition=$2 top=$3
    measure_verdict "$log" python3 $script check --partition "$partition" --top "$top" --limit "$IR_LIMIT_PCT"
}

check() {
    measure "$work/check.log" "$IR_PARTITION_REPORT" "$IR_TOP_REPORT"
    local code=$?
    cat "$work/check.log"
    [ $code -eq 2 ] && echo "result FAIL IR drop over both levels: the sum gave no verdict"
    [ $code -eq 0 ]
}

# each case derives one level's report and must make the sum fail
check_name="IR drop"

prepare_selftest() {
    if ! measure "$work/selftest-good.log" "$IR_PARTITION_REPORT" "$IR_TOP_REPORT"; then
        cat "$work/selftest-good.log"
        selftest_failure "the reports do not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local level
    level=$(awk '$1 == "level" { print $2 }' "$case")
    local partition=$IR_PARTITION_REPORT top=$IR_TOP_REPORT source
    local bad=$work/selftest/$name.json log=$work/selftest/$name.log
    case $level in
        partition) source=$partition; partition=$bad ;;
        top) source=$top; top=$bad ;;
        *) echo "FAIL $name: the case names no level"; return 1 ;;
    esac
    rm -f "$bad"
    python3 $script derive --report "$source" --case "$case" --out "$bad" > "$log" 2>&1 \
        || { cat "$log"; echo "FAIL $name: no derived report"; return 1; }
    measure "$log" "$partition" "$top"
    local code=$?
    rm -f "$bad"
    if [ $code -ne 1 ]; then
        cat "$log"
        echo "FAIL $name: exit $code where the sum should fail"
        return 1
    fi
    echo "pass $name: $(grep '^result ' "$log")"
}

run_command "$@"
