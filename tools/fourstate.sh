#!/bin/bash
# Four-state reset check of the RTL in poppy: tools/fourstate.sh [--bad|--bad-record NAME] [BUILD_DIR]
# The record monitor (tb/mce_record_monitor.sv) is bound into the bench, and the run lasts until the
# first CTU's records have left. --bad-record NAME runs it on rtl/mce_decide.sv edited by
# tests/cases/bad_fourstate_NAME.sed.
# Exit 0 pass, 1 an unknown control output or a wrong or missing record, 2 the check could not run.
set -u
cd "$(dirname "$0")/.."

bad=0
label=fourstate
case "${1:-}" in
  --bad) bad=1; label="fourstate --bad"; shift ;;
  --bad-record) bad=2; name=${2:-}; label="fourstate --bad-record $name"; shift 2 || shift ;;
esac
out=${1:-build/fourstate}
threads=${FOURSTATE_THREADS:-4}
# the first CTU's last record leaves about 8,400 cycles after release
cycles=${FOURSTATE_CYCLES:-12000}

cannot() {
  echo "$label: could not run: $*"
  exit 2
}

command -v poppy >/dev/null || cannot "poppy is not on PATH"
command -v python3 >/dev/null || cannot "python3 is not on PATH"
mkdir -p "$out" || cannot "no build folder $out"

# cell model of the clock gate, which the kit ships only as a netlist
cat > "$out/icg.v" <<'CELL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL

# the RTL in the order of design.json, the SRAM models, the bench's neighbor models and the check
python3 - "$out/files.f" "$out/icg.v" <<'LIST' || cannot "design.json unreadable or a file is missing"
import json, os, sys
design = json.load(open("design.json"))
files = [sys.argv[2]] + design["files"] + sorted(
    os.path.join("tb/macros", name) for name in os.listdir("tb/macros") if name.endswith(".v"))
files += ["tb/mce_tb_source.sv", "tb/mce_tb_ref_cache.sv", "tb/mce_tb_ahb.sv", "tb/mce_fourstate_tb.sv",
          "tb/mce_record_monitor.sv"]
files += ["tests/cases/workload/%s.hex" % name for name in ("regs", "mot", "src")]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
open(sys.argv[1], "w").write("\n".join(name for name in files if not name.endswith(".hex")) + "\n")
LIST

# The bad input: ingest's store-half flags (used_q) lose their reset, so mot_ready stays unknown
list=$out/files.f
log=$out/run.log
if [ $bad = 1 ]; then
  mkdir -p "$out/bad"
  sed "/^      used_q  <= '0;$/d" rtl/mce_ingest.sv > "$out/bad/mce_ingest.sv"
  removed=$(diff rtl/mce_ingest.sv "$out/bad/mce_ingest.sv" | grep -c '^<')
  [ "$removed" = 1 ] || cannot "the reset of used_q was not found in rtl/mce_ingest.sv"
  sed "s#^rtl/mce_ingest.sv\$#$out/bad/mce_ingest.sv#" "$out/files.f" > "$out/bad.f"
  grep -q "^$out/bad/mce_ingest.sv\$" "$out/bad.f" || cannot "rtl/mce_ingest.sv is not in design.json"
  list=$out/bad.f
  log=$out/bad.log
fi

# The bad records: the decision unit's record is edited by a file of tests/cases, which must change
# exactly one line of it
if [ $bad = 2 ]; then
  edit=tests/cases/bad_fourstate_$name.sed
  [ -n "$name" ] && [ -f "$edit" ] || cannot "no bad input $edit"
  mkdir -p "$out/bad_$name"
  sed -f "$edit" rtl/mce_decide.sv > "$out/bad_$name/mce_decide.sv"
  changed=$(diff rtl/mce_decide.sv "$out/bad_$name/mce_decide.sv" | grep -c '^<')
  [ "$changed" = 1 ] || cannot "$edit changes $changed lines of rtl/mce_decide.sv, not one"
  sed "s#^rtl/mce_decide.sv\$#$out/bad_$name/mce_decide.sv#" "$out/files.f" > "$out/bad_$name.f"
  grep -q "^$out/bad_$name/mce_decide.sv\$" "$out/bad_$name.f" || cannot "rtl/mce_decide.sv is not in design.json"
  list=$out/bad_$name.f
  log=$out/bad_$name.log
fi

poppy sim -f "$list" --top mce_fourstate_tb --threads "$threads" --build-threads "$threads" \
  +cycles=$cycles > "$log" 2>&1
status=$?

if grep -q '^\(FOURSTATE\|RECORDS\) FAIL' "$log"; then
  { grep -m 3 '^UNKNOWN' "$log"; grep -m 3 '^RECORD ' "$log"; grep -E '^(FOURSTATE|records:|RECORDS)' "$log"; } \
    | sed "s/^/$label: /"
  echo "$label: FAIL (log $log)"
  exit 1
fi
if [ $status = 0 ] && [ "$(grep -c '^FOURSTATE PASS' "$log")" = 1 ] && [ "$(grep -c '^RECORDS PASS' "$log")" = 1 ]; then
  grep -E '^(core_rst_n|four-state:|records:)' "$log" | sed "s/^/$label: /"
  echo "$label: PASS (log $log)"
  exit 0
fi
tail -5 "$log" | sed "s/^/$label: /"
cannot "the simulator ended with status $status and no verdict (log $log)"
