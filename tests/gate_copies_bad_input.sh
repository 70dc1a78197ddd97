#!/usr/bin/env bash
# Clock gate copy merge on broken netlists

source "$(dirname "$0")/bad_input_common.sh"

netlist=${GATE_COPIES_NETLIST:-$repo/build/10_final.v}
merge="python3 $repo/checks/merge_gate_copies.py"
require_layout "$netlist" netlist

# Run the merge on one netlist, keeping its log
run_merge() {
    local name=$1
    echo "merging the clock gate copies of the $name netlist"
    $merge "$work/$name.v" "$work/$name.merged.v" > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|  error)' "$work/$name.log" | head -5
    return $status
}

# Pass only when the merge fails on the netlist with a line matching the message
expect_refusal() {
    local name=$1
    local message=$2
    if run_merge "$name"; then
        echo "FAIL: the merge passed the $name netlist"
        exit 1
    fi
    if ! grep -q "^FAIL:" "$work/$name.log" || ! grep -qF "$message" "$work/$name.log"; then
        echo "FAIL: the $name netlist did not fail with '$message'"
        exit 1
    fi
    echo "the $name netlist is refused, as it should be"
}

# Make sure the real netlist merges
cp "$netlist" "$work/real.v"
if ! run_merge real; then
    echo "FAIL: the merge does not pass on $netlist, so a break cannot be shown"
    exit 1
fi

# Tie the enable of the first copy to the core reset
copy=$(grep -m1 -oE '^ *ICG[A-Za-z0-9_]+ \\[^ ]+_cluster[0-9]+ ' "$work/real.v" | awk '{print substr($2, 2)}')
if [ -z "$copy" ]; then
    echo "FAIL: no clock gate copy in $netlist"
    exit 1
fi
COPY="$copy" perl -0pe 's/(\\\Q$ENV{COPY}\E \s*\([^;]*?\.ENA\()[^)]*\)/${1}core_rst_n)/' "$work/real.v" > "$work/enable.v"
if cmp -s "$work/real.v" "$work/enable.v"; then
    echo "FAIL: the enable of $copy could not be retied"
    exit 1
fi
expect_refusal enable "error: pin ENA of $copy is core_rst_n"

# Rename the gate of that copy, leaving the copy without it
gate=${copy%_cluster*}
GATE="$gate" perl -pe 's/\\\Q$ENV{GATE}\E( +\()/\\$ENV{GATE}_spare$1/' "$work/real.v" > "$work/orphan.v"
if cmp -s "$work/real.v" "$work/orphan.v"; then
    echo "FAIL: the gate $gate could not be renamed"
    exit 1
fi
expect_refusal orphan "error: copy $copy has no clock gate $gate"

# Merge a small netlist whose copy takes its enable from a clone of the gate's enable cell, then refuse it
# with the clone of another function and with the clone on another input
cat > "$work/clone.v" <<'EOF'
module gate_copies_clone (clk, enable_a, enable_b, scan_en, gated_clk, copy_clk);
  input clk;
  input enable_a;
  input enable_b;
  input scan_en;
  output gated_clk;
  output copy_clk;
  wire enable;
  wire enable_clone;
  wire clk_buffered;

  OR2x4_ASAP7_75t_L enable_gate (.A(enable_a),
    .B(enable_b),
    .Y(enable));
  OR2x4_ASAP7_75t_L enable_clone_gate (.A(enable_b),
    .B(enable_a),
    .Y(enable_clone));
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clk_buffered));
  ICGx4_ASAP7_75t_SL \u_gate/u_icg  (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en));
  ICGx4_ASAP7_75t_SL \u_gate/u_icg_cluster1  (.CLK(clk_buffered),
    .ENA(enable_clone),
    .GCLK(copy_clk),
    .SE(scan_en));
endmodule
EOF
if ! run_merge clone; then
    echo "FAIL: the merge does not pass a copy whose enable comes from a cloned cell"
    exit 1
fi
sed 's/OR2x4_ASAP7_75t_L enable_clone_gate/AND2x4_ASAP7_75t_L enable_clone_gate/' "$work/clone.v" > "$work/clone_function.v"
expect_refusal clone_function "error: pin ENA of u_gate/u_icg_cluster1 is enable_clone"
sed 's/(.A(enable_b),/(.A(scan_en),/' "$work/clone.v" > "$work/clone_input.v"
expect_refusal clone_input "error: pin ENA of u_gate/u_icg_cluster1 is enable_clone"

# Merge a small netlist whose copy takes its enable from the gate's AND remapped to an OR of complements, as
# timing repair may write it, then refuse it with one complement left out
cat > "$work/remap.v" <<'EOF'
module gate_copies_remap (clk, enable_a, enable_b, scan_en, gated_clk, copy_clk);
  input clk;
  input enable_a;
  input enable_b;
  input scan_en;
  output gated_clk;
  output copy_clk;
  wire enable;
  wire enable_a_inverted;
  wire enable_b_inverted;
  wire disable;
  wire enable_remap;

  AND2x2_ASAP7_75t_L enable_gate (.A(enable_a),
    .B(enable_b),
    .Y(enable));
  INVx2_ASAP7_75t_L enable_a_inverter (.A(enable_a),
    .Y(enable_a_inverted));
  INVx2_ASAP7_75t_L enable_b_inverter (.A(enable_b),
    .Y(enable_b_inverted));
  OR2x2_ASAP7_75t_L disable_gate (.A(enable_b_inverted),
    .B(enable_a_inverted),
    .Y(disable));
  INVx4_ASAP7_75t_L remap_inverter (.A(disable),
    .Y(enable_remap));
  ICGx4_ASAP7_75t_SL \u_gate/u_icg  (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en));
  ICGx4_ASAP7_75t_SL \u_gate/u_icg_cluster1  (.CLK(clk),
    .ENA(enable_remap),
    .GCLK(copy_clk),
    .SE(scan_en));
endmodule
EOF
if ! run_merge remap; then
    echo "FAIL: the merge does not pass a copy whose enable is the gate's AND remapped to an OR"
    exit 1
fi
sed 's/INVx2_ASAP7_75t_L enable_b_inverter/BUFx2_ASAP7_75t_L enable_b_inverter/' "$work/remap.v" > "$work/remap_polarity.v"
expect_refusal remap_polarity "error: pin ENA of u_gate/u_icg_cluster1 is the complement of disable"

echo "PASS: the clock gate copy merge refuses all five broken netlists"
