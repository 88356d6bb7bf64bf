#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$POWER_BUILD
script=scripts/power_breakdown/power_breakdown.py
mkdir -p "$work"

# level, sign-off root, layout root, output folder
measure() {
    local level=$1 signoff=$2 layout=$3 out=$4
    local clocks=POWER_CLOCKS_$level arguments=() clock
    for clock in ${!clocks:-}; do
        arguments+=(--clock "$clock")
    done
    [ "$level" = shg_top ] && arguments+=(--block "shg_partition=$signoff/shg_partition/report.json")
    measure_verdict "$out.log" python3 $script --level "$level" --signoff "$signoff/$level" \
        --def "$layout/$level/final/$level.def" --liberty "$POWER_LIBERTY" --out "$out" "${arguments[@]}"
}

check() {
    local status=0 level code
    for level in $POWER_LEVELS; do
        measure "$level" "$POWER_SIGNOFF" "$POWER_LAYOUT" "$work/$level"
        code=$?
        cat "$work/$level.log"
        [ $code -eq 2 ] && echo "result FAIL power breakdown of $level: the script gave no verdict"
        [ $code -eq 0 ] && echo "tables: $work/$level/breakdown.tsv $work/$level/breakdown.rst"
        [ $code -eq 0 ] || status=1
        echo
    done
    return $status
}

# Each case is a sed script on one input of one level (instances, activity, report, def,
# or block for the partition's report read at the top), or removes that input. The
# breakdown runs on a copy of the inputs with the derived file in its place and must
# fail with a line that matches the case's pattern.
check_name="power breakdown"
failing_case='^# expect: '

prepare_selftest() {
    local level
    for level in $POWER_LEVELS; do
        if ! measure "$level" "$POWER_SIGNOFF" "$POWER_LAYOUT" "$work/selftest/good-$level"; then
            cat "$work/selftest/good-$level.log"
            selftest_failure "the inputs of $level do not pass, so the cases prove nothing"
            return 1
        fi
    done
}

# sign-off root, layout root, level, input
input_path() {
    local signoff=$1 layout=$2 level=$3
    case $4 in
        instances) echo "$signoff/$level/power/instances.tsv" ;;
        activity) echo "$signoff/$level/activity/activity.tcl" ;;
        report) echo "$signoff/$level/report.json" ;;
        block) echo "$signoff/shg_partition/report.json" ;;
        def) echo "$layout/$level/final/$level.def" ;;
    esac
}

run_case() {
    local case=$1 name=$2
    local level input pattern
    level=$(case_line level "$case")
    input=$(case_line input "$case")
    pattern=$(case_line expect "$case")
    if [[ " $POWER_LEVELS " != *" $level "* ]] || [ -z "$pattern" ]; then
        echo "FAIL $name: the case needs a level of '$POWER_LEVELS' and an expect line"
        return 1
    fi

    # copy of the inputs as links, the derived one as a file
    local root=$work/selftest/$name key source copy
    rm -rf "$root"
    for key in instances activity report block def; do
        source=$(input_path "$POWER_SIGNOFF" "$POWER_LAYOUT" "$level" $key)
        copy=$(input_path "$root/signoff" "$root/layout" "$level" $key)
        mkdir -p "$(dirname "$copy")"
        ln -sfn "$(realpath "$source")" "$copy"
    done
    source=$(input_path "$root/signoff" "$root/layout" "$level" "$input")
    if [ -z "$source" ]; then
        echo "FAIL $name: unknown input '$input'"
        return 1
    fi
    copy=$(realpath "$source")
    rm -f "$source"
    if [ "$(case_line remove "$case")" != yes ]; then
        sed -f "$case" "$copy" > "$source"
        if cmp -s "$copy" "$source"; then
            echo "FAIL $name: the case changed nothing in $copy"
            return 1
        fi
    fi

    measure "$level" "$root/signoff" "$root/layout" "$root/out"
    local code=$?
    if [ $code -eq 1 ] && grep -q "^FAIL .*$pattern" "$root/out.log"; then
        echo "pass $name: $(grep -m 1 "^FAIL .*$pattern" "$root/out.log")"
        rm -rf "$root"
        return 0
    fi
    cat "$root/out.log"
    echo "FAIL $name: exit $code without a failure that shows '$pattern'"
    return 1
}

run_command "$@"
