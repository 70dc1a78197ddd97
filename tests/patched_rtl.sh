# Copy of the RTL with a deliberate fault, for the simulation checks' bad-input tests

# Copy the RTL into a fresh work folder and apply a patch from tests/cases to the copy
copy_patched_rtl() {
    local work=$1
    local patch_file=$2
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$repo/rtl" "$work/rtl"
    echo "applying $(basename "$patch_file") to a copy of the RTL in $work"
    if ! patch -p1 -d "$work" < "$patch_file"; then
        echo "FAIL: the patch does not apply to the RTL"
        exit 1
    fi
}
