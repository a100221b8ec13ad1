#!/usr/bin/env bash
# The scan shift check fails a lane in which one scan flop has its scan enable left open.
# usage: checks/tests/scan_shift_fails.sh [WORK]   (LANE_DB as for the check)
set -uo pipefail
work=${1:-build/checks/scan_shift_fails}
lane_db=${LANE_DB:-build/flow/mimo_lane/dplace.odb}
mkdir -p "$work"

cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(LANE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm SE] disconnect
puts "opened the scan enable of [$inst getName]"
write_db $::env(SPOILED_DB)
TCL
if ! LANE_DB=$lane_db SPOILED_DB=$work/spoiled.odb openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1; then
  tail -5 "$work/spoil.log"
  echo "FAIL: no spoiled database"
  exit 1
fi

if LEVELS=lane LANE_DB=$work/spoiled.odb checks/scan_shift.sh "$work/check" > "$work/check.log" 2>&1; then
  echo "FAIL: the check passes a lane with a broken chain"
  exit 1
fi
if ! grep -q '^MISS chain [0-3]:' "$work/check/lane.log"; then
  grep MISS "$work/check.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep '^MISS' "$work/check/lane.log"
echo "PASS: the check finds the broken chain"
