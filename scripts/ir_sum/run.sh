#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=$IR_BUILD
script=scripts/ir_sum/ir_sum.py
mkdir -p "$work"

# exit code of the sum, 2 where it gave no verdict
measure() {
    local log=$1 partition=$2 top=$3
    python3 $script check --partition "$partition" --top "$top" --limit "$IR_LIMIT_PCT" > "$log" 2>&1
    local code=$?
    grep -q '^result ' "$log" || return 2
    return $code
}

check() {
    measure "$work/check.log" "$IR_PARTITION_REPORT" "$IR_TOP_REPORT"
    local code=$?
    cat "$work/check.log"
    [ $code -eq 2 ] && echo "result FAIL IR drop over both levels: the sum gave no verdict"
    [ $code -eq 0 ]
}

# each case derives one level's report and must make the sum fail
selftest() {
    local status=0
    if ! measure "$work/selftest-good.log" "$IR_PARTITION_REPORT" "$IR_TOP_REPORT"; then
        cat "$work/selftest-good.log"
        echo "result FAIL IR drop selftest: the reports do not pass, so the cases prove nothing"
        return 1
    fi
    mkdir -p "$work/selftest"
    for case in "$@"; do
        local name level
        name=$(basename "$case" .case)
        level=$(awk '$1 == "level" { print $2 }' "$case")
        local partition=$IR_PARTITION_REPORT top=$IR_TOP_REPORT source
        local bad=$work/selftest/$name.json log=$work/selftest/$name.log
        case $level in
            partition) source=$partition; partition=$bad ;;
            top) source=$top; top=$bad ;;
            *) echo "FAIL $name: the case names no level"; status=1; continue ;;
        esac
        rm -f "$bad"
        python3 $script derive --report "$source" --case "$case" --out "$bad" > "$log" 2>&1 \
            || { cat "$log"; echo "FAIL $name: no derived report"; status=1; continue; }
        measure "$log" "$partition" "$top"
        local code=$?
        if [ $code -eq 1 ]; then
            echo "pass $name: $(grep '^result ' "$log")"
        else
            cat "$log"
            echo "FAIL $name: exit $code where the sum should fail"
            status=1
        fi
        rm -f "$bad"
    done
    [ $status -eq 0 ] && echo "result PASS IR drop selftest" || echo "result FAIL IR drop selftest"
    return $status
}

command=${1:-check}
shift || true
case $command in
    check) check ;;
    selftest)
        [ $# -gt 0 ] || { echo "result FAIL IR drop selftest: no cases"; exit 1; }
        selftest "$@"
        ;;
    *) echo "unknown command $command"; exit 2 ;;
esac
