#!/bin/bash
# tools/eqcheck.sh NETLIST SYNTH_DIR WORK_DIR
# proves the netlist of the flow equal to the RTL (env: RTL_FILES, PLATFORM_DIR, THREADS,
# EQCHECK_FLAVOURS, EQCHECK_BUDGET_S)
set -euo pipefail
netlist=$1
synth_dir=$2
mkdir -p "$3"
# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
# EQCHECK_FLAVOURS unset: the LVT and SLVT cells of a synthesized or placed
# netlist; set (such as "LVT SLVT RVT"): every group of each flavour named,
# for a netlist after the leakage swaps
if [ -z "${EQCHECK_FLAVOURS:-}" ]; then
  for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
               SIMPLE_SLVT_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
else
  for flavour in $EQCHECK_FLAVOURS; do
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                 OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                 SEQ_${flavour}_SS_nldm_220123.lib; do
      [ -f "$lib_dir/asap7sc7p5t_$group" ] || { echo "missing library: $lib_dir/asap7sc7p5t_$group"; exit 1; }
      libs+=("$lib_dir/asap7sc7p5t_$group")
    done
  done
fi
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32; do
  libs+=("$lib_dir/$macro.lib")
done

# reference: the RTL without scan_out, which the chains drive in the netlist
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
# shellcheck disable=SC2086
gatesyn ref --top fde "${lib_words[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# a copy of the netlist with scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out,", "", text[:header_end])
header = re.sub(r",\s*\bscan_out\b(?=\s*$)", "", header)
body = re.sub(r"^\s*output (\[\d+:\d+\] )?scan_out;", r" wire \1scan_out;", text[header_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$synth_dir/hints" "$work/in/hints"

# an x in the reference (reads past the end of a delay line) may take any value
golden_x=free
if grep -q '^x ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'fde'"
  echo "verilog_design2_top: 'fde'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  # two clocks: glitches and crossings are left to the sign-off checks
  echo "control_rule: off"
  # scan: functional mode only, the scan outputs are off both designs
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  # keys that the synthesis hints ask for, such as clock_gates
  sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec"
  echo "threads: ${THREADS:-6}"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-3600}"
  echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -15 eqcheck.log
# only 0 is a pass; 2 is no answer
exit $status
