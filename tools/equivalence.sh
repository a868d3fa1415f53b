#!/bin/bash
# Equivalence of a layout's netlist with the RTL by eqcheck: tools/equivalence.sh NETLIST SYNTH_DIR OUT_DIR
set -eo pipefail
netlist=$(realpath "$1")
synth=$(realpath "$2")
out=$(realpath -m "$3")
budget=${EQUIVALENCE_BUDGET_S:-1800}
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
started=$(date +%s)

# eqcheck refuses paths through symbolic links and inputs in its own folder, so everything lies in the
# resolved folder and its in/ below it.
rm -rf "$out"
mkdir -p "$out/in"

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

# Reference from the same sources that synthesis read, without the scan outputs
sources=$(grep -v '^+incdir+' "$synth/files.f" | tr '\n' ' ')
gatesyn ref --top mce_top "${lib_args[@]}" --remove-port scan_out --threads "${NUM_CORES:-6}" \
  -o "$out/in/ref.v" --findings "$out/findings.txt" $sources

# Netlist without the scan outputs and without filler, tap and decap cells
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*\n', '', text, flags=re.M)
head = re.search(r'module mce_top\s*\(([^;]*)\);', text)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text, count = re.subn(r'^\s*output\s+\[39:0\]\s+scan_out;', ' wire [39:0] scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit('equivalence.sh: no scan_out port in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY

# Hints of the same synthesis run, stages included, linked in below the working folder
cp -al "$synth/hints" "$out/in/hints"

# Keys that the hints ask for, as "# the job needs KEY: VALUE"
needed=$(sed -n 's/^# the job needs \([a-z_]*: [a-z_]*\)$/\1/p' "$out/in/hints/hints.lec")

# An x of the reference (reads past an array's end) may take any value in the netlist, as synthesis
# was free to choose one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mce_top'
verilog_design2_top: 'mce_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/hints']
${needed}
budget_wall_s: $budget
threads: ${NUM_CORES:-6}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$out"
status=0
eqcheck --config job.yaml || status=$?
elapsed=$(( $(date +%s) - started ))
verdict=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1])).get("verdict", "none"))' report.json 2>/dev/null || echo none)
echo "equivalence: exit $status, verdict $verdict, $elapsed s (budget $budget s), golden_x $golden_x" | tee result.txt
exit $status
