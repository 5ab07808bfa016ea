#!/bin/sh
# Builds an extra bench on a copy of the RTL with LANES set, and runs it once
# for each plusargs argument.
#   tests/bench_lanes.sh LANES TOP [PLUSARGS...]
# for example tests/bench_lanes.sh 8 lmf_wb_tb "+test=hold +held=aw" +test=limit
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 LANES TOP [PLUSARGS...]"
  exit 2
fi
lanes=$1
top=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD:-$root/build}/lanes$lanes/$top
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RTL COPY
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$work/rtl/lmf_pkg.sv"
grep -q "localparam int LANES = $lanes;" "$work/rtl/lmf_pkg.sv" || { echo "FAIL LANES not set in the copy"; exit 1; }
sources=$(sed "s|^rtl/|$work/rtl/|" "$root/rtl/rtl.f")

# BUILD
cd "$root"
verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" -Mdir "$work/obj" \
  $sources tb/models/*.sv tb/lmf_model.sv "tests/$top.sv" -v "$cells" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "FAIL build of $top at LANES $lanes"; exit 1; }

# RUNS
status=0
run=0
for plusargs in "$@"; do
  run=$((run + 1))
  start=$(date +%s)
  "$work/obj/V$top" $plusargs +period_ns=0.714 > "$work/run$run.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  if [ "$(grep -v '^- ' "$work/run$run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' "$work/run$run.log"; then
    echo "pass LANES $lanes $top $plusargs (${seconds} s)"
  else
    echo "FAIL LANES $lanes $top $plusargs (${seconds} s, $work/run$run.log)"
    grep -m 5 -E '^ERROR|%Error' "$work/run$run.log"
    status=1
  fi
done
exit $status
