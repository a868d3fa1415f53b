#!/bin/sh
# Control unit tests in Verilator, from any folder: run.sh [list|columns8|columns12] [plusarg]
# CONTROL_RTL and CONTROL_BUILD replace the RTL folder and the build folder.
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)
rtl=${CONTROL_RTL:-$root/rtl}
out=${CONTROL_BUILD:-$root/build/ctl/unit}

case "${1:-all}" in
  list|columns8|columns12|all) ;;
  *) echo "usage: run.sh [list|columns8|columns12] [plusarg]"; exit 2 ;;
esac
mkdir -p $out

case "${1:-all}" in
  list|all)
    verilator --binary --timing --timescale 1ns/1ps -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_list --Mdir $out/list -o sim \
      $rtl/mce_pkg.sv $rtl/mce_list.sv $rtl/mce_list_build.sv $rtl/mce_list_temporal.sv \
      $rtl/mce_list_scale.sv $rtl/mce_sram_256x64.sv $rtl/mce_sram_128x64.sv \
      $root/tb/macros/fakeram_256x64.v $root/tb/macros/fakeram7_128x64.v \
      $root/tests/unit/control/tb_list.sv > $out/list.build.log 2>&1 || { tail -30 $out/list.build.log; exit 1; }
    $out/list/sim "$2" > $out/list.log 2>&1 || { tail -20 $out/list.log; exit 1; }
    grep -v "^- " $out/list.log
    # the simulator prints its own report after the verdict
    grep -v "^- " $out/list.log | tail -1 | grep -q "^PASS"
    ;;
esac

# The engine's bench with fewer interpolation columns. The bench cannot set a parameter of the
# engine, so it is built against a copy of mce_top whose COLUMNS default is changed. Only runs
# without a bound on cycles per CTU are taken, since only 16 columns meet 9,000.
engine_bench() {
  columns=$1
  extra=$2
  folder=$out/columns$columns
  mkdir -p $folder
  rm -f $folder/run.*.log

  sed "s/^  parameter int COLUMNS = 16\$/  parameter int COLUMNS = $columns/" $rtl/mce_top.sv > $folder/mce_top.sv
  if [ "$(grep -c "^  parameter int COLUMNS = $columns\$" $folder/mce_top.sv)" != 1 ] \
     || grep -q "parameter int COLUMNS = 16" $folder/mce_top.sv; then
    echo "FAIL columns$columns: the COLUMNS default of $rtl/mce_top.sv was not replaced"
    exit 1
  fi

  # kit clock-gate cell, for simulation only
  cat > $folder/icg.v <<'CELL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL

  # design.json's RTL from the chosen folder, the copy in place of mce_top, then its bench
  sources=$(python3 - "$rtl" "$folder/mce_top.sv" <<'LIST'
import json, sys
design = json.load(open("design.json"))
rtl, top = sys.argv[1:]
files = [top if name == "rtl/mce_top.sv" else rtl + name[3:] for name in design["files"]]
print(" ".join(files + design["bench"]["files"]))
LIST
)
  verilator --binary --timing --timescale 1ns/1ps -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module mce_tb --Mdir $folder/obj -o sim $folder/icg.v $root/tb/macros/*.v $sources \
    $root/tb/mce_turnaround_probe.sv > $folder/build.log 2>&1 || { tail -30 $folder/build.log; exit 1; }

  # A failed bench run ends in BENCH FAIL with exit status 0, so only BENCH PASS counts
  failed=0
  for test in workload stalls edges narrow partition temporal subpart ahb reset; do
    log=$folder/run.$test.log
    begun=$(date +%s)
    timeout 600 $folder/obj/sim +test=$test $extra > $log 2>&1 || true
    seconds=$(( $(date +%s) - begun ))
    if grep -q "^BENCH PASS" $log && ! grep -q -E "^BENCH FAIL|%Error|Assertion failed" $log; then
      echo "PASS columns$columns +test=$test ($seconds s): $(grep "^FIGURE" $log | paste -sd ' ' -)"
    else
      echo "FAIL columns$columns +test=$test ($seconds s)"
      grep -v "^- " $log | tail -5
      failed=$((failed + 1))
    fi
  done
  if [ $failed != 0 ]; then
    echo "FAIL columns$columns: $failed runs failed"
    exit 1
  fi
  python3 scripts/checks/turnaround.py $folder/run.*.log
}

case "${1:-all}" in
  columns8|all) engine_bench 8 "$2" ;;
esac
case "${1:-all}" in
  columns12) engine_bench 12 "$2" ;;
esac
