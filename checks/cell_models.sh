#!/usr/bin/env bash
# Kit cell models for every threshold flavour: usage checks/cell_models.sh FOLDER
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells share
# their function, so the LVT and SLVT models are the RVT files with the cell
# names renamed, written to FOLDER at build time. The RVT files are read in place.
set -euo pipefail
folder=${1:?folder}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

for cells in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
  echo "$cells"
  for flavour in L SL; do
    renamed=$folder/${flavour}VT_$(basename "$cells")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$cells" > "$renamed"
    echo "$renamed"
  done
done
