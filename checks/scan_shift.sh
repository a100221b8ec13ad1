#!/usr/bin/env bash
# Scan shift simulation through every chain of the lane's and the top's scan-inserted netlists
# usage: checks/scan_shift.sh [WORK]   (LANE_DB and BANK_DB name the placed or routed databases,
# LEVELS=lane runs the lane alone, SIMULATOR=verilator runs Verilator in place of Icarus)
set -uo pipefail
work=${1:-build/checks/scan_shift}
lane_db=${LANE_DB:-build/flow/mimo_lane/dplace.odb}
bank_db=${BANK_DB:-build/flow/mimo_bank/dplace.odb}
levels=${LEVELS:-lane bank}
mkdir -p "$work"

# netlists
for level in $levels; do
  database=$lane_db
  [[ $level == bank ]] && database=$bank_db
  if [[ ! -f $database ]]; then
    echo "MISS no database $database"
    exit 1
  fi
  if ! DB=$database NETLIST=$work/mimo_$level.v openroad -no_init -exit checks/write_netlist.tcl > "$work/$level.netlist.log" 2>&1; then
    tail -5 "$work/$level.netlist.log"
    echo "MISS no netlist from $database"
    exit 1
  fi
done

# chain lengths and inversions, traced through the netlists
if ! python3 checks/scan_chains.py "$work/mimo_lane.v" "$work/lane_chains.txt" > "$work/lane.chains.log"; then
  cat "$work/lane.chains.log"
  exit 1
fi
if [[ $levels == *bank* ]] && ! python3 checks/scan_chains.py "$work/mimo_lane.v" "$work/bank_chains.txt" "$work/mimo_bank.v" > "$work/bank.chains.log"; then
  cat "$work/bank.chains.log"
  exit 1
fi

# simulation, both levels at once
# Icarus runs the kit's own cell models in four states, so an unknown on a chain fails it. The top takes
# about an hour that way, so SIMULATOR=verilator runs the kit's flops as plain two-state models instead.
simulator=${SIMULATOR:-icarus}
libraries=()
for cells in $(checks/cell_models.sh "$work/cells"); do
  libraries+=(-v "$cells")
done
checks/flop_models.sh "$work/flops.v"
for level in $levels; do
  netlists=("$work/mimo_lane.v")
  bank=0
  if [[ $level == bank ]]; then
    netlists+=("$work/mimo_bank.v" sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v)
    bank=1
  fi
  if [[ $simulator == verilator ]]; then
    (
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP -Wno-lint -Wno-style -j 4 \
        --top-module scan_shift_tb -GBANK=$bank --Mdir "$work/$level.obj" "${libraries[@]}" "$work/flops.v" \
        "${netlists[@]}" checks/scan_shift_tb.sv > "$work/$level.build.log" 2>&1 &&
      "$work/$level.obj/Vscan_shift_tb" "+chains=$work/${level}_chains.txt" > "$work/$level.log" 2>&1
    ) &
  else
    (
      iverilog -g2012 -o "$work/$level.vvp" -P scan_shift_tb.BANK=$bank "${libraries[@]/#-v/-l}" "${netlists[@]}" \
        checks/scan_shift_tb.sv > "$work/$level.build.log" 2>&1 &&
      vvp -n "$work/$level.vvp" "+chains=$work/${level}_chains.txt" > "$work/$level.log" 2>&1
    ) &
  fi
done
wait

misses=0
for level in $levels; do
  if ! grep -q '^SCAN SHIFT PASS$' "$work/$level.log" 2>/dev/null; then
    misses=$((misses + 1))
    grep -E '^MISS|error' "$work/$level.build.log" "$work/$level.log" 2>/dev/null | head -20
    echo "MISS $level chains, see $work/$level.log"
  fi
  grep '^FIGURE' "$work/$level.log" 2>/dev/null
done
if [[ $misses -gt 0 ]]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
