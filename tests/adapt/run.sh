#!/usr/bin/env bash
# Verilator test of the tap updater, run from the repository root
set -euo pipefail

work=build/tests/adapt
mkdir -p "$work"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module mimo_tap_adapt_tb --Mdir "$work/obj" \
    rtl/mimo_pkg.sv rtl/mimo_tap_adapt.sv tests/adapt/mimo_tap_adapt_tb.sv > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi
"$work/obj/Vmimo_tap_adapt_tb" | tee "$work/adapt.log"
# a run that ends without its summary line counts as failed
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/adapt.log"
