#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$FLAT_BUILD
script=scripts/flat_timing
top_final=$FLAT_TOP_FINAL
partition_final=$FLAT_PARTITION_FINAL
mkdir -p "$work"

# inputs of both levels
inputs() {
    local missing=0
    for file in "$top_final/shg_top.v" "$partition_final/shg_partition.v" "$partition_final/shg_partition.spef"; do
        if [ ! -s "$file" ]; then
            echo "missing $file"
            missing=1
        fi
    done
    return $missing
}

# the top's SPEF, one for both corners or one named after each; where its final stage
# wrote none, the parasitics are extracted here from its final database
top_spef() {
    local corner=$1
    local found
    found=$(ls "$top_final"/*.spef 2>/dev/null)
    if [ -n "$found" ]; then
        local named
        named=$(echo "$found" | grep -- "$corner" | head -n 1)
        if [ -n "$named" ]; then
            echo "$named"
        elif [ "$(echo "$found" | wc -l)" -eq 1 ]; then
            echo "$found"
        else
            return 1
        fi
        return 0
    fi
    local spef=$work/shg_top.spef
    if [ ! -s "$spef" ] || [ "$top_final/shg_top.odb" -nt "$spef" ]; then
        rm -f "$spef"
        [ -s "$top_final/shg_top.odb" ] || return 1
        FLAT_EXTRACT_ODB=$top_final/shg_top.odb FLAT_EXTRACT_SPEF=$spef $FLAT_RUN $script/extract.tcl > "$work/extract.log" 2>&1
        [ -s "$spef" ] || return 1
    fi
    echo "$spef"
}

# one session: mode, corner, output folder, partition SPEF
session() {
    local mode=$1 corner=$2 out=$3 partition_spef=$4
    local spef
    rm -rf "$out"
    mkdir -p "$out"
    if ! spef=$(top_spef "$corner"); then
        echo "no parasitics of the top for $corner" > "$out/error.txt"
        return 2
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_TOP_SPEF=$spef FLAT_PARTITION_SPEF=$partition_spef \
        FLAT_TOP_NETLIST=$top_final/shg_top.v FLAT_PARTITION_NETLIST=$partition_final/shg_partition.v \
        $FLAT_RUN $script/flat_timing.tcl > "$out/session.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] || ! grep -q '^unannotated_nets ' "$out/summary.txt" 2>/dev/null; then
        grep -E 'ERROR|Error' "$out/session.log" | head -n 5 > "$out/error.txt"
        echo "session ended with exit $code, see $out/session.log" >> "$out/error.txt"
        return 2
    fi
    return 0
}

figure() {
    awk -v key="$1" '$1 == key { print $2 }' "$2"
}

# every mode and corner, returning 0 on a pass, 1 on negative slack and 2 without a result
judge() {
    local folder=$1 partition_spef=$2
    local status=0
    echo "parasitics: $(top_spef slow || echo "none of the top"), $partition_spef"
    printf '%-6s %-5s %10s %10s %10s %10s %11s\n' mode corner setup_wns setup_tns hold_wns hold_tns unannotated
    for mode in func shift; do
        for corner in slow fast; do
            local out=$folder/${mode}_$corner
            if ! session $mode $corner "$out" "$partition_spef"; then
                printf '%-6s %-5s no result: %s\n' $mode $corner "$(tail -n 1 "$out/error.txt")"
                status=2
                continue
            fi
            local summary=$out/summary.txt
            local unannotated
            unannotated=$(figure unannotated_nets "$summary")
            printf '%-6s %-5s %10s %10s %10s %10s %11s\n' $mode $corner \
                "$(figure setup_wns_ns "$summary")" "$(figure setup_tns_ns "$summary")" \
                "$(figure hold_wns_ns "$summary")" "$(figure hold_tns_ns "$summary")" "$unannotated"
            if [ "$unannotated" != 0 ]; then
                echo "    nets without parasitics: $(sed -n 's/^unannotated_nets [0-9]* //p' "$summary")"
                [ $status -eq 2 ] || status=1
            fi
            for side in setup hold; do
                if awk -v key=${side}_wns_ns '$1 == key && $2 < 0 { found = 1 } END { exit !found }' "$summary"; then
                    echo "    $side fails at $(figure ${side}_worst_end "$summary")"
                    [ $status -eq 2 ] || status=1
                fi
            done
        done
    done
    local summary=$folder/func_slow/summary.txt
    if [ -s "$summary" ]; then
        echo "clk_core mean arrival at slow: top registers $(figure core_mean_top_ns "$summary") ns, all registers $(figure core_mean_all_ns "$summary") ns"
    fi
    return $status
}

check() {
    inputs || { echo "result FAIL flat timing: inputs missing"; return 1; }
    judge "$work" "$partition_final/shg_partition.spef"
    check_result $? "flat timing: no negative slack in either mode at either corner" \
        "flat timing: negative slack or nets without parasitics" "flat timing: a session gave no result"
}

# each case derives a partition SPEF, and passes only where the good one passes and the
# derived one fails on slack
check_name="flat timing"

prepare_selftest() {
    inputs || { echo "FAIL selftest: inputs missing"; return 1; }
    if ! judge "$work/selftest/good" "$partition_final/shg_partition.spef" > "$work/selftest-good.txt"; then
        cat "$work/selftest-good.txt"
        echo "FAIL selftest: the layouts do not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local bad=$work/selftest/$name.spef
    awk -f "$case" "$partition_final/shg_partition.spef" > "$bad"
    if [ ! -s "$bad" ] || cmp -s "$bad" "$partition_final/shg_partition.spef"; then
        echo "FAIL $name: the case changed nothing in the partition's SPEF"
        return 1
    fi
    judge "$work/selftest/$name" "$bad" > "$work/selftest/$name.txt"
    local code=$?
    rm -f "$bad"
    if [ $code -ne 1 ]; then
        cat "$work/selftest/$name.txt"
        echo "FAIL $name: the check gave exit $code where it should fail on slack"
        return 1
    fi
    echo "pass $name: the check fails on the derived SPEF"
    grep -E '^(mode|func|shift) |fails at' "$work/selftest/$name.txt" | sed 's/^/    /'
}

run_command "$@"
