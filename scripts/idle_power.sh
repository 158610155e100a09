#!/usr/bin/env bash
# Idle against full-load standard-cell power of a placed database, on the workload run's activity.
# With --fault, a cut dump and three planted faults in the power step must each fail.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=
if [[ ${1:-} == --fault ]]; then
  mode=fault
  shift
fi
design=${1:?usage: scripts/idle_power.sh [--fault] DATABASE [WORK_DIR]}
work=${2:-build/h-power}
[[ -f $design ]] || { echo "FAIL: no database $design"; exit 1; }
mkdir -p $work/sim

# The activity is the RTL's, so the database must come from the RTL as it is now.
stages=$(dirname $design)
[[ -f $stages/stamps/synth.sha1 && -f $stages/logs/1_synth.log ]] \
  || { echo "FAIL: no synthesis stamp and log beside $design"; exit 1; }
grep ' rtl/' $stages/stamps/synth.sha1 | sha1sum --quiet -c - \
  || { echo "FAIL: the RTL has changed since $design was synthesized"; exit 1; }

# bench with value dump
# X assignments go to 0, not to random values, so that an idle SRAM output
# does not toggle every cycle in the dump.
platform=$FLOW_HOME/platforms/asap7/verilog
read -r rtl bench period < <(python3 -c '
import json
design = json.load(open("design.json"))
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["clocks"][0]["period_ns"])')
sources=(tests/cases/ttr_power_cells.sv $platform/fakeram7_256x32.v $platform/fakeram_256x128.v
  ${rtl//,/ } ${bench//,/ } tests/cases/ttr_power_dump.sv)
flags=(--binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign 0 --x-initial unique --top-module ttr_tb -o bench)
stamp=$( { echo "${flags[*]}"; sha1sum "${sources[@]}"; } | sha1sum | cut -d' ' -f1)
if [[ ! -x $work/sim/bench || $(cat $work/sim/stamp 2>/dev/null) != "$stamp" ]]; then
  rm -f $work/sim/stamp
  nice -n 5 verilator "${flags[@]}" --Mdir $work/sim "${sources[@]}" > $work/sim/build.log 2>&1 \
    || { tail -n 30 $work/sim/build.log; echo "FAIL: the bench did not build"; exit 1; }
  echo "$stamp" > $work/sim/stamp
fi

# workload run
nice -n 5 $work/sim/bench +verilator+seed+1 +test=workload +period_ns=$period +vcd=$work/workload.vcd \
  > $work/workload.log 2>&1 || { cat $work/workload.log; echo "FAIL: the workload run crashed"; exit 1; }
if grep -q 'BENCH FAIL' $work/workload.log || ! grep -q '^BENCH PASS' $work/workload.log; then
  cat $work/workload.log
  echo "FAIL: the workload run did not pass"
  exit 1
fi
grep '^FIGURE' $work/workload.log

# activity of the load and idle windows
nice -n 5 python3 scripts/vcd_activity.py $work/workload.vcd $work/workload.log --period-ns $period \
  --load $work/load.activity --idle $work/idle.activity

# power
power() {
  DESIGN=$design SYNTH_LOG=$stages/logs/1_synth.log REPORT_DIR=$work \
    LOAD_ACTIVITY=$work/load.activity IDLE_ACTIVITY=$work/idle.activity \
    timeout 1800 nice -n 5 openroad -exit -no_init -threads 4 scripts/idle_power.tcl > $work/$1.log 2>&1
}

if [[ -z $mode ]]; then
  status=0
  power idle_power || status=$?
  grep -E '^(clock tree|recoded|(load|idle) activity|standard-cell|fault|PASS|FAIL)' $work/idle_power.log || true
  if (( status != 0 )) && ! grep -q '^FAIL' $work/idle_power.log; then
    tail -n 30 $work/idle_power.log
    echo "FAIL: the power run stopped without a verdict"
  fi
  exit $status
fi

# A dump cut off halfway through must not give an activity table.
lines=$(wc -l < $work/workload.vcd)
head -n $((lines / 2)) $work/workload.vcd > $work/short.vcd
if python3 scripts/vcd_activity.py $work/short.vcd $work/workload.log --period-ns $period \
    --load $work/short_load.activity --idle $work/short_idle.activity > $work/fault_short.log 2>&1; then
  cat $work/fault_short.log
  echo "FAIL: fault short passed"
  exit 1
fi
grep '^FAIL' $work/fault_short.log || true
grep -q '^FAIL: the VCD ends' $work/fault_short.log || { echo "FAIL: fault short failed for another reason"; exit 1; }
echo "fault short: failed as it must"
rm $work/short.vcd

# Each fault must fail on its own message: the whole load activity in the
# idle case, every clock gate held open in idle, and the front section's
# activity missing from the idle dump.
declare -A expected=(
  [load]='^FAIL: idle power is'
  [open]='^FAIL: idle power is'
  [unmapped]='^FAIL: idle activity reaches too few flop pins'
)
for fault in load open unmapped; do
  if IDLE_POWER_FAULT=$fault power fault_$fault; then
    tail -n 20 $work/fault_$fault.log
    echo "FAIL: fault $fault passed"
    exit 1
  fi
  grep -E '^(standard-cell|FAIL)' $work/fault_$fault.log || true
  grep -qE "${expected[$fault]}" $work/fault_$fault.log || { echo "FAIL: fault $fault failed for another reason"; exit 1; }
  echo "fault $fault: failed as it must"
done
