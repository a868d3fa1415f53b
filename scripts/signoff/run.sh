#!/bin/bash
# Sign-off of the final layout: scripts/signoff/run.sh, after the flow (make signoff)
set -uo pipefail
cd "$(dirname "$0")/../.."

threads=${SIGNOFF_THREADS:-8}
checks=build/checks/signoff
summary=build/signoff/summary.txt
sign_log=build/signoff/mce.log

# With --logs DIR only the summary is made, from the four logs in DIR
if [ "${1:-}" = --logs ]; then
  checks=$2
  sign_log=$2/mce.log
  summary=$(mktemp)
else
  rm -rf "$checks" && mkdir -p "$checks" build/signoff

  # Own checks on the RTL and the final layout, each with PASS or FAIL lines by name
  RTL_CHECK_THREADS=4 scripts/checks/run_rtl_checks.sh "$checks/rtl" > "$checks/rtl.log" 2>&1
  scripts/layout/run_layout_checks.sh build/flow/final/mce_top.def build/flow/final/mce_top.v \
    build/flow/place/scan_chains.txt "$checks/layout" build/flow/eco > "$checks/layout.log" 2>&1
  python3 scripts/layout/judge_figures.py "$checks/layout/figures/figures.txt" build/flow/floorplan/die.txt \
    > "$checks/judge.log" 2>&1

  # The whole sign-off run, which writes its record into runs/signoff.csv
  signoff run signoff/mce.toml --record -j "$threads" > "$sign_log" 2>&1

  # Views and their checks, each check also on its bad input
  {
    make views > "$checks/views_build.log" 2>&1 && echo "PASS views" || echo "FAIL views (see $checks/views_build.log)"
    for check in pin_order views_pins views_gds pin_order_bad views_pins_bad views_gds_bad views_timing_bad; do
      target=check-$(echo $check | tr _ -)
      make "$target" > "$checks/$check.log" 2>&1 && echo "PASS $check" || echo "FAIL $check (see $checks/$check.log)"
    done
    make check-views-timing > "$checks/views_timing.log" 2>&1
    status=$?
    items=$(grep -h "^FAIL [a-z]*/[A-Z]*/" build/views_check/timing/compare_*.txt 2>/dev/null | awk '{print $2}')
    if [ $status = 0 ]; then
      echo "PASS views_timing"
    elif [ -z "$items" ]; then
      echo "FAIL views_timing: no verdict (see $checks/views_timing.log)"
    else
      for item in $items; do echo "FAIL views_timing.$item"; done
    fi
  } > "$checks/views.log"
fi

listed() {
  grep -q "^$1[[:space:]]" signoff/pending
}

verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$sign_log" | tail -1)

# Summary: every own check must have reported, and a failure passes only where the pending list has it
expected="fourstate cycles_per_ctu list_turnaround_max scan_shift figures utilization
  clock_core_clk_ss clock_core_clk_tt clock_core_clk_ff clock_hclk_ss clock_hclk_tt clock_hclk_ff
  clock_slew_core_clk_tt clock_slew_hclk_tt
  reset_drop_ss reset_drop_tt reset_drop_ff views pin_order views_pins views_gds pin_order_bad views_pins_bad
  views_gds_bad views_timing_bad views_timing"
open=0
{
  echo "sign-off command: ${verdict:-no verdict (see $sign_log)}"
  case $verdict in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF OPEN"*) echo "  every failed check is on the pending list" ;;
    *) open=1 ;;
  esac
  lines=$(cat "$checks/rtl.log" "$checks/layout.log" "$checks/judge.log" "$checks/views.log" | grep -E "^(PASS|FAIL)[ :]")
  for name in $expected; do
    line=$(echo "$lines" | grep -E "^(PASS|FAIL) +$name([: ]|$)" | head -1)
    if [ -z "$line" ] && echo "$lines" | grep -q "^FAIL $name\."; then
      continue
    elif [ -z "$line" ]; then
      echo "FAIL  $name: no verdict (see $checks)"
      listed "own.$name" || open=1
    elif [[ $line == FAIL* ]]; then
      if listed "own.$name"; then
        echo "OPEN  ${line#FAIL }  (listed in signoff/pending)"
      else
        echo "$line"
        open=1
      fi
    else
      echo "$line"
    fi
  done
  for name in $(echo "$lines" | grep "^FAIL" | awk '{sub(":", "", $2); print $2}'); do
    echo " $(echo $expected) " | grep -q " $name " && continue
    if listed "own.$name"; then
      echo "OPEN  $name  (listed in signoff/pending)"
    else
      echo "FAIL  $name: an unexpected failure (see $checks)"
      open=1
    fi
  done
  if [ $open = 0 ]; then
    echo "make signoff: PASS"
  else
    echo "make signoff: FAIL"
  fi
} | tee "$summary"
grep -q "^make signoff: PASS$" "$summary"
