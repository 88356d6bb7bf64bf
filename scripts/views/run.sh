#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

work=$VIEWS_WORK
mkdir -p "$work"

names() {
    local level=$1 corner mode
    echo "$level.gds $level.lef $level.v $level.pg.v"
    for corner in $VIEWS_CORNERS; do
        echo "${level}_$corner.lib ${level}_$corner.spef"
        for mode in $VIEWS_MODES; do
            echo "${level}_$corner.$mode.sdc"
        done
    done
}

# a figure of a sign-off report, or nothing
figure() {
    python3 -c '
import json, sys
try:
    value = json.load(open(sys.argv[1]))["figures"][sys.argv[2]]
    print(float(value))
except (OSError, ValueError, KeyError, TypeError):
    sys.exit(1)
' "$1" "$2"
}

# the checksum that a sign-off report holds for an input whose path ends in the suffix
input_sha() {
    python3 -c '
import json, sys
try:
    inputs = json.load(open(sys.argv[1]))["inputs"]
except (OSError, ValueError, KeyError):
    sys.exit(1)
found = [sha for path, sha in inputs.items() if path.endswith(sys.argv[2])]
if len(found) != 1:
    sys.exit(1)
print(found[0])
' "$1" "$2"
}

value() {
    awk -v key="$1" '$1 == key { print $2; found = 1 } END { exit !found }' "$2"
}

