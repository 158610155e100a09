#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output unknown after reset.
# With --fault, the same run on a copy of the RTL whose descriptor queue head
# valid is not reset, which must fail. Exit 1 is a failed check, exit 2 a run
# that could not be made.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/reset_x
mode=${1:-}
if [[ -n $mode && $mode != --fault ]]; then
  echo "usage: $0 [--fault]"
  exit 2
fi
: "${FLOW_HOME:?FLOW_HOME must point at the flow}"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET_X FAIL: $tool not found"; exit 2; }
done
mkdir -p $work
rm -f $work/sim.vvp $work/build.log $work/run.log
platform=$FLOW_HOME/platforms/asap7/verilog

# Icarus cannot read the SRAM models' specify blocks, so they are dropped
# from run-time copies.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed '/^\s*specify/,/^\s*endspecify/d' $platform/$macro.v > $work/$macro.v
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [[ $mode == --fault ]]; then
  mkdir -p $work/fault
  faulty=$work/fault/ttr_desc_fifo.sv
  sed "s/head_valid <= 1'b0;/;/" rtl/ttr_desc_fifo.sv > $faulty
  cmp -s rtl/ttr_desc_fifo.sv $faulty && { echo "RESET_X FAIL: fault not planted"; exit 2; }
  rtl=${rtl/rtl\/ttr_desc_fifo.sv/$faulty}
fi

# build
# Icarus notes every always_comb that reads part of a vector as a "sorry",
# but still builds it, so only errors are shown.
if ! iverilog -g2012 -o $work/sim.vvp -s ttr_reset_x_tb $rtl \
    $platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $work/fakeram_256x128.v $work/fakeram7_256x32.v \
    tests/cases/ttr_reset_x_tb.sv > $work/build.log 2>&1; then
  grep -E 'error|assert|Abort' $work/build.log | awk '!seen[$0]++' || cat $work/build.log
  echo "RESET_X FAIL: Icarus cannot build the RTL, see $work/build.log"
  exit 2
fi

# run
if ! timeout 300 vvp -n $work/sim.vvp > $work/run.log 2>&1; then
  cat $work/run.log
  echo "RESET_X FAIL: the simulation crashed or timed out"
  exit 2
fi
cat $work/run.log
if grep -q '^RESET_X PASS' $work/run.log; then
  exit 0
fi
grep -q '^RESET_X FAIL' $work/run.log || echo "RESET_X FAIL: the simulation gave no verdict"
exit 1
