#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$XPROP_BUILD
mkdir -p "$work/selftest"

# one four-state run: level, log, sources; prints a line for each control output
simulate() {
    local level=$1 log=$2
    shift 2
    local start=$SECONDS
    $SIMULATE $SIMULATE_TOP xcheck_tb scripts/xcheck/xcheck_tb.sv $XPROP_CELLS "$@" \
        +level=$level +seed=$XPROP_SEED > "$log" 2>&1
    bench_result XCHECK $level "$log" $? $start
}

check() {
    local status=0
    simulate rtl "$work/rtl.log" $XPROP_RTL || status=1
    for netlist in $XPROP_NETLISTS; do
        if [ ! -s "$netlist" ]; then
            echo "FAIL synth: no netlist $netlist"
            return 1
        fi
    done
    simulate synth "$work/synth.log" $XPROP_NETLISTS || status=1
    return $status
}

# each case removes a reset from a copy of one RTL file, and passes only where the
# run with that copy fails on the output that the case names
check_name=""

prepare_selftest() {
    if ! simulate rtl "$work/selftest/good.log" $XPROP_RTL > "$work/selftest/good.txt"; then
        cat "$work/selftest/good.txt"
        selftest_failure "the RTL does not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local file expect copy sources
    if ! read_sed_case "$case" . $XPROP_RTL; then
        echo "FAIL $name: the case names no RTL file or no expected output"
        return 1
    fi
    patch_sources "$name" "$case" "$file" $XPROP_RTL || return 1

    simulate rtl "$work/selftest/$name.log" "${sources[@]}" > "$work/selftest/$name.txt"
    local code=$?
    local named
    named=$(grep -E "^FAIL rtl ([a-z_0-9]+\.)?$expect:" "$work/selftest/$name.txt")
    if [ $code -ne 0 ] && [ -n "$named" ]; then
        echo "pass $name: $(diff "$file" "$copy" | grep '^<' | sed 's/^< *//') removed from $file"
        echo "$named" | sed 's/^/    /'
    else
        cat "$work/selftest/$name.txt"
        echo "FAIL $name: exit $code without a failure of $expect"
        return 1
    fi
}

run_command "$@"