# 0 pass, 1 a difference from the layout or the sign-off record, 2 a view that is
# missing or cannot be read, or a line that cannot be parsed
check_level() {
    local views=$1 signoff=$2 level=$3 out=$4
    local status=0 name
    mkdir -p "$out"
    note() {
        echo "FAIL $level: $2"
        [ "$status" -eq 2 ] || status=$1
    }

    # files
    for name in $(names "$level"); do
        if [ ! -s "$views/$name" ]; then
            note 2 "missing $views/$name"
        elif ! grep -q "^$name " "$views/index.txt" 2>/dev/null; then
            note 2 "$name is not in $views/index.txt"
        fi
    done
    [ $status -eq 0 ] || return $status

    local report=$signoff/$level/report.json
    local signed
    if ! signed=$(input_sha "$report" "/final/$level.gds"); then
        note 2 "no checksum of the GDS in $report"
        return $status
    fi
    if [ "$(sha256sum < "$views/$level.gds" | cut -d' ' -f1)" != "$signed" ]; then
        note 1 "$level.gds is not the layout that sign-off judged in $report"
    fi

    # outline and pins of the final DEF
    local def_var=VIEWS_DEF_$level layout=$out/def.txt
    if ! python3 scripts/pin_table/pin_table.py summary --def "${!def_var}" --design "$level" > "$layout" 2> "$out/def.log"; then
        note 2 "the final DEF cannot be read: $(tail -n 1 "$out/def.log")"
        return $status
    fi
    local die_width die_height signal_pins
    die_width=$(value die_width_um "$layout")
    die_height=$(value die_height_um "$layout")
    signal_pins=$(value signal_pins "$layout")

    # LEF in the layout tool, placed once as a level above would place it
    local lef_var=VIEWS_LEF_$level lefs
    lefs=${!lef_var}
    [ "$level" = shg_top ] && lefs="$lefs $views/shg_partition.lef"
    local summary=$out/lef.txt
    rm -f "$summary"
    VIEW_DESIGN=$level VIEW_SUMMARY=$summary VIEW_WORK=$out VIEW_LEF="$lefs" VIEW_ABSTRACT=$views/$level.lef \
        $VIEWS_LAYOUT_RUN scripts/views/layout.tcl > "$out/lef.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] || grep -q 'ERROR\|Error' "$out/lef.log" || ! value placed_signal_terms "$summary" > /dev/null; then
        note 2 "the layout tool cannot read $level.lef: $(grep -m 1 'ERROR\|Error' "$out/lef.log")"
    else
        local width height pins placed
        width=$(value lef_width_um "$summary")
        height=$(value lef_height_um "$summary")
        pins=$(value lef_signal_pins "$summary")
        placed=$(value placed_signal_terms "$summary")
        echo "$level.lef: $width x $height um, $pins signal pins, placed with $placed"
        awk -v a="$width" -v b="$die_width" -v c="$height" -v d="$die_height" 'BEGIN { exit !(a - b < 0.001 && b - a < 0.001 && c - d < 0.001 && d - c < 0.001) }' \
            || note 1 "the LEF is $width x $height um, the die $die_width x $die_height um"
        [ "$pins" = "$signal_pins" ] && [ "$placed" = "$signal_pins" ] \
            || note 1 "the LEF has $pins signal pins and $placed when placed, the DEF $signal_pins"
    fi

    # GDS and LEF in KLayout
    summary=$out/klayout.txt
    rm -f "$summary"
    if ! "$VIEWS_PYTHON" scripts/views/layout.py "$level" "$views/$level.gds" "$views/$level.lef" "$summary" > "$out/klayout.log" 2>&1; then
        note 2 "KLayout cannot read $level.gds or $level.lef: $(tail -n 1 "$out/klayout.log")"
    else
        local tops
        tops=$(value gds_top_cells "$summary")
        echo "$level.gds: top cell $tops, $(value gds_width_um "$summary") x $(value gds_height_um "$summary") um, LEF cell $(value lef_cell "$summary")"
        [ "$tops" = "$level" ] || note 1 "the GDS has the top cells $tops"
        [ "$(value lef_cell "$summary")" = found ] || note 1 "KLayout finds no cell $level in the LEF"
        if [ "$tops" = "$level" ]; then
            awk -v a="$(value gds_width_um "$summary")" -v b="$die_width" -v c="$(value gds_height_um "$summary")" -v d="$die_height" \
                'BEGIN { exit !(a - b < 0.001 && b - a < 0.001 && c - d < 0.001 && d - c < 0.001) }' \
                || note 1 "the GDS is $(value gds_width_um "$summary") x $(value gds_height_um "$summary") um, the die $die_width x $die_height um"
        fi
    fi

    # the standalone constraints in a fresh timing session, one mode and corner each
    local period tolerance
    if ! period=$(figure "$report" period_ns); then
        note 2 "no period_ns in $report"
        return $status
    fi
    tolerance=$(awk -v p="$period" -v f="$VIEWS_TOLERANCE" 'BEGIN { printf "%.6f", p * f }')
    echo "$level: tolerance $tolerance ns, $VIEWS_TOLERANCE of the period of $period ns"
    local mode corner
    for mode in $VIEWS_MODES; do
        for corner in $VIEWS_CORNERS; do
            local libraries_var=VIEWS_LIBERTY_${level}_$corner kit_var=VIEWS_KIT_LIBERTY_${level}_$corner
            local corner_var=VIEWS_SIGNOFF_CORNER_$corner libraries kit_libraries
            libraries=${!libraries_var}
            kit_libraries=${!kit_var}
            if [ "$level" = shg_top ]; then
                libraries="$libraries $views/shg_partition_$corner.lib"
                kit_libraries="$kit_libraries $views/shg_partition_$corner.lib"
            fi
            summary=$out/timing_${mode}_$corner.txt
            local kit_summary=$out/timing_kit_${mode}_$corner.txt
            rm -f "$summary" "$kit_summary"
            VIEW_DESIGN=$level VIEW_SUMMARY=$summary VIEW_LIBERTY="$libraries" VIEW_NETLIST=$views/$level.v \
                VIEW_SDC=$views/${level}_$corner.$mode.sdc VIEW_SPEF=$views/${level}_$corner.spef \
                sta -no_init -exit scripts/views/timing.tcl > "$out/timing_${mode}_$corner.log" 2>&1
            code=$?
            VIEW_DESIGN=$level VIEW_SUMMARY=$kit_summary VIEW_LIBERTY="$kit_libraries" VIEW_NETLIST=$views/$level.v \
                VIEW_SDC=$views/${level}_$corner.$mode.sdc VIEW_SPEF=$views/${level}_$corner.spef \
                sta -no_init -exit scripts/views/timing.tcl > "$out/timing_kit_${mode}_$corner.log" 2>&1
            local kit_code=$?
            local problem
            problem=$(grep -m 1 '^Error\|^Warning' "$out/timing_${mode}_$corner.log" "$out/timing_kit_${mode}_$corner.log")
            if [ $code -ne 0 ] || [ $kit_code -ne 0 ] || [ -n "$problem" ]; then
                note 2 "the timer cannot read the views of $mode at $corner: ${problem:-exit $code $kit_code}"
                continue
            fi
            local side
            for side in setup hold; do
                local standalone signed_off
                if ! standalone=$(value ${side}_slack_ns "$summary") || ! [[ $standalone =~ ^-?[0-9]+\.[0-9]+$ ]]; then
                    note 2 "no $side slack line in $summary"
                    continue
                fi
                if ! signed_off=$(figure "$report" "${side}_slack_${mode}_${!corner_var}_ns"); then
                    note 2 "no sign-off figure ${side}_slack_${mode}_${!corner_var}_ns in $report"
                    continue
                fi
                local kit
                if ! kit=$(value ${side}_slack_ns "$kit_summary") || ! [[ $kit =~ ^-?[0-9]+\.[0-9]+$ ]]; then
                    note 2 "no $side slack line in $kit_summary"
                    continue
                fi
                local row
                row=$(awk -v a="$signed_off" -v b="$standalone" -v t="$tolerance" -v k="$kit" \
                    'BEGIN { d = b - a; printf "%10.3f %10.3f %+8.3f %s %10.3f", a, b, d, (d <= t && -d <= t) ? "within" : "beyond", k }')
                printf '%-14s %-6s %-5s %-6s %s\n' "$level" "$mode" "$corner" "$side" "$row"
                [[ $row == *" within "* ]] || note 1 "$side slack of $mode at $corner differs from sign-off's by more than $tolerance ns"
                awk -v k="$kit" 'BEGIN { exit !(k >= 0) }' || note 1 "$side slack of $mode at $corner is negative with the kit's cell Liberty: $kit ns"
            done
            if [ "$(value unannotated_drivers "$summary")" != 0 ] || [ "$(value check_setup_lines "$summary")" != 0 ]; then
                note 1 "$mode at $corner: $(value unannotated_drivers "$summary") drivers without parasitics, $(value check_setup_lines "$summary") lines from check_setup"
            fi
        done
    done
    return $status
}

