#!/usr/bin/env bash
# The utilization check fails a top with one lane moved east to leave a 12.432 um channel, and a lane with half its rows.
# usage: checks/tests/utilization_fails.sh [WORK]   (LANE_FLOORPLAN_DB, LANE_DB and BANK_DB as for the check)
set -uo pipefail
work=${1:-build/checks/utilization_fails}
export LANE_FLOORPLAN_DB=${LANE_FLOORPLAN_DB:-build/flow/mimo_lane/floorplan.odb}
export LANE_DB=${LANE_DB:-build/flow/mimo_lane/dplace.odb}
export BANK_DB=${BANK_DB:-build/flow/mimo_bank/dplace.odb}
mkdir -p "$work"

cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
if {$::env(FAULT) eq "channel"} {
  set inst [$block findInst u_lane_2]
  set west [[[$block findInst u_lane_0] getBBox] xMax]
  set location [$inst getLocation]
  set shift [expr {[ord::microns_to_dbu 12.432] - ([lindex $location 0] - $west)}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
  puts [format "moved u_lane_2 east by %.3f um, to a 12.432 um channel" [ord::dbu_to_microns $shift]]
} else {
  set rows [$block getRows]
  foreach row [lrange $rows 0 [expr {[llength $rows] / 2}]] {
    odb::dbRow_destroy $row
  }
  puts "removed half the rows"
}
write_db $::env(SPOILED_DB)
TCL

failed=0
for fault in channel rows; do
  source_db=$BANK_DB
  [[ $fault == rows ]] && source_db=$LANE_DB
  if ! FAULT=$fault SOURCE_DB=$source_db SPOILED_DB=$work/$fault.odb openroad -no_init -exit "$work/spoil.tcl" > "$work/$fault.spoil.log" 2>&1; then
    tail -5 "$work/$fault.spoil.log"
    echo "FAIL: no spoiled database for $fault"
    exit 1
  fi
  if [[ $fault == channel ]]; then
    BANK_DB=$work/$fault.odb openroad -no_init -exit checks/utilization.tcl > "$work/$fault.log" 2>&1
    status=$?
    expected="MISS channel between u_lane_0 and u_lane_2"
  else
    LANE_DB=$work/$fault.odb openroad -no_init -exit checks/utilization.tcl > "$work/$fault.log" 2>&1
    status=$?
    expected="MISS lane utilization after placement"
  fi
  if [[ $status -eq 0 ]]; then
    echo "FAIL: the check passes with the $fault fault"
    failed=1
  elif ! grep -q "$expected" "$work/$fault.log"; then
    grep MISS "$work/$fault.log" | head -5
    echo "FAIL: with the $fault fault the check failed for another reason"
    failed=1
  else
    grep "$expected" "$work/$fault.log"
  fi
done
[[ $failed -eq 0 ]] && echo "PASS: the check finds both faults"
exit $failed
