#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$FLAT_BUILD
script=scripts/flat_timing
mkdir -p "$work"

# sign-off's corner of each session
corner_name() {
    case $1 in
        slow) echo slow_1p08V_125C ;;
        fast) echo fast_1p32V_m40C ;;
    esac
}

# netlists and parasitics of the last sign-off run of each level, which must have read
# the layouts of the current build
outputs() {
    local top_signoff=$1 partition_signoff=$2
    python3 $script/outputs.py --corners "$(corner_name slow)" "$(corner_name fast)" \
        --level shg_partition "$partition_signoff" "$FLAT_PARTITION_FINAL" \
        --level shg_top "$top_signoff" "$FLAT_TOP_FINAL"
}

# one session: mode, corner, output folder, sign-off folders of the top and the partition
session() {
    local mode=$1 corner=$2 out=$3 top_signoff=$4 partition_signoff=$5
    local spef=parasitics/$(corner_name $corner).spef
    rm -rf "$out"
    mkdir -p "$out"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
        FLAT_TOP_NETLIST=$top_signoff/layout/final.v FLAT_PARTITION_NETLIST=$partition_signoff/layout/final.v \
        FLAT_TOP_SPEF=$top_signoff/$spef FLAT_PARTITION_SPEF=$partition_signoff/$spef \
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
    local folder=$1 top_signoff=$2 partition_signoff=$3
    local status=0
    printf '%-6s %-5s %10s %10s %10s %10s %11s\n' mode corner setup_wns setup_tns hold_wns hold_tns unannotated
    for mode in func shift; do
        for corner in slow fast; do
            local out=$folder/${mode}_$corner
            if ! session $mode $corner "$out" "$top_signoff" "$partition_signoff"; then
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
    if ! outputs "$FLAT_TOP_SIGNOFF" "$FLAT_PARTITION_SIGNOFF"; then
        echo "result FAIL flat timing: sign-off outputs missing or of another layout"
        return 1
    fi
    judge "$work" "$FLAT_TOP_SIGNOFF" "$FLAT_PARTITION_SIGNOFF"
    check_result $? "flat timing: no negative slack in either mode at either corner" \
        "flat timing: negative slack or nets without parasitics" "flat timing: a session gave no result"
}

# each case rewrites the files of both sign-off folders that its file line names, in
# copies that link every other file; a file that the case empties is left out
check_name="flat timing"

prepare_selftest() {
    if ! outputs "$FLAT_TOP_SIGNOFF" "$FLAT_PARTITION_SIGNOFF" > "$work/selftest-good.txt" \
        || ! judge "$work/selftest/good" "$FLAT_TOP_SIGNOFF" "$FLAT_PARTITION_SIGNOFF" >> "$work/selftest-good.txt"; then
        cat "$work/selftest-good.txt"
        echo "FAIL selftest: the sign-off outputs do not pass, so the cases prove nothing"
        return 1
    fi
}

derive_outputs() {
    local case=$1 copy=$2
    local pattern level folder file derived
    pattern=$(case_line file "$case")
    rm -rf "$copy"
    for level in shg_partition shg_top; do
        folder=$FLAT_PARTITION_SIGNOFF
        [ $level = shg_top ] && folder=$FLAT_TOP_SIGNOFF
        for file in report.json layout/final.v parasitics/$(corner_name slow).spef parasitics/$(corner_name fast).spef; do
            [ -e "$folder/$file" ] || continue
            mkdir -p "$(dirname "$copy/$level/$file")"
            ln -s "$(realpath "$folder/$file")" "$copy/$level/$file"
        done
    done
    derived=0
    for file in $copy/$pattern; do
        [ -L "$file" ] || continue
        awk -f "$case" "$file" > "$file.derived"
        if cmp -s "$file" "$file.derived"; then
            rm -f "$file.derived"
            continue
        fi
        rm -f "$file"
        [ -s "$file.derived" ] && mv "$file.derived" "$file" || rm -f "$file.derived"
        derived=$((derived + 1))
    done
    [ $derived -gt 0 ]
}

run_case() {
    local case=$1 name=$2
    local copy=$work/selftest/$name/signoff
    local expect log=$work/selftest/$name.txt
    expect=$(case_line expect "$case")
    if ! derive_outputs "$case" "$copy"; then
        echo "FAIL $name: the case changed no file of $(case_line file "$case")"
        return 1
    fi
    outputs "$copy/shg_top" "$copy/shg_partition" > "$log"
    local code=$?
    if [ "$expect" = outputs ]; then
        if [ $code -ne 1 ]; then
            cat "$log"
            echo "FAIL $name: the check took the derived sign-off outputs"
            return 1
        fi
        echo "pass $name: the check refuses the derived sign-off outputs"
    elif [ "$expect" = slack ] && [ $code -eq 0 ]; then
        judge "$work/selftest/$name" "$copy/shg_top" "$copy/shg_partition" >> "$log"
        code=$?
        if [ $code -ne 1 ]; then
            cat "$log"
            echo "FAIL $name: the check gave exit $code where it should fail on slack"
            return 1
        fi
        echo "pass $name: the check fails on the derived parasitics"
    else
        cat "$log"
        echo "FAIL $name: expectation '$expect' unknown, or the derived outputs were refused"
        return 1
    fi
    grep -E '^(shg_[a-z_]+: |func |shift )|fails at' "$log" | sed 's/^/    /'
    rm -rf "$copy"
}

run_command "$@"
