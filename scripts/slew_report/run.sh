#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$SLEW_BUILD
script=scripts/slew_report
mkdir -p "$work"

# one session: level, mode, dump file, and the layout's SPEF
session() {
    local level=$1 mode=$2 dump=$3 spef=$4
    local odb=SLEW_ODB_$level slow=SLEW_LIBS_${level}_slow typ=SLEW_LIBS_${level}_typ fast=SLEW_LIBS_${level}_fast
    rm -f "$dump"
    mkdir -p "$(dirname "$dump")"
    SLEW_ODB=${!odb} SLEW_SPEF=$spef SLEW_SDC=constraints/$level.$mode.sdc SLEW_OUT=$dump \
        SLEW_NET_FLOOR=${SLEW_THRESHOLDS%% *} SLEW_LIBS_slow="${!slow}" SLEW_LIBS_typ="${!typ}" SLEW_LIBS_fast="${!fast}" \
        $SLEW_RUN $script/slew.tcl > "${dump%.dump}.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] || [ "$(tail -n 1 "$dump" 2>/dev/null)" != end ]; then
        grep -E 'ERROR|Error' "${dump%.dump}.log" | head -n 3
        echo "no result: the $level $mode session ended with exit $code, see ${dump%.dump}.log"
        return 2
    fi
}

# table of every level and mode from the dumps in a folder
table() {
    local folder=$1
    shift
    local arguments=() level mode
    for level in $SLEW_LEVELS; do
        for mode in $SLEW_MODES; do
            arguments+=(--dump "$level" "$mode" "$folder/$level.$mode.dump")
        done
    done
    python3 $script/table.py --thresholds $SLEW_THRESHOLDS "${arguments[@]}" --table "$folder/slew_report.txt" "$@"
}

measure() {
    local folder=$1 level mode spef status=0
    for level in $SLEW_LEVELS; do
        spef=SLEW_SPEF_$level
        for mode in $SLEW_MODES; do
            session "$level" "$mode" "$folder/$level.$mode.dump" "${!spef}" || status=2
        done
    done
    [ $status -eq 0 ] || return $status
    table "$folder" --nets "$folder" || return 2
    cat "$folder/slew_report.txt"
}

check() {
    measure "$work"
    check_result $? "slew report: every level, mode and corner measured" "slew report" \
        "slew report: a session or a dump gave no result"
}

# a case either leaves out an input of one session or rewrites a dump of the good run
check_name="slew report"
failing_case="^# expect: no result"

prepare_selftest() {
    if ! measure "$work/selftest/good" > "$work/selftest-good.txt"; then
        cat "$work/selftest-good.txt"
        echo "FAIL selftest: the layouts give no result, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local log=$work/selftest/$name.txt code
    local level missing
    level=$(case_line level "$case")
    missing=$(case_line missing "$case")
    if [ -n "$missing" ]; then
        local spef=SLEW_SPEF_$level
        [ "$missing" = spef ] || { echo "FAIL $name: unknown input '$missing'"; return 1; }
        session "$level" func "$work/selftest/$name/$level.func.dump" "$work/selftest/$name/${!spef##*/}" > "$log"
        code=$?
    else
        local good=$work/selftest/good
        patch_sources "$name" "$case" "$good/$(case_line file "$case")" || return 1
        cp -n "$good"/*.dump "$work/selftest/$name/"
        table "$work/selftest/$name" > "$log"
        code=$?
    fi
    if [ $code -ne 2 ]; then
        cat "$log"
        echo "FAIL $name: the report gave exit $code where it should give no result"
        return 1
    fi
    echo "pass $name: $(tail -n 1 "$log")"
}

run_command "$@"
