#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$TREES_BUILD
script=scripts/rtl_trees/rtl_trees.py
mkdir -p "$work"

check() {
    measure_verdict "$work/check.log" $TREES_PYTHON $script --work "$work/check"
    local code=$?
    cat "$work/check.log"
    [ $code -eq 0 ]
}

# Each case is a sed script on one input of the check, named by its key: a build's file
# list or register record (such as sky130_top.sources or ihp_partition.registers) or an
# RTL file. The check runs with the derived copy in its place and must fail in the step
# that the case names, with a line that matches the case's pattern.
check_name="rtl trees"
failing_case='^# expect: '

prepare_selftest() {
    if ! measure_verdict "$work/selftest-good.log" $TREES_PYTHON $script --work "$work/selftest/good"; then
        cat "$work/selftest-good.log"
        selftest_failure "the builds do not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local key step pattern file copy log
    key=$(case_line input "$case")
    step=$(case_line expect "$case")
    pattern=$(case_line shows "$case")
    if [ -z "$key" ] || [ -z "$step" ] || [ -z "$pattern" ]; then
        echo "FAIL $name: the case needs input, expect and shows lines"
        return 1
    fi
    if ! file=$($TREES_PYTHON $script --work "$work/selftest/$name" --locate "$key"); then
        echo "FAIL $name: $file"
        return 1
    fi
    copy=$work/selftest/$name/$(basename "$file")
    sed -f "$case" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL $name: the case changed nothing in $file"
        return 1
    fi

    log=$work/selftest/$name.log
    measure_verdict "$log" $TREES_PYTHON $script --work "$work/selftest/$name" --replace "$key=$copy"
    local code=$?
    if [ $code -eq 1 ] && grep -q "^FAIL $step: .*$pattern" "$log"; then
        echo "pass $name: $(grep -m 1 "^FAIL $step: .*$pattern" "$log")"
        return 0
    fi
    cat "$log"
    echo "FAIL $name: exit $code without a failure of $step that shows $pattern"
    return 1
}

run_command "$@"
