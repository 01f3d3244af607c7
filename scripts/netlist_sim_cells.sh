#!/bin/sh
# writes simulation models for a netlist of the flow, outside the repository: the LVT cells, SLVT and RVT copies and empty taps, fill and decap
set -e
lvt=${1:?LVT cell models}
out=${2:?output file}
mkdir -p "$(dirname "$out")"

{
  cat "$lvt"

  # modules only: the primitives are in the LVT part already
  for flavour in SL R; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavour/g" "$lvt"
  done

  for flavour in L SL R; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/empty.v
  done
} > "$out"
grep -q '^module SDFHx1_ASAP7_75t_SL' "$out"
grep -q '^module SDFHx1_ASAP7_75t_R' "$out"
grep -q '^module TAPCELL_ASAP7_75t_L' "$out"
