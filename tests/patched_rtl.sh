# Copy of the RTL with a deliberate fault, for the simulation checks' bad-input tests

# Copy the RTL into a fresh work folder and apply a patch from tests/cases to the copy
# A third argument names another RTL folder to copy, such as release 1.3's patched copy.
copy_patched_rtl() {
    local work=$1
    local patch_file=$2
    local source=${3:-$repo/rtl}
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$source" "$work/rtl"
    echo "applying $(basename "$patch_file") to a copy of the RTL in $work"
    if ! patch -p1 -d "$work" < "$patch_file"; then
        echo "FAIL: the patch does not apply to the RTL"
        exit 1
    fi
}

# Run one of the simulation checks on the patched copy, keeping its log, and stop if it passes
# The arguments are the work folder, the check's name as its report lines begin, the make target, the
# fault for the message and any further make variables.
run_on_patched_rtl() {
    local work=$1
    local title=$2
    local target=$3
    local fault=$4
    shift 4
    echo "running the $title on the broken copy"
    make -C "$repo" --no-print-directory "$target" RTL="$(echo "$work"/rtl/*.v)" SIM_BUILD="$work/build" "$@" \
        > "$work/check.log" 2>&1
    local status=$?
    grep -m 4 'ERROR' "$work/check.log"
    grep "^$title" "$work/check.log"
    if [ "$status" -eq 0 ]; then
        echo "FAIL: the $title passed RTL in which $fault"
        exit 1
    fi
}
