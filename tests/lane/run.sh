#!/usr/bin/env bash
# Verilator unit test of the lane at 8, 6 and 10 taps, or at the sizes in LANE_TEST_TAPS
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANE_TEST_DIR:-$root/build/tests/lane}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

status=0
for taps in ${LANE_TEST_TAPS:-8 6 10}; do
  # each size builds against a copy of the package with TAPS set, checked before use
  package=$work/mimo_pkg_$taps.sv
  sed -E "s/(localparam int TAPS = )[0-9]+;/\1$taps;/" rtl/mimo_pkg.sv > "$package"
  grep -q "localparam int TAPS = $taps;" "$package"

  build=$work/taps_$taps
  if ! verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
      --top-module mimo_lane_tb -Mdir "$build" -o mimo_lane_tb \
      "$package" rtl/mimo_lane_filter.sv rtl/mimo_lane_error.sv rtl/mimo_lane.sv \
      tests/lane/mimo_lane_tb.sv > "$build.build.log" 2>&1; then
    cat "$build.build.log"
    exit 1
  fi

  echo "mimo_lane, TAPS = $taps:"
  if ! "$build/mimo_lane_tb" +verilator+rand+reset+2 +verilator+seed+$((taps * 101)) | tee "$build.log"; then
    status=1
  fi
  # a run that ends without its summary line counts as failed
  grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build.log" || status=1
done
exit $status