judge() {
    local views=$1 signoff=$2 out=$3 levels=$4
    local status=0 level
    printf '%-14s %-6s %-5s %-6s %10s %10s %8s %6s %10s\n' level mode corner slack sign-off standalone diff '' kit
    for level in $levels; do
        check_level "$views" "$signoff" "$level" "$out/$level"
        local code=$?
        [ $code -le $status ] || status=$code
    done
    return $status
}

check() {
    judge "$VIEWS_DIR" "$VIEWS_SIGNOFF" "$work/check" "$VIEWS_LEVELS"
    check_result $? "hand-off views: every view read back, standalone slack within tolerance of sign-off" \
        "hand-off views: a view differs from the layout or the standalone slack from sign-off" \
        "hand-off views: a view is missing, unreadable or gave no figure"
}

# each case edits or removes one file of a copy of the views, or of the sign-off
# report, and passes only where the check then fails with the expected code and words
check_name="hand-off views"
selftest_levels() {
    sed -n 's/^# level: //p' "$@" | sort -u | tr '\n' ' '
}

prepare_selftest() {
    local levels
    levels=$(selftest_levels "${cases[@]}")
    if ! judge "$VIEWS_DIR" "$VIEWS_SIGNOFF" "$work/selftest/good" "$levels" > "$work/selftest-good.txt"; then
        cat "$work/selftest-good.txt"
        selftest_failure "the views do not pass, so the cases prove nothing"
        return 1
    fi
}

run_case() {
    local case=$1 name=$2
    local level file expect remove
    level=$(case_line level "$case")
    file=$(case_line file "$case")
    expect=$(case_line expect "$case")
    remove=$(case_line remove "$case")
    if [ -z "$level" ] || [ -z "$file" ] || ! [[ $expect =~ ^([12])\ (.+)$ ]]; then
        echo "FAIL $name: the case needs level, file and expect (a code and words)"
        return 1
    fi
    local code_expected=${BASH_REMATCH[1]} words=${BASH_REMATCH[2]}
    local root=$work/selftest/$name
    rm -rf "$root"
    mkdir -p "$root/views" "$root/signoff/$level"
    local source
    for source in "$VIEWS_DIR"/*; do
        ln -s "$(realpath "$source")" "$root/views/$(basename "$source")"
    done
    ln -s "$(realpath "$VIEWS_SIGNOFF/$level/report.json")" "$root/signoff/$level/report.json"

    local target=$root/views/$file
    [ "$file" = report.json ] && target=$root/signoff/$level/report.json
    if [ ! -e "$target" ]; then
        echo "FAIL $name: no $file to derive from"
        return 1
    fi
    if [ "$remove" = yes ]; then
        rm -f "$target"
    else
        local original
        original=$(realpath "$target")
        rm -f "$target"
        sed -f "$case" "$original" > "$target"
        if cmp -s "$original" "$target"; then
            echo "FAIL $name: the case changed nothing in $file"
            return 1
        fi
    fi

    judge "$root/views" "$root/signoff" "$root/out" "$level" > "$root/result.txt"
    local code=$?
    if [ $code -ne "$code_expected" ] || ! grep "^FAIL" "$root/result.txt" | grep -q -- "$words"; then
        cat "$root/result.txt"
        echo "FAIL $name: exit $code where $code_expected with a failure naming '$words' was expected"
        return 1
    fi
    echo "pass $name: $(grep -m 1 "^FAIL.*$words" "$root/result.txt")"
}

[ "${1:-}" = selftest ] && cases=("${@:2}")
run_command "$@"
