#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=$XPROP_BUILD
mkdir -p "$work/selftest"

# one four-state run: level, log, sources; prints a line for each control output
simulate() {
    local level=$1 log=$2
    shift 2
    local start=$SECONDS
    $SIMULATE $SIMULATE_TOP xcheck_tb scripts/xcheck/xcheck_tb.sv $XPROP_CELLS "$@" \
        +level=$level +seed=$XPROP_SEED > "$log" 2>&1
    local code=$?
    sed -n 's/^XCHECK //p' "$log"
    if [ $code -eq 0 ] && grep -q "^XCHECK PASS $level," "$log"; then
        echo "$level: $((SECONDS - start)) s"
        return 0
    fi
    if ! grep -q '^XCHECK \(pass\|FAIL\)' "$log"; then
        tail -n 20 "$log"
        echo "FAIL $level: the simulation ended without a result (exit $code), see $log"
    fi
    return 1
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
selftest() {
    local status=0
    if ! simulate rtl "$work/selftest/good.log" $XPROP_RTL > "$work/selftest/good.txt"; then
        cat "$work/selftest/good.txt"
        echo "FAIL selftest: the RTL does not pass, so the cases prove nothing"
        return 1
    fi

    for case in "$@"; do
        local name file expect
        name=$(basename "$case" .sed)
        file=$(sed -n 's/^# file: //p' "$case")
        expect=$(sed -n 's/^# expect: //p' "$case")
        if [ -z "$file" ] || [ -z "$expect" ] || [ ! -f "$file" ]; then
            echo "FAIL $name: the case names no RTL file or no expected output"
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
        for source in $XPROP_RTL; do
            if [ "$source" = "$file" ]; then
                sources+=("$copy")
            else
                sources+=("$source")
            fi
        done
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
            status=1
        fi
    done
    return $status
}

command=${1:-check}
shift || true
case $command in
    check) check ;;
    selftest)
        [ $# -gt 0 ] || { echo "FAIL selftest: no cases"; exit 1; }
        selftest "$@"
        ;;
    *) echo "unknown command $command"; exit 2 ;;
esac
