#!/usr/bin/env bash
# scripts/timing/compare.sh [options] EXECUTABLE CORNERS DATABASE SPEF SDC OUT_DIR
#   options: --seq-dir DIR (sequential views from DIR), --scan-en-free, --ocv, --before SCRIPT, --paths FILE,
#   --ends, --spread, --threads N
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seq_dir=$platform/lib/NLDM
threads=2
unset TIMING_SCAN_EN_FREE TIMING_OCV TIMING_BEFORE TIMING_PATHS TIMING_ENDS TIMING_SPREAD
while [[ ${1:-} == --* ]]; do
  case $1 in
    --seq-dir) seq_dir=$(realpath "$2"); shift 2 ;;
    --scan-en-free) export TIMING_SCAN_EN_FREE=1; shift ;;
    --ocv) export TIMING_OCV=1; shift ;;
    --before) export TIMING_BEFORE=$(realpath "$2"); shift 2 ;;
    --paths) TIMING_PATHS=$(cat "$2"); export TIMING_PATHS; shift 2 ;;
    --ends) export TIMING_ENDS=1; shift ;;
    --spread) export TIMING_SPREAD=1; shift ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
done
if [[ $# -ne 6 ]]; then
  sed -n 2,4p "$0"
  exit 1
fi
executable=$1
export TIMING_CORNERS=$2
export TIMING_DB=$(realpath "$3")
export TIMING_SPEF=$(realpath "$4")
export TIMING_SDC=$(realpath "$5")
export TIMING_OUT=$6
mkdir -p "$TIMING_OUT"
TIMING_OUT=$(realpath "$TIMING_OUT")

# Views of a corner: slow is SS, fast FF, typical TT; RVT, LVT and SLVT, then the SRAMs
views() {
  local process=$1 files=() vt
  for vt in RVT LVT SLVT; do
    files+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz"
            "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz"
            "$seq_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib"
            "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz")
  done
  files+=("$platform"/lib/NLDM/fakeram_256x64.lib "$platform"/lib/NLDM/fakeram7_128x64.lib
          "$platform"/lib/NLDM/fakeram_256x128.lib)
  echo "${files[@]}"
}
for corner in $TIMING_CORNERS; do
  case $corner in
    slow|SS) process=SS ;;
    fast|FF) process=FF ;;
    typical|TT) process=TT ;;
    *) echo "unknown corner $corner"; exit 1 ;;
  esac
  export "TIMING_LIBS_${corner^^}=$(views $process)"
done

# The timer reads its script as it goes, so it runs a copy.
cd "$TIMING_OUT"
cp "$root/scripts/timing/paths.tcl" paths.tcl
rm -f slacks.txt
"$executable" -no_init -no_splash -threads "$threads" -exit paths.tcl > run.log 2>&1
grep -q . slacks.txt
cat slacks.txt
