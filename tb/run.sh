#!/usr/bin/env bash
# Verilator build and runs of the bank testbench, from the repository root: tb/run.sh [RUN ...]
# BENCH_WORK names another folder for the build and logs (default build/bench).
set -uo pipefail

runs=(workload capacity idle bringup sparse eq_reset ch_reset overlap deactivate rotation scan)
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi
period_ns=0.8888
work=${BENCH_WORK:-build/bench}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# build
# Kit cells are read as libraries in place, so only the ICG and clock mux cells that the RTL uses are taken.
libraries=()
for cells in "$kit"/asap7sc7p5t_*.v; do
  libraries+=(-v "$cells")
done
sources=(rtl/mimo_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/mimo_pkg.sv ]] || sources+=("$file")
done
sources+=(sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v tb/mimo_bank_tb.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -j 4 --top-module mimo_bank_tb --Mdir "$work/obj" \
    "${libraries[@]}" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "build failed, see $work/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$(date +%s.%N)
  "$work/obj/Vmimo_bank_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-12s PASS %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 -E '^ERROR|%Error|%Fatal' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
