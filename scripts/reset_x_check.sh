#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output unknown after reset.
# With --fault, the same run on a copy of the RTL whose descriptor queue head
# valid is not reset, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/reset_x
mode=${1:-}
mkdir -p $work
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
  cmp -s rtl/ttr_desc_fifo.sv $faulty && { echo "fault not planted"; exit 2; }
  rtl=${rtl/rtl\/ttr_desc_fifo.sv/$faulty}
fi

iverilog -g2012 -o $work/sim.vvp -s ttr_reset_x_tb $rtl \
  $platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $work/fakeram_256x128.v $work/fakeram7_256x32.v \
  tests/cases/ttr_reset_x_tb.sv > $work/build.log 2>&1 || { cat $work/build.log; exit 1; }
vvp -n $work/sim.vvp | tee $work/run.log
grep -q '^RESET_X PASS' $work/run.log
