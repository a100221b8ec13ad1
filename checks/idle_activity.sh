#!/usr/bin/env bash
# Activity of the bench runs workload and idle on the bank's gate netlist, as SAIF for checks/idle_power.tcl
# usage: checks/idle_activity.sh WORK   (BANK_NETLIST and LANE_NETLIST name the netlists)
set -uo pipefail
work=${1:-build/checks/idle_power}
bank_netlist=${BANK_NETLIST:-build/flow/mimo_bank/synth.v}
lane_netlist=${LANE_NETLIST:-build/flow/mimo_lane/synth.v}
mkdir -p "$work"
for netlist in "$bank_netlist" "$lane_netlist"; do
  if [[ ! -f $netlist ]]; then
    echo "MISS no netlist $netlist"
    exit 1
  fi
done

# flop models
flops=$work/flops.v
checks/flop_models.sh "$flops"

# build
# The bench is the top module of the design, so a wrapper instantiates it and records the activity of its dut.
# Synthesis names most nets with a leading underscore, which Verilator leaves out of a trace unless told.
libraries=()
for cells in $(checks/cell_models.sh "$work/cells"); do
  libraries+=(-v "$cells")
done
if ! verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP -Wno-lint -Wno-style \
    -j 4 --top-module power_trace --Mdir "$work/obj" "${libraries[@]}" \
    "$flops" "$bank_netlist" "$lane_netlist" sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v \
    tb/mimo_bank_tb.sv checks/power_trace.sv > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "MISS the netlist simulation does not build, see $work/build.log"
  exit 1
fi

# runs, both at once
# The timing reader can't parse a negative bit index, which synthesis leaves on a few nets (visit_at[-1]), so
# those names are rewritten. They then match no net and stay unannotated. The simulator also names an unnamed
# primitive of a cell model '$unnamedudp1' (once, inside one clock gate of run route-o), which the reader can't
# parse either; such a block is the simulator's own and no instance of the netlist, so it is left out.
for run in workload idle; do
  "$work/obj/Vpower_trace" "+test=$run" "+activity=$work/$run.raw.saif" > "$work/$run.log" 2>&1 &
done
wait
for run in workload idle; do
  if ! grep -q '^BENCH PASS$' "$work/$run.log" || grep -qE '%Error|%Fatal' "$work/$run.log"; then
    grep -m 5 -E '^ERROR|%Error|%Fatal|BENCH' "$work/$run.log"
    echo "MISS bench run $run fails on the netlist, see $work/$run.log"
    exit 1
  fi
  sed 's/\[-\([0-9][0-9]*\)\]/_minus_\1/g' "$work/$run.raw.saif" | awk '
    skip { depth += gsub(/\(/, "(") - gsub(/\)/, ")"); if (depth <= 0) skip = 0; next }
    /^[ \t]*\(INSTANCE \$/ { skip = 1; depth = gsub(/\(/, "(") - gsub(/\)/, ")"); if (depth <= 0) skip = 0; next }
    { print }' > "$work/$run.saif"
  rm "$work/$run.raw.saif"
  echo "$run: $(grep -m 1 '^run ' "$work/$run.log")"
done
