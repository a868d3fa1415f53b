#!/bin/sh
# Control unit tests in Verilator, from any folder: run.sh [list]
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=$root/build/ctl/unit
mkdir -p $out

case "${1:-all}" in
  list|all)
    verilator --binary --timing --timescale 1ns/1ps -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_list --Mdir $out/list -o sim \
      $root/rtl/mce_pkg.sv $root/rtl/mce_list.sv $root/rtl/mce_list_build.sv $root/rtl/mce_list_temporal.sv \
      $root/rtl/mce_list_scale.sv $root/rtl/mce_sram_256x64.sv $root/rtl/mce_sram_128x64.sv \
      $root/tb/macros/fakeram_256x64.v $root/tb/macros/fakeram7_128x64.v \
      $root/tests/unit/control/tb_list.sv > $out/list.build.log 2>&1 || { tail -30 $out/list.build.log; exit 1; }
    $out/list/sim "$2" > $out/list.log 2>&1 || { tail -20 $out/list.log; exit 1; }
    grep -v "^- " $out/list.log
    # the simulator prints its own report after the verdict
    grep -v "^- " $out/list.log | tail -1 | grep -q "^PASS"
    ;;
esac
