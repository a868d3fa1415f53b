#!/bin/bash
# Equivalence of a layout's netlist with the RTL by eqcheck: tools/equivalence.sh NETLIST OUT_DIR
# The netlist's scan ports are taken off, and scan_en is held at 0, since the RTL has no chains.
set -eo pipefail
netlist=$1
out=$2
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out/in"
files=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' "${DESIGN_JSON:-design.json}")

libs=()
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram_256x128; do
  libs+=("$platform/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Reference from the RTL, without the scan outputs
gatesyn ref --top mce_top "${lib_args[@]}" --remove-port scan_out -o "$out/in/ref.v" --findings "$out/findings.txt" $files

# Netlist without the scan outputs and without filler, tap and decap cells
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*\n', '', text, flags=re.M)
head = re.search(r'module mce_top\s*\(([^;]*)\);', text)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text = re.sub(r'^\s*output\s+\[39:0\]\s+scan_out;', ' wire [39:0] scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mce_top'
verilog_design2_top: 'mce_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$(realpath build/flow/synth/hints)']
budget_wall_s: 1500
threads: ${NUM_CORES:-6}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
cd "$(realpath "$out")"
eqcheck --config job.yaml
