#!/usr/bin/env bash
# Verilator smoke test of mimo_bank, run from the repository root
set -euo pipefail

work=build/tests/top
if [[ $# -gt 0 ]]; then
  if [[ $1 != --work-dir || $# -ne 2 ]]; then
    echo "usage: tests/top/run.sh [--work-dir DIR]" >&2
    exit 2
  fi
  work=$2
fi
mkdir -p "$work"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mimo_bank_smoke --Mdir "$work/obj" -o smoke \
  tests/top/mimo_bank_smoke.sv rtl/mimo_pkg.sv rtl/*.sv sim/fakeregfile_32x46.v sim/fakeregfile_64x64.v \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  exit 1
}

"$work/obj/smoke" | tee "$work/smoke.log"
# a run that ends without its summary line counts as failed
grep -q '^SMOKE PASS$' "$work/smoke.log"
