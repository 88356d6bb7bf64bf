#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$SCAN_BUILD
script=scripts/scan_shift
mkdir -p "$work/partition" "$work/top" "$work/selftest"

# netlists
# the layout flow leaves the partition as a DEF, so the netlist is written from it
partition_netlist=$SCAN_PARTITION_NETLIST
top_netlist=$SCAN_TOP_NETLIST

prepare_netlists() {
    if [ ! -s "$partition_netlist" ]; then
        if [ ! -s "$SCAN_PARTITION_DEF" ]; then
            echo "FAIL partition: no netlist $partition_netlist and no layout $SCAN_PARTITION_DEF"
            return 1
        fi
        partition_netlist=$work/shg_partition.v
        if [ ! -s "$partition_netlist" ] || [ "$SCAN_PARTITION_DEF" -nt "$partition_netlist" ]; then
            NETLIST_DEF=$SCAN_PARTITION_DEF NETLIST_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist NETLIST_OUT=$partition_netlist \
                openroad -exit -no_init -no_splash -threads "$SCAN_THREADS" $script/write_netlist.tcl > "$work/netlist.log" 2>&1
            if [ $? -ne 0 ] || [ ! -s "$partition_netlist" ]; then
                tail -n 20 "$work/netlist.log"
                rm -f "$partition_netlist"
                echo "FAIL partition: no netlist could be written from $SCAN_PARTITION_DEF"
                return 1
            fi
        fi
    fi
    if [ ! -s "$top_netlist" ]; then
        echo "FAIL top: no netlist $top_netlist"
        return 1
    fi
    echo "netlists: $partition_netlist, $top_netlist"
}

# chain lengths from the netlists, compared with the layout's chain reports
trace() {
    local status=0
    python3 $script/chains.py trace --netlist "$partition_netlist" --module shg_partition --cells $SCAN_KIT_CELLS \
        --chains 6 --report "$SCAN_PARTITION_REPORT" --out "$work/partition/lengths.f" || status=1
    [ -s "$work/partition/lengths.f" ] || return 1
    python3 $script/chains.py trace --netlist "$top_netlist" --module shg_top --cells $SCAN_KIT_CELLS \
        --child "shg_partition=$partition_netlist,$work/partition/lengths.f" \
        --chains 28 --report "$SCAN_TOP_REPORT" --out "$work/top/lengths.f" || status=1
    [ -s "$work/top/lengths.f" ] || return 1
    return $status
}

# one shift simulation: level, log, lengths, netlists; prints a line for each chain
simulate() {
    local level=$1 log=$2 lengths=$3
    shift 3
    local define=""
    [ "$level" = top ] && define=${SIMULATE_DEFINE}SCAN_TOP
    local start=$SECONDS
    $SIMULATE $define $SIMULATE_TOP scan_shift_tb $script/scan_shift_tb.sv $SCAN_CELLS "$@" \
        $(cat "$lengths") +level=$level +seed=$SCAN_SEED > "$log" 2>&1
    bench_result SCAN $level "$log" $? $start
}

check() {
    local status=0
    prepare_netlists || return 1
    trace || status=1
    simulate partition "$work/partition/sim.log" "$work/partition/lengths.f" "$partition_netlist" || status=1
    simulate top "$work/top/sim.log" "$work/top/lengths.f" "$top_netlist" "$partition_netlist" || status=1
    return $status
}

# each case breaks one chain in a copy of a netlist, and passes only where the shift
# simulation of that copy fails on exactly the chains that the case expects
check_name=""

prepare_selftest() {
    prepare_netlists || return 1
    if ! trace > "$work/selftest/trace.log"; then
        cat "$work/selftest/trace.log"
        selftest_failure "the source netlists do not pass their trace, so the cases prove nothing"
        return 1
    fi
    if ! simulate partition "$work/selftest/partition-good.log" "$work/partition/lengths.f" "$partition_netlist" \
            > "$work/selftest/partition-good.txt" \
        || ! simulate top "$work/selftest/top-good.log" "$work/top/lengths.f" "$top_netlist" "$partition_netlist" \
            > "$work/selftest/top-good.txt"; then
        cat "$work/selftest/"*-good.txt
        selftest_failure "the source netlists do not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local level broken expect
    level=$(awk '$1 == "level" { print $2 }' "$case")
    broken=$(awk '$1 == "break" { print $2 }' "$case")
    broken=${broken:-$level}
    expect=$(awk '$1 == "expect" { $1 = ""; print }' "$case" | xargs -n 1 | sort -n | xargs)
    if [ -z "$level" ] || [ -z "$expect" ]; then
        echo "FAIL $name: the case names no level or no expected chain"
        return 1
    fi

    local source=$partition_netlist module=shg_partition child=()
    if [ "$broken" = top ]; then
        source=$top_netlist
        module=shg_top
        child=(--child "shg_partition=$partition_netlist,$work/partition/lengths.f")
    fi
    local bad=$work/selftest/$name.v
    python3 $script/chains.py break --netlist "$source" --module $module --cells $SCAN_KIT_CELLS "${child[@]}" \
        --case "$case" --out "$bad" > "$work/selftest/$name-break.txt" 2>&1
    if [ $? -ne 0 ] || cmp -s "$source" "$bad"; then
        cat "$work/selftest/$name-break.txt"
        echo "FAIL $name: no broken copy of $source"
        return 1
    fi

    local netlists=("$bad")
    if [ "$level" = top ] && [ "$broken" = top ]; then
        netlists=("$bad" "$partition_netlist")
    elif [ "$level" = top ]; then
        netlists=("$top_netlist" "$bad")
    fi
    simulate "$level" "$work/selftest/$name.log" "$work/$level/lengths.f" "${netlists[@]}" > "$work/selftest/$name.txt"
    local code=$?
    rm -f "$bad"
    local failed
    failed=$(sed -n "s/^SCAN FAIL $level chain \([0-9]*\),.*/\1/p" "$work/selftest/$name.log" | sort -n | xargs)
    if [ $code -ne 0 ] && [ "$failed" = "$expect" ]; then
        echo "pass $name: $(cat "$work/selftest/$name-break.txt")"
        grep "^FAIL $level chain" "$work/selftest/$name.txt" | sed 's/^/    /'
    else
        cat "$work/selftest/$name.txt"
        echo "FAIL $name: chains '$failed' failed where '$expect' should"
        return 1
    fi
}

run_command "$@"
