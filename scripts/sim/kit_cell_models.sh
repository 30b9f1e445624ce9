#!/usr/bin/env bash
# writes simulation models of the named ASAP7 cells, without their specify blocks, which Icarus cannot parse
set -euo pipefail
out=$1
shift
source=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$out"
for cell in "$@"; do
    found=$(awk -v cell="$cell" '$1 == "module" && $2 == cell {print FILENAME; exit}' "$source"/*.v)
    if [ -z "$found" ]; then
        echo "kit_cell_models: no model of $cell in $source" >&2
        exit 1
    fi
    awk -v cell="$cell" '$1 == "module" && $2 == cell {keep = 1} keep {print} keep && $1 == "endmodule" {keep = 0}' "$found" |
        sed '/^\s*specify/,/^\s*endspecify/d' |
        awk '{print} $1 == "wire" && $2 ~ /^delayed_/ {
            # the timing checks drive the delayed copies of the inputs, so without them the copies follow the inputs
            line = $0; sub(/^[ \t]*wire[ \t]+/, "", line); sub(/;.*/, "", line)
            count = split(line, names, /[ \t]*,[ \t]*/)
            for (i = 1; i <= count; i++) { name = names[i]; sub(/^delayed_/, "", name); print "\tassign " names[i] " = " name ";" }
        }' >> "$out"
done
awk '$1 == "primitive" {keep = 1} keep {print} keep && $1 == "endprimitive" {keep = 0}' "$source"/asap7sc7p5t_SEQ_RVT_TT_220101.v |
    awk '$1 == "primitive" {split($2, name, "("); seen = (name[1] in done); done[name[1]] = 1} !seen {print}' >> "$out"
