#!/usr/bin/env bash
# Writes one file of ASAP7 cell models for the scan simulation, for every threshold voltage. The kit
# ships RVT models only, and the other flavours behave alike, so each model is copied under the LVT
# and SLVT names too.
set -euo pipefail
out=$1
source=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
for model in "${models[@]}"; do
    if [ ! -r "$source/$model" ]; then
        echo "scan_cell_models: $source/$model not found" >&2
        exit 1
    fi
done

# Flops get 50 ps from clock to output. In a zero-delay simulation a flop whose clock passes more
# buffers than the scan path has gates is clocked after its data has changed, so it would take the
# new value of the flop before it and the chain would lose a bit.
temporary=$(mktemp "$out.XXXXXX")
for vt in R L SL; do
    for model in "${models[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.05) (\2, \3);/' \
            "$source/$model" >> "$temporary"
    done
done

if [ "$(grep -c 'buf #(0.05)' "$temporary")" -eq 0 ]; then
    rm -f "$temporary"
    echo "scan_cell_models: no flop output found in $source" >&2
    exit 1
fi
mv "$temporary" "$out"
