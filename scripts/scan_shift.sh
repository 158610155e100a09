#!/usr/bin/env bash
# Scan shift simulation of a database's netlist in Icarus: every chain shifts
# a pattern through at its traced length. With --fault, chains 2 and 3 swap
# one SI pin in the simulated netlist, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=
if [[ ${1:-} == --fault ]]; then
  mode=fault
  shift
fi
database=${1:-build/ttr/4_place.odb}
report=${2:-$(dirname "$database")/reports/place/scan_chains.rpt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
[[ $mode == fault ]] && work=$work/fault
platform=$FLOW_HOME/platforms/asap7/verilog
start=$SECONDS
mkdir -p $work

# chains and netlist
SCAN_DB=$database SCAN_REPORT=$report SCAN_DIR=$work SCAN_FAULT=$([[ $mode == fault ]] && echo 1 || echo 0) \
  nice -n 5 openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > $work/netlist.log 2>&1 \
  || { tail -n 20 $work/netlist.log; exit 1; }
grep -E '^(FAIL|fault|16 chains|[0-9]+ clock buffers)' $work/netlist.log || true

# The cell models exist in the RVT flavour only, and every flavour has the
# same function, so the simulated copy names RVT cells throughout.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $work/ttr_scan.v > $work/ttr_scan_rvt.v

# Icarus cannot read the SRAM models' specify blocks, so they are dropped
# from run-time copies.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed '/^\s*specify/,/^\s*endspecify/d' $platform/$macro.v > $work/$macro.v
done

plusargs=()
while read -r chain domain length inversions; do
  [[ $chain == chain ]] && continue
  plusargs+=("+length$chain=$length" "+inverted$chain=$inversions")
done < $work/chains.txt
if (( ${#plusargs[@]} != 32 )); then
  echo "FAIL: $work/chains.txt lists $(( ${#plusargs[@]} / 2 )) chains"
  exit 1
fi

cells=$platform/stdcell
nice -n 5 iverilog -g2012 -o $work/sim.vvp -s ttr_scan_shift_tb \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
  $work/fakeram_256x128.v $work/fakeram7_256x32.v $work/ttr_scan_rvt.v \
  tests/cases/ttr_scan_shift_tb.sv > $work/build.log 2>&1 || { tail -n 20 $work/build.log; exit 1; }

status=0
timeout 900 nice -n 5 vvp -n $work/sim.vvp "${plusargs[@]}" +seed=${SCAN_SHIFT_SEED:-1} > $work/run.log 2>&1 || status=$?
# In shift the SRAM enables follow the scan data, and the models warn of
# every write to an unknown address. Those lines are counted here.
grep -vE '^(warning: ce_in|\S+: \$finish)' $work/run.log || true
echo "$(grep -c '^warning: ce_in' $work/run.log || true) SRAM access warnings in $work/run.log"
echo "$(( SECONDS - start )) s"
if (( status )); then
  echo "FAIL: vvp ended with status $status"
  exit 1
fi
grep -q '^SCAN_SHIFT PASS 16 chains$' $work/run.log
