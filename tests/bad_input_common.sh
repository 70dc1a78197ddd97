# Shared steps of the bad input tests

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "/tmp/$(basename "$0" .sh).XXXXXX")
trap 'rm -rf "$work"' EXIT

# Defaults, which a test sets after sourcing this file
check_script=
check_variable=
check_title=
check_environment=()
report_lines='^(check |  error)'

# Stop unless a layout can be read
require_layout() {
    local path=$1
    local kind=$2
    if [ ! -r "$path" ]; then
        echo "FAIL: no $kind at $path"
        exit 1
    fi
}

# Run one check script on one layout, keeping its log
# Later arguments replace the test's script, variable and layout, which is $work/<name>.def by default.
run_script() {
    local name=$1
    local script=${2:-$check_script}
    local variable=${3:-$check_variable}
    local def=${4:-$work/$name.def}
    (cd "$repo" && env "$variable=$def" "${check_environment[@]}" openroad -exit -no_init "checks/$script") \
        > "$work/$name.log" 2>&1
}

# Show the report lines of one log
show_report() {
    local name=$1
    grep -E "$report_lines" "$work/$name.log" | head -20
}

# Run one check and show its report
run_check() {
    local name=$1
    echo "running ${check_title:-${2:-$check_script}} on the $name layout"
    run_script "$@"
    local status=$?
    show_report "$name"
    return $status
}

# Pass only when the log fails in the check named with a line matching the message
# The message is a grep pattern, so escape any brackets or dots that must match themselves.
confirm_failure() {
    local name=$1
    local check=$2
    local message=$3
    if ! grep -q "^check $check: FAIL" "$work/$name.log" || ! grep -q "$message" "$work/$name.log"; then
        echo "FAIL: the $name layout did not fail in $check with '$message'"
        exit 1
    fi
    echo "the $name layout fails in $check, as it should"
}

# Run the check on a broken layout and pass only when it fails as named
expect_failure() {
    local name=$1
    local check=$2
    local message=$3
    shift 3
    if run_check "$name" "$@"; then
        echo "FAIL: the check passed the $name layout"
        exit 1
    fi
    confirm_failure "$name" "$check" "$message"
}
