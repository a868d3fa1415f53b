#!/bin/sh
# Builds and runs the periphery unit tests with Verilator from the repository root:
# run.sh [ahb|crossing|crossing-bad|ingest]. The crossing test runs in picoseconds on the
# synchronizer model (sync_model.sv) in place of rtl/mce_sync.sv; CROSSING_ARGS passes it plusargs.
# crossing-bad runs it on each bad copy of the AHB unit (tests/cases/bad_crossing_*.sed) and passes
# only when each run fails on the check that its file names.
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
# crossing_bad KIND: the crossing test on rtl/mce_ahb.sv edited by tests/cases/bad_crossing_KIND.sed
crossing_bad() {
  kind=$1
  dir=$out/bad_$kind
  mkdir -p $dir
  sed -f tests/cases/bad_crossing_$kind.sed rtl/mce_ahb.sv > $dir/mce_ahb.sv
  if cmp -s rtl/mce_ahb.sv $dir/mce_ahb.sv; then
    echo "FAIL crossing-bad $kind: the bad input changed nothing"
    return 1
  fi
  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module crossing_tb \
    --Mdir $dir/obj -o sim rtl/mce_pkg.sv tests/unit/periphery/sync_model.sv rtl/mce_reset_sync.sv $dir/mce_ahb.sv \
    tests/unit/periphery/crossing_tb.sv > $dir/build.log 2>&1 || { echo "FAIL crossing-bad $kind: no build"; return 1; }
  $dir/obj/sim > $dir/sim.log
  name=$kind
  [ $kind = config ] && name=configuration
  if grep -q "^PASS crossing_tb" $dir/sim.log || ! grep -q "^FAIL $name:" $dir/sim.log; then
    echo "FAIL crossing-bad $kind: the test did not fail on its $name check"
    return 1
  fi
  echo "PASS crossing-bad $kind, since the test failed: $(grep "^FAIL $name:" $dir/sim.log | head -1)"
}

case "${1:-all}" in
  crossing-bad|all)
    crossing_bad status
    crossing_bad config ;;
esac
case "${1:-all}" in
  ingest|all) run ingest 1ns/1ps "" tb/macros/fakeram_256x64.v rtl/mce_sram_256x64.sv rtl/mce_ingest.sv ;;
esac
