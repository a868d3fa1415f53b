#!/bin/bash
# Our own RTL checks, or with --bad the same checks on their bad inputs: run_rtl_checks.sh [--bad] BUILD_DIR
set -u
cd "$(dirname "$0")/../.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: scripts/checks/run_rtl_checks.sh [--bad] BUILD_DIR"
  exit 2
fi
out=$1
threads=${RTL_CHECK_THREADS:-4}
mkdir -p "$out" || exit 2
failed=0

# A bad input counts as caught only when its check exits 1 with the expected reason, so a crash or
# a missing tool does not pass for a catch.
expect_failure() {
  local name=$1 reason=$2
  shift 2
  "$@" > "$out/bad_$name.txt" 2>&1
  local status=$?
  if [ $status = 1 ] && grep -q -- "$reason" "$out/bad_$name.txt"; then
    echo "FAILED as expected: $name ($(grep -m 1 -- "$reason" "$out/bad_$name.txt" | cut -c1-150))"
  else
    echo "NOT CAUGHT: $name exited $status without '$reason' (see $out/bad_$name.txt)"
    failed=$((failed + 1))
  fi
}

if [ $bad = 1 ]; then
  expect_failure fourstate "FOURSTATE FAIL" tools/fourstate.sh --bad "$out/fourstate"
  expect_failure fourstate_record "unknown records" tools/fourstate.sh --bad-record record "$out/fourstate"
  expect_failure fourstate_reserved "records with reserved bits not 0" \
    tools/fourstate.sh --bad-record reserved "$out/fourstate"
  expect_failure fourstate_last "last record did not leave" tools/fourstate.sh --bad-record last "$out/fourstate"
  expect_failure cycles_9001 "above 9000" python3 scripts/checks/cycles_per_ctu.py tests/cases/bad_cycles_9001.log
  expect_failure cycles_missing "no FIGURE cycles_per_ctu" \
    python3 scripts/checks/cycles_per_ctu.py tests/cases/bad_no_figure.log
  expect_failure cycles_unparsable "unparsable" \
    python3 scripts/checks/cycles_per_ctu.py tests/cases/bad_figure_unparsable.log
  expect_failure turnaround_8 "above 7" python3 scripts/checks/turnaround.py tests/cases/bad_turnaround_8.log
  expect_failure turnaround_missing "no FIGURE list_turnaround_max" \
    python3 scripts/checks/turnaround.py tests/cases/bad_no_figure.log
  expect_failure turnaround_unparsable "unparsable" \
    python3 scripts/checks/turnaround.py tests/cases/bad_figure_unparsable.log
  if [ $failed = 0 ]; then
    echo "RTL CHECKS --bad PASS: every bad input failed"
    exit 0
  fi
  echo "RTL CHECKS --bad FAIL: $failed bad inputs passed"
  exit 1
fi

# 1. four-state reset
if tools/fourstate.sh "$out/fourstate" > "$out/fourstate.txt" 2>&1; then
  echo "PASS fourstate ($(grep -m 1 'four-state:' "$out/fourstate.txt" | sed 's/.*four-state: //');\
 $(grep -m 1 'records:' "$out/fourstate.txt" | sed 's/.*records: /records: /'))"
else
  echo "FAIL fourstate: $(tail -1 "$out/fourstate.txt")"
  failed=$((failed + 1))
fi

# 2 and 3. The bench as design.json gives it, with the probe bound in and a model of the
# clock-gate cell, run once for each of its plusargs at the first clock's period
bench=$out/bench
mkdir -p "$bench"
cat > "$bench/icg.v" <<'CELL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
CELL
python3 - "$bench" <<'LIST'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(sys.argv[1] + "/files.txt", "w") as handle:
    handle.write(" ".join(design["files"] + bench["files"]) + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as handle:
    for plusargs in bench["plusargs"]:
        handle.write(plusargs + " +period_ns=%g\n" % design["clocks"][0]["period_ns"])
LIST
if [ ! -s "$bench/files.txt" ]; then
  echo "FAIL bench: design.json could not be read"
  exit 1
fi

built=0
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module mce_tb -o bench --Mdir "$bench/obj" -j "$threads" \
     "$bench/icg.v" tb/macros/*.v $(cat "$bench/files.txt") tb/mce_turnaround_probe.sv \
     > "$bench/build.log" 2>&1 && [ -x "$bench/obj/bench" ]; then
  built=1
else
  echo "FAIL bench: the build failed (see $bench/build.log)"
  failed=$((failed + 1))
fi

logs=()
if [ $built = 1 ]; then
  rm -f "$bench"/run.*.log
  while read -r line; do
    name=$(echo "$line" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
    echo "$name|$line"
  done < "$bench/runs.txt" > "$bench/runs.list"
  tr '\n' '\0' < "$bench/runs.list" | xargs -0 -P "$threads" -I{} sh -c '
    name=${1%%|*}
    timeout 600 "$2/obj/bench" ${1#*|} > "$2/run.$name.log" 2>&1' sh {} "$bench"
  while IFS='|' read -r name line; do
    logs+=("$bench/run.$name.log")
  done < "$bench/runs.list"
fi

workload=$bench/run.test=workload.log
if [ $built = 1 ]; then
  python3 scripts/checks/cycles_per_ctu.py "$workload" || failed=$((failed + 1))
  python3 scripts/checks/turnaround.py "${logs[@]}" || failed=$((failed + 1))
  grep -h '^list turnaround:' "${logs[@]}" | awk '{n += $3} END {print "     " n " turnarounds over " NR " runs"}'
fi

if [ $failed = 0 ]; then
  echo "RTL CHECKS PASS"
  exit 0
fi
echo "RTL CHECKS FAIL: $failed checks failed"
exit 1
