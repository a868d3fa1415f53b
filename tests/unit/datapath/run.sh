#!/bin/sh
# Datapath unit tests in Verilator, from any folder: run.sh [column|datapath|narrow] [seed]
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=$root/build/datapath/unit
mkdir -p $out/cells
seed=${2:-1}

# kit clock-gate cell, for simulation only
cat > $out/cells/icg.v <<'CELL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL

build() {
  name=$1
  folder=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ns/1ps -j 3 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_$name \
    --Mdir $out/$folder -o sim "$@" $root/tests/unit/datapath/tb_$name.sv > $out/$folder.build.log 2>&1 \
    || { tail -20 $out/$folder.build.log; exit 1; }
}

datapath_sources="$root/rtl/mce_pkg.sv $root/rtl/mce_column.sv $root/rtl/mce_interp.sv $root/rtl/mce_cost.sv
  $root/rtl/mce_source.sv $root/rtl/mce_sram_256x128.sv $root/rtl/mce_clock_gate.sv
  $root/tb/macros/fakeram_256x128.v $out/cells/icg.v"

check() {
  log=$1
  shift
  $out/"$@" | tee $log
  grep -q "^PASS" $log
}

case "${1:-all}" in
  column|all)
    build column column $root/rtl/mce_column.sv
    check $out/column.log column/sim +verilator+seed+$seed
    ;;
esac
case "${1:-all}" in
  datapath|all)
    build datapath datapath $datapath_sources
    check $out/datapath_bi.log datapath/sim +bi +seed=$seed
    check $out/datapath_uni.log datapath/sim +seed=$seed
    check $out/datapath_mixed.log datapath/sim +et +stall +seed=$seed
    check $out/datapath_wrap.log datapath/sim +wrap +seed=$seed
    ;;
esac
# 12 columns: strips that cross a source word and a narrower last strip
case "${1:-all}" in
  narrow|all)
    build datapath narrow -GCOLUMNS=12 $datapath_sources
    check $out/narrow_bi.log narrow/sim +bi +seed=$seed
    check $out/narrow_mixed.log narrow/sim +et +stall +seed=$seed
    ;;
esac
