#!/usr/bin/env bash
# Layout checks: scripts/layout/run_layout_checks.sh [--bad] DEF NETLIST SCAN_CHAINS OUT_DIR [SPEF_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=0
if [[ ${1:-} == --bad ]]; then
  bad=1
  shift
fi
if [[ $# -lt 4 || $# -gt 5 ]]; then
  echo "usage: scripts/layout/run_layout_checks.sh [--bad] DEF NETLIST SCAN_CHAINS OUT_DIR [SPEF_DIR]"
  exit 1
fi
def=$1
netlist=$2
chains=$3
out_dir=$4
spef_dir=${5:-}

missing=0
for input in "$def" "$netlist" "$chains"; do
  if [[ ! -f $input ]]; then
    echo "FAIL  inputs                 missing file $input"
    missing=1
  fi
done
if [[ -n $spef_dir && ! -d $spef_dir ]]; then
  echo "FAIL  inputs                 missing folder $spef_dir"
  missing=1
fi
[[ $missing -eq 0 ]] || exit 1
command -v openroad > /dev/null || { echo "FAIL  inputs                 openroad is not on PATH"; exit 1; }

rm -rf "$out_dir/scan" "$out_dir/figures" "$out_dir/slvt_swapped.def"
mkdir -p "$out_dir/figures"
def=$(realpath "$def")

# The bad layout: half of the RVT and LVT cells on SLVT
if [[ $bad -eq 1 ]]; then
  python3 "$root/scripts/layout/slvt_swap.py" "$def" "$out_dir/slvt_swapped.def" > "$out_dir/slvt_swap.log" 2>&1 \
    || { cat "$out_dir/slvt_swap.log"; echo "FAIL  inputs                 the SLVT swap did not run"; exit 1; }
  def=$(realpath "$out_dir/slvt_swapped.def")
fi

# Scan shift on one thread beside three single-thread corner sessions
scan_options=()
[[ $bad -eq 1 ]] && scan_options=(--bad)
SCAN_THREADS=1 "$root/tools/scanshift.sh" "${scan_options[@]}" "$netlist" "$chains" "$out_dir/scan" \
  > "$out_dir/scan.log" 2>&1 &
scan_pid=$!
(cd "$root" && DEF=$def OUT=$(realpath "$out_dir")/figures/figures.txt SPEF_DIR=$spef_dir \
  openroad -no_init -threads 1 -exit scripts/layout/figures.tcl) > "$out_dir/figures.log" 2>&1 &
figures_pid=$!
wait $scan_pid
scan_status=$?
wait $figures_pid
figures_status=$?

scan_verdict=$(grep -E "^scan_shift: (PASS|FAIL)" "$out_dir/scan.log" | tail -1)
slvt_line=$(grep -E "^(PASS|FAIL) +slvt_share " "$out_dir/figures.log" | tail -1)

if [[ $bad -eq 0 ]]; then
  failed=0
  if [[ $scan_status -eq 0 && $scan_verdict == "scan_shift: PASS"* ]]; then
    echo "PASS  scan_shift             ${scan_verdict#scan_shift: }"
  else
    summary=${scan_verdict#scan_shift: FAIL }
    echo "FAIL  scan_shift             ${summary:-no verdict} (see $out_dir/scan.log)"
    failed=1
  fi
  if [[ $figures_status -eq 0 && $slvt_line == PASS* ]]; then
    echo "PASS  figures                ${slvt_line#PASS  slvt_share             }, $out_dir/figures/figures.txt"
  else
    summary=${slvt_line#FAIL  slvt_share             }
    [[ -n $summary ]] || summary=$(grep -m1 "^figures: " "$out_dir/figures.log" || echo "no verdict")
    echo "FAIL  figures                $summary (see $out_dir/figures.log)"
    failed=1
  fi
  exit $failed
fi

# Each check must reach its verdict and fail on its bad input
unexpected=0
rewired=$(grep -m1 "^scan_shift: bad netlist: chain" "$out_dir/scan.log" | awk '{print $5}')
if [[ $scan_status -ne 0 && $scan_verdict == "scan_shift: FAIL"* && -n $rewired ]] \
    && grep -qE "^ +$rewired core_clk .* FAIL .*netlist trace" "$out_dir/scan.log"; then
  echo "FAIL  scan_shift             as wanted, chain $rewired rewired: $(grep -E "^ +$rewired core_clk" "$out_dir/scan.log" | sed 's/^ *//')"
else
  echo "PASS  scan_shift             the rewired netlist was not caught (see $out_dir/scan.log)"
  unexpected=1
fi
if [[ $figures_status -ne 0 && $slvt_line == FAIL* ]]; then
  echo "FAIL  figures                as wanted, ${slvt_line#FAIL  slvt_share             }"
else
  echo "PASS  figures                the swapped layout was not caught (see $out_dir/figures.log)"
  unexpected=1
fi
exit $unexpected
