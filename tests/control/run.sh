#!/usr/bin/env bash
# Verilator test of mimo_control, run from the repository root
set -euo pipefail

usage() {
  echo "usage: tests/control/run.sh [--work DIR] [--rtl DIR] [--quick]" >&2
  exit 2
}

work=build/tests/control
rtl=rtl
quick=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) [[ $# -ge 2 ]] || usage; work=$2; shift 2 ;;
    --rtl) [[ $# -ge 2 ]] || usage; rtl=$2; shift 2 ;;
    --quick) quick=1; shift ;;
    *) usage ;;
  esac
done

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(
  tests/control/mimo_control_tb.sv
  "$rtl"/mimo_control.sv
  "$rtl"/mimo_reset_control.sv
  "$rtl"/mimo_ring_reset.sv
  "$rtl"/mimo_ingress.sv
  "$rtl"/mimo_stage_store.sv
  "$rtl"/mimo_ring_crossing.sv
  "$rtl"/mimo_scheduler.sv
  "$rtl"/mimo_subcarrier_state.sv
  "$rtl"/mimo_sync.sv
  "$rtl"/mimo_reset_sync.sv
  "$rtl"/mimo_stage_ram.sv
  "$rtl"/mimo_icg.sv
  sim/fakeregfile_64x64.v
)

mkdir -p "$work"
# Unknown values become random, so that a row read without its enable shows up as wrong data.
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/100fs \
  --top-module mimo_control_tb --Mdir "$work/obj" -o mimo_control_tb \
  "${sources[@]}" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/build.log" 2>&1 ||
  { tail -30 "$work/build.log" >&2; exit 1; }

runs=(main)
if [[ $quick -eq 0 ]]; then
  runs+=(saturation)
fi

status=0
for run in "${runs[@]}"; do
  echo "mimo_control_tb, $run run:"
  if ! "$work/obj/mimo_control_tb" +$run +verilator+seed+$RANDOM +verilator+rand+reset+2 | tee "$work/$run.log"; then
    status=1
  fi
  # a run that ends without its summary line counts as failed
  grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/$run.log" || status=1
done
exit $status
