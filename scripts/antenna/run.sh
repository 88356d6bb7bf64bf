#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
source scripts/lib/check.sh

# the deck takes a relative report path from the folder of its input
mkdir -p "$ANTENNA_BUILD"
work=$(cd "$ANTENNA_BUILD" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
strict_deck=$work/strict.drc

# The kit's deck takes a gate as protected when a diode is anywhere on its net. The
# variant counts a layer's area only while no diode is joined up to that layer, and
# judges every gate by the limits without a diode.
substitutions=(
    's/area(d) > 0.16 ? 1 : 0/0/'
    's/{ var =>/{ "d" => diode, var =>/'
    's/area(#{var})/area(d) > 0.16 ? 0 : &/'
    "s|^ *script_dir = .*|script_dir = '$deck_dir'|"
)

make_strict_deck() {
    if [ ! -f "$kit_deck" ]; then
        echo "result FAIL antenna: no deck at $kit_deck"
        return 1
    fi
    cp "$kit_deck" "$strict_deck.step"
    local substitution
    for substitution in "${substitutions[@]}"; do
        sed -e "$substitution" "$strict_deck.step" > "$strict_deck.next"
        if cmp -s "$strict_deck.step" "$strict_deck.next"; then
            rm -f "$strict_deck.step" "$strict_deck.next"
            echo "result FAIL antenna: the substitution $substitution changed nothing in $kit_deck"
            return 1
        fi
        mv "$strict_deck.next" "$strict_deck.step"
    done
    mv "$strict_deck.step" "$strict_deck"
}

# deck run and marker count of one layout, with a result line in every outcome
measure() {
    local deck=$1 gds=$2 top=$3 out=$4 label=$5
    shift 5
    if [ ! -f "$gds" ]; then
        echo "result FAIL $label: no GDS at $gds"
        return 2
    fi
    rm -f "$out.lyrdb"
    local start=$SECONDS
    klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out.lyrdb" \
        -rd threads="$ANTENNA_THREADS" > "$out.log" 2>&1
    local code=$?

    # an error while the report is saved leaves the exit code at 0
    if [ $code -ne 0 ] || grep -q '^ERROR' "$out.log"; then
        tail -n 20 "$out.log"
        echo "result FAIL $label: the deck stopped with exit $code, see $out.log"
        return 2
    fi
    echo "$gds, cell $top: $(basename "$deck") took $((SECONDS - start)) s"

    # a wrong layer map or cell leaves the deck nothing to judge
    local gates
    gates=$(sed -n 's/.*gatpoly_drw has \([0-9]*\) polygons.*/\1/p' "$out.log" | head -n 1)
    if [ -z "$gates" ] || [ "$gates" -eq 0 ]; then
        echo "result FAIL $label: the deck read no GatPoly from $gds, see $out.log"
        return 2
    fi
    if [ ! -s "$out.lyrdb" ]; then
        echo "result FAIL $label: the deck wrote no report, see $out.log"
        return 2
    fi
    $ANTENNA_PYTHON scripts/antenna/count_markers.py --report "$out.lyrdb" --top "$top" --label "$label" "$@"
}

check() {
    local log=$work/check.log
    {
        make_strict_deck && measure "$strict_deck" "$ANTENNA_GDS" "$ANTENNA_TOP" "$work/antenna" antenna \
            --tolerated-ratio "$ANTENNA_RATIO_LIMIT"
    } > "$log" 2>&1
    local code=$?
    cat "$log"
    grep -q '^result ' "$log" || echo "result FAIL antenna: the check gave no verdict (exit $code)"
    [ $code -eq 0 ]
}

# Each case draws one gate on its own antenna plates and names the verdict of the
# strict deck, and where given the verdict of the kit's deck as it stands.
check_name="antenna"
failing_case='^# expect: fail'

prepare_selftest() {
    make_strict_deck
}

verdict_of() {
    case $1 in
        0) echo pass ;;
        1) echo fail ;;
        *) echo none ;;
    esac
}

run_case() {
    local case=$1 name=$2
    local expect kit_expect
    expect=$(case_line expect "$case")
    kit_expect=$(case_line kit "$case")
    local gds=$work/selftest/$name.gds log=$work/selftest/$name.log
    if ! $ANTENNA_PYTHON scripts/antenna/draw_case.py --case "$case" --out "$gds" > "$log" 2>&1; then
        cat "$log"
        echo "FAIL $name: no case GDS"
        return 1
    fi

    measure "$strict_deck" "$gds" antenna_case "$work/selftest/$name.strict" "antenna (strict)" \
        --tolerated-ratio "$ANTENNA_RATIO_LIMIT" >> "$log" 2>&1
    local code=$? verdict
    verdict=$(verdict_of $code)
    if [ "$verdict" != "$expect" ]; then
        cat "$log"
        echo "FAIL $name: the strict deck gives $verdict where the case expects ${expect:-nothing}"
        return 1
    fi
    local summary="strict deck $verdict"

    if [ -n "$kit_expect" ]; then
        measure "$kit_deck" "$gds" antenna_case "$work/selftest/$name.kit" "antenna (kit)" >> "$log" 2>&1
        code=$?
        verdict=$(verdict_of $code)
        if [ "$verdict" != "$kit_expect" ]; then
            cat "$log"
            echo "FAIL $name: the kit's deck gives $verdict where the case expects $kit_expect"
            return 1
        fi
        summary="$summary, kit's deck $verdict"
    fi
    echo "pass $name: $summary as expected, $(grep '^result .*(strict)' "$log" | sed 's/^result [A-Z]* antenna (strict): //')"
}

run_command "$@"
