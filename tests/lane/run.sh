#!/usr/bin/env bash
# Verilator unit test of the lane at 8, 6 and 10 taps, run from the repository root
set -euo pipefail

work=${LANE_TEST_DIR:-/var/cache/bindura/work/lane/tests}
mkdir -p "$work"

status=0
for taps in 8 6 10; do
  # the other sizes build against a copy of the package with TAPS changed
  package=rtl/mimo_pkg.sv
  if [[ $taps != 8 ]]; then
    package=$work/mimo_pkg_$taps.sv
    sed -E "s/(localparam int TAPS = )[0-9]+;/\1$taps;/" rtl/mimo_pkg.sv > "$package"
  fi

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
