#!/usr/bin/env bash
# Scan shift on a final netlist with poppy: tools/scanshift.sh [--bad] [--open-gates] NETLIST SCAN_CHAINS OUT_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
options=()
while [[ $# -gt 0 && $1 == --* ]]; do
  options+=("$1")
  shift
done
if [[ $# -ne 3 ]]; then
  echo "usage: tools/scanshift.sh [--bad] [--open-gates] NETLIST SCAN_CHAINS OUT_DIR"
  exit 1
fi
netlist=$1
chains=$2
out_dir=$3
threads=${SCAN_THREADS:-4}

for input in "$netlist" "$chains"; do
  if [[ ! -f $input ]]; then
    echo "scanshift: missing file $input"
    exit 1
  fi
done
command -v poppy > /dev/null || { echo "scanshift: poppy is not on PATH"; exit 1; }

mkdir -p "$out_dir"
rm -f "$out_dir/sim.log"
python3 "$root/scripts/scan/scan_shift.py" build "${options[@]}" --root "$root" "$netlist" "$chains" "$out_dir"

# Four-state run from X, cells without their timing blocks
if ! (cd "$out_dir" && poppy sim -f files.f --top scan_shift_tb -nospecify --timescale 1ns/10ps \
    --threads "$threads" --build-threads "$threads" > sim.log 2>&1); then
  grep -m 20 -i "error" "$out_dir/sim.log" || tail -20 "$out_dir/sim.log"
  echo "scanshift: the simulation failed (see $out_dir/sim.log)"
  exit 1
fi

python3 "$root/scripts/scan/scan_shift.py" judge "$out_dir" "$out_dir/sim.log"
