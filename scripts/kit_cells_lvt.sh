#!/bin/sh
# writes simulation models of the kit's LVT cells, renamed from its RVT models, outside the repository
set -e
out=${1:?output file}
dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"
for lib in INVBUF SIMPLE AO OA SEQ; do
  cat "$dir"/asap7sc7p5t_${lib}_RVT_TT_*.v
done | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out"
test -s "$out"
