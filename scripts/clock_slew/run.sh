#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$CLOCK_SLEW_BUILD
script=scripts/clock_slew
modes="func shift"
corners="slow typ fast"
mkdir -p "$work"

# a session takes seconds, so one that hangs is ended and gives no result
session_limit=1200

value() {
    local name=$1
    echo "${!name}"
}

# one session: level (shg_partition, shg_top or flat), mode, corner, output folder and
# the level's nominal parasitics
session() {
    local level=$1 mode=$2 corner=$3 out=$4 spef=${5:-}
    local signoff_corner
    signoff_corner=$(value CLOCK_SLEW_SIGNOFF_CORNER_$corner)
    rm -rf "$out"
    mkdir -p "$out"
    if [ "$level" = flat ]; then
        CLOCK_SLEW_DESIGN=flat CLOCK_SLEW_SDC=constraints/shg_top.$mode.sdc \
            CLOCK_SLEW_LEFS="$CLOCK_SLEW_LEFS" \
            CLOCK_SLEW_TOP_NETLIST=$FLAT_TOP_SIGNOFF/layout/final.v \
            CLOCK_SLEW_PARTITION_NETLIST=$FLAT_PARTITION_SIGNOFF/layout/final.v \
            CLOCK_SLEW_TOP_SPEF=$FLAT_TOP_SIGNOFF/parasitics/$signoff_corner.spef \
            CLOCK_SLEW_PARTITION_SPEF=$FLAT_PARTITION_SIGNOFF/parasitics/$signoff_corner.spef \
            CLOCK_SLEW_LIBS="$(value CLOCK_SLEW_LIBS_flat_$corner)" CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_OUT=$out \
            timeout $session_limit $CLOCK_SLEW_RUN $script/clock_slew.tcl > "$out/session.log" 2>&1
    else
        CLOCK_SLEW_DESIGN=layout CLOCK_SLEW_SDC=constraints/$level.$mode.sdc \
            CLOCK_SLEW_ODB="$(value CLOCK_SLEW_ODB_$level)" CLOCK_SLEW_SPEF="${spef:-$(value CLOCK_SLEW_SPEF_$level)}" \
            CLOCK_SLEW_LIBS="$(value CLOCK_SLEW_LIBS_${level}_$corner)" CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_OUT=$out \
            timeout $session_limit $CLOCK_SLEW_RUN $script/clock_slew.tcl > "$out/session.log" 2>&1
    fi
    echo $? > "$out/exit"
    rm -f "$out"/parasitics_*.spef
}

# every mode and corner of the given levels into a folder, then the table, returning
# 0 on a pass, 1 with a pin over its limit and 2 without a whole result
measure() {
    local folder=$1 spef=$2
    shift 2
    local level mode corner
    for level in "$@"; do
        for mode in $modes; do
            for corner in $corners; do
                session $level $mode $corner "$folder/${level}_${mode}_$corner" "$spef"
            done
        done
    done
    python3 $script/judge.py --root "$folder" --levels "$@" --modes $modes --corners $corners \
        --tree "$CLOCK_SLEW_TREE" --sink-typ "$CLOCK_SLEW_SINK_TYP" --partition "$CLOCK_SLEW_PARTITION"
}

# the flat design reads the netlists and parasitics of each level's last sign-off run,
# which must have read the layouts of the current build
signoff_outputs() {
    python3 scripts/flat_timing/outputs.py --corners $(for corner in $corners; do value CLOCK_SLEW_SIGNOFF_CORNER_$corner; done) \
        --level shg_partition "$FLAT_PARTITION_SIGNOFF" "$FLAT_PARTITION_FINAL" \
        --level shg_top "$FLAT_TOP_SIGNOFF" "$FLAT_TOP_FINAL"
}

check() {
    echo "limits: every clock pin $CLOCK_SLEW_TREE ns, register and SRAM clock pins at typ $CLOCK_SLEW_SINK_TYP ns, partition clock port $CLOCK_SLEW_PARTITION ns"
    local levels="shg_partition shg_top flat" readable=1
    if ! signoff_outputs; then
        echo "flat design left out: sign-off outputs missing or of another layout"
        levels="shg_partition shg_top"
        readable=0
    fi
    measure "$work/check" "" $levels
    local code=$?
    [ $readable -eq 1 ] || code=2
    check_result $code "clock slew: every clock pin within its limit at every corner and mode" \
        "clock slew: clock pins over their limit" "clock slew: a session or the flat design gave no whole result"
}

# Each awk case rewrites a copy of one level's nominal parasitics and names the corner
# and pin class of that level that must then have pins over their limit, where the good
# layouts have none, or expects no result at all.
check_name="clock slew"
failing_case='^# expect: over '

prepare_selftest() {
    measure "$work/selftest/good" "" shg_partition shg_top > "$work/selftest-good.txt"
    if [ $? -eq 2 ]; then
        cat "$work/selftest-good.txt"
        selftest_failure "the good layouts give no whole result, so the cases prove nothing"
        return 1
    fi
}

# over count of the table's rows of one level, corner and class
over_count() {
    awk -v level=$1 -v corner=$2 -v class=$3 '$1 == level && $3 == corner && $4 == class { sum += $8; rows++ } END { print rows ? sum : "none" }' "$4"
}

run_case() {
    local case=$1 name=$2
    local file expect level log=$work/selftest/$name.txt
    file=$(case_line file "$case")
    expect=$(case_line expect "$case")
    level=${file%.spef}
    if [ "$level" != shg_partition ] && [ "$level" != shg_top ]; then
        echo "FAIL $name: the case names no level's parasitics ($file)"
        return 1
    fi

    local spef=$work/selftest/$name/$file
    mkdir -p "$(dirname "$spef")"
    awk -f "$case" "$(value CLOCK_SLEW_SPEF_$level)" > "$spef"
    if cmp -s "$spef" "$(value CLOCK_SLEW_SPEF_$level)"; then
        echo "FAIL $name: the case changed nothing in $file"
        return 1
    fi
    measure "$work/selftest/$name" "$spef" $level > "$log"
    local code=$?
    rm -f "$spef"

    if [[ $expect == "no result"* ]]; then
        local reason=${expect#no result }
        if [ $code -ne 2 ] || ! grep -q "no result: .*$reason" "$log"; then
            cat "$log"
            echo "FAIL $name: exit $code where the case expects no result ($reason)"
            return 1
        fi
        echo "pass $name: $(grep -m 1 -o 'no result: .*' "$log")"
        return 0
    fi
    local corner class before after
    read -r corner class <<< "${expect#over }"
    before=$(over_count $level "$corner" "$class" "$work/selftest-good.txt")
    after=$(over_count $level "$corner" "$class" "$log")
    if [ "$before" != 0 ] || [ $code -ne 1 ] || [ "$after" = none ] || [ "$after" -eq 0 ]; then
        cat "$log"
        echo "FAIL $name: exit $code, $level $corner $class pins over the limit $after, on the good layout $before"
        return 1
    fi
    echo "pass $name: $level $corner $class pins over the limit $after, on the good layout none"
}

run_command "$@"
