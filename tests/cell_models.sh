#!/usr/bin/env bash
# Cell models for netlist simulation

set -eu -o pipefail

output=${1:?usage: cell_models.sh OUTPUT}
models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
groups="AO INVBUF OA SEQ SIMPLE"

# Find the kit's models, which exist for RVT at the typical corner only
for group in $groups; do
    if ! ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v > /dev/null 2>&1; then
        echo "FAIL: no $group cell models in $models"
        exit 1
    fi
done

# Rename them to the netlist's LVT and SLVT cells
# Each flop and latch output gets a 10 ps delay. The netlist has no clock tree yet and the models have
# no delays, so a flop behind a clock gate would otherwise race its neighbour on the shared edge.
mkdir -p "$(dirname "$output")"
for vt in L SL; do
    for group in $groups; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
            "$models"/asap7sc7p5t_${group}_RVT_TT_*.v
    done
done > "$output.new"

# Check the renaming and the delays
delayed=$(grep -c 'buf #0.01 (' "$output.new" || true)
cells=$(grep -c '^module ' "$output.new" || true)
if [ "$delayed" -eq 0 ] || [ "$cells" -eq 0 ]; then
    echo "FAIL: the cell models were not converted ($cells cells, $delayed delayed outputs)"
    exit 1
fi
mv "$output.new" "$output"
echo "cell models: $cells cells in LVT and SLVT, $delayed sequential outputs delayed, in $output"
