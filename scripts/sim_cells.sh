#!/bin/sh
set -eu

# Copies the kit's cell models for the simulator. The kit models only the
# regular threshold cells, so the low threshold ones are the same models
# under their own names. Usage: scripts/sim_cells.sh KIT_MODELS OUT
models=$1
out=$2

files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
for file in $files; do
  if [ ! -f "$models/$file" ]; then
    echo "cell models: missing $models/$file" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
for file in $files; do
  cp "$models/$file" "$out/$file"
  case $file in
    *RVT*) sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/$file" > "$out/$(echo "$file" | sed 's/RVT/LVT/')" ;;
  esac
done
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/empty.v" > "$out/empty_lvt.v"
echo "cell models: $(ls "$out" | wc -l) files in $out"
