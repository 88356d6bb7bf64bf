# sourced by the checks' run.sh, which set work and check_name and define check,
# prepare_selftest and run_case; an empty check_name leaves out the selftest's result line

# value of a "# key: value" line
case_line() {
    sed -n "s/^# $1: //p" "$2"
}

# file and expectation of a sed case, where the file must be one of the given sources
# and the expectation must match the format, whose fields are left in BASH_REMATCH
read_sed_case() {
    local case=$1 format=$2
    shift 2
    file=$(case_line file "$case")
    expect=$(case_line expect "$case")
    [ -n "$file" ] && [[ " $* " == *" $file "* ]] && [[ $expect =~ $format ]]
}

# a sed case applied to a copy of its file, and the sources with the copy in its place
patch_sources() {
    local name=$1 case=$2 file=$3
    shift 3
    copy=$work/selftest/$name/$(basename "$file")
    mkdir -p "$(dirname "$copy")"
    sed -f "$case" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL $name: the case changed nothing in $file"
        return 1
    fi
    sources=()
    local source
    for source in "$@"; do
        [ "$source" = "$file" ] && sources+=("$copy") || sources+=("$source")
    done
}

# exit code of a measurement, 2 where its log holds no result line
measure_verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local code=$?
    grep -q '^result ' "$log" || return 2
    return $code
}

# testbench lines of one simulation: prefix, level, log, exit code, start time
bench_result() {
    local prefix=$1 level=$2 log=$3 code=$4 start=$5
    sed -n "s/^$prefix //p" "$log"
    if [ $code -eq 0 ] && grep -q "^$prefix PASS $level," "$log"; then
        echo "$level: $((SECONDS - start)) s"
        return 0
    fi
    if ! grep -q "^$prefix \(pass\|PASS\|FAIL\)" "$log"; then
        tail -n 20 "$log"
        echo "FAIL $level: the simulation ended without a result (exit $code), see $log"
    fi
    return 1
}

# result line of a check from the code of its run: 0 pass, 1 fail, 2 no figure
check_result() {
    case $1 in
        0) echo "result PASS $2" ;;
        1) echo "result FAIL $3"; return 1 ;;
        *) echo "result FAIL $4"; return 1 ;;
    esac
}

selftest_failure() {
    if [ -n "$check_name" ]; then
        echo "result FAIL $check_name selftest: $1"
    else
        echo "FAIL selftest: $1"
    fi
}

selftest() {
    [ $# -gt 0 ] || { selftest_failure "no cases"; return 1; }
    if [ -n "${failing_case:-}" ] && ! grep -q "$failing_case" "$@"; then
        selftest_failure "no case makes the check fail"
        return 1
    fi
    mkdir -p "$work/selftest"
    prepare_selftest || return 1

    local status=0 case name
    for case in "$@"; do
        name=$(basename "$case")
        run_case "$case" "${name%.*}" || status=1
    done
    if [ -n "$check_name" ]; then
        [ $status -eq 0 ] && echo "result PASS $check_name selftest" || echo "result FAIL $check_name selftest"
    fi
    return $status
}

run_command() {
    local command=${1:-check}
    shift || true
    case $command in
        check) check ;;
        selftest) selftest "$@" ;;
        *) echo "unknown command $command"; return 2 ;;
    esac
}
