#!/bin/sh
# Builds and runs the periphery unit tests with Verilator from the repository root:
# run.sh [ahb|crossing|ingest]. The crossing test runs in picoseconds on the synchronizer model
# (sync_model.sv) in place of rtl/mce_sync.sv; CROSSING_ARGS passes it plusargs.
set -e
cd "$(dirname "$0")/../../.."
out=${PERIPHERY_BUILD:-build/periphery}
mkdir -p $out/cells

# kit clock-gate cell, for simulation only
cat > $out/cells/icg.v <<'CELL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL

# run NAME TIMESCALE PLUSARGS FILES...
run() {
  name=$1
  timescale=$2
  plusargs=$3
  shift 3
  verilator --binary --timing --timescale $timescale -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ${name}_tb \
    --Mdir $out/$name -o sim rtl/mce_pkg.sv "$@" tests/unit/periphery/${name}_tb.sv > $out/$name.build.log 2>&1
  $out/$name/sim $plusargs > $out/$name.log
  grep -E "^(PASS|FAIL)" $out/$name.log
  grep -q "^PASS" $out/$name.log && ! grep -q -E "^FAIL|Assertion failed" $out/$name.log
}

case "${1:-all}" in
  ahb|all) run ahb 1ns/1ps "" rtl/mce_sync.sv rtl/mce_reset_sync.sv rtl/mce_ahb.sv ;;
esac
case "${1:-all}" in
  crossing|all) run crossing 1ps/1ps "${CROSSING_ARGS:-}" tests/unit/periphery/sync_model.sv \
    rtl/mce_reset_sync.sv rtl/mce_ahb.sv ;;
esac
case "${1:-all}" in
  ingest|all) run ingest 1ns/1ps "" tb/macros/fakeram_256x64.v rtl/mce_sram_256x64.sv rtl/mce_ingest.sv ;;
esac
