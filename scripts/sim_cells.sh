#!/usr/bin/env bash
set -euo pipefail

out_dir=$1
platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
model_dir=$platform_dir/verilog/stdcell
mkdir -p "$out_dir"

# CELL MODELS FOR EVERY THRESHOLD
# The kit models only its RVT cells, so the LVT and SLVT cells get copies under their own names.
# The copies stay in the build folder.
# Flop and latch outputs get 20 ps of delay because the clock tree has none in simulation. A flop on
# a later branch of the tree then cannot take its neighbour's new value in the same edge.
files=()
for threshold in R L SL; do
  for model in "$model_dir"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model")
    copy=$out_dir/${name/_RVT_/_${threshold}VT_}
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
      -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #(0.02) (\2);/' \
      "$model" > "$copy"
    files+=("$copy")
  done
done

if ! grep -q 'buf #(0.02) (QN, int_fwire_IQN)' "$out_dir"/asap7sc7p5t_SEQ_LVT_*.v; then
  echo "no flop output found to delay in the sequential models" >&2
  exit 1
fi
printf '%s\n' "${files[@]}" > "$out_dir/cells.f"
