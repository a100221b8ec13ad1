#!/bin/sh
# The clock report fails a copy of the routed bank with one regional gate
# delayed (flow/tests/clock_spoil.tcl), on the gates' window, and its
# document shows the miss.
# usage: flow/tests/clock_report_fails.sh   (BUILD_DIR, LANE_BUILD_DIR as for the stages;
#   SOURCE_DB names another database than BUILD_DIR/final.odb)
export LEVEL=mimo_bank
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

SPOILED_DB=$scratch/spoiled.odb openroad -no_init -exit flow/tests/clock_spoil.tcl > "$scratch/spoil.log" 2>&1
if [ ! -f "$scratch/spoiled.odb" ]; then
  tail -5 "$scratch/spoil.log"
  echo "FAIL: no spoiled database"
  exit 1
fi
# The document and the corners' figures stay in the scratch folder
export CLOCK_REPORT_DOC=$scratch/clock_report.rst CLOCK_REPORT_FIGURES=$scratch
if CLOCK_REPORT_DB=$scratch/spoiled.odb openroad -no_init -exit flow/clock_report.tcl > "$scratch/report.log" 2>&1; then
  cat "$scratch/report.log"
  echo "FAIL: the clock report passes a delayed gate"
  exit 1
fi
cat "$scratch/report.log"
if ! grep -q "^FAIL .*gate arrival window" "$scratch/report.log"; then
  echo "FAIL: the clock report failed for another reason"
  exit 1
fi
if ! grep -A5 "^   \* - gate arrival window" "$scratch/clock_report.rst" | grep -q "missed at"; then
  echo "FAIL: the clock report's document does not show the missed window"
  exit 1
fi
echo "PASS: the clock report finds the delayed gate"
