# sourced by ci.sh and signoff.sh, which set step_logs; every step runs, and each
# leaves its status, time and verdict line for the closing summary

passed=0
failed=0
failures=()
summary=()

# the verdict of a step: an open pending item, sign-off's last line or an own check's
# last result line, else the count of its passing lines or proofs
verdict_of() {
    local log=$1 passes proofs
    if grep -q '^open ' "$log"; then
        grep '^open ' "$log" | cut -c1-100
    elif grep -qE '^SIGNOFF |^result ' "$log"; then
        grep -E '^SIGNOFF |^result ' "$log" | tail -n 1
    elif proofs=$(grep -c 'Verdict: EQUIVALENT' "$log") && [ "$proofs" -gt 0 ]; then
        echo "$proofs proofs equivalent"
    elif grep -qE '^PASS ' "$log"; then
        grep -E '^PASS ' "$log" | paste -sd ';' | sed 's/;/; /g'
    elif passes=$(grep -c '^pass ' "$log") && [ "$passes" -gt 0 ]; then
        echo "$passes runs pass"
    else
        echo "built"
    fi
}

step() {
    local name=$1
    shift
    local log=$step_logs/$name.log
    local start=$SECONDS status verdict
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        status=pass
        grep -q '^open ' "$log" && status=open
        echo "   $status ($((SECONDS - start)) s)"
        grep -E '^(PASS|FAIL|ERROR|OPEN)  |^SIGNOFF|^figures:|^open ' "$log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        status=FAIL
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/   | /'
    fi
    verdict=$(verdict_of "$log")
    summary+=("$(printf '%-5s %-18s %6d s  %s' "$status" "$name" $((SECONDS - start)) "$verdict")")
}

# one line a step, then the totals; the exit status is non-zero on any failure
close_steps() {
    echo
    printf '%s\n' "${summary[@]}"
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
