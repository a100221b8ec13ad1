#!/usr/bin/env bash
# The SLVT share check fails a lane in which every RVT cell is swapped for its SLVT twin.
# usage: checks/tests/slvt_share_fails.sh [WORK]   (LANE_DB and BANK_DB as for the check)
set -uo pipefail
work=${1:-build/checks/slvt_share_fails}
lane_db=${LANE_DB:-build/flow/mimo_lane/dplace.odb}
export BANK_DB=${BANK_DB:-build/flow/mimo_bank/dplace.odb}
mkdir -p "$work"

cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(LANE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells"
write_db $::env(SPOILED_DB)
TCL
if ! LANE_DB=$lane_db SPOILED_DB=$work/spoiled.odb openroad -no_init -exit "$work/spoil.tcl" > "$work/spoil.log" 2>&1; then
  tail -5 "$work/spoil.log"
  echo "FAIL: no spoiled database"
  exit 1
fi

if LANE_DB=$work/spoiled.odb openroad -no_init -exit checks/slvt_share.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: the check passes a lane that is mostly SLVT"
  exit 1
fi
if ! grep -q '^MISS lane SLVT share' "$work/check.log"; then
  grep MISS "$work/check.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep '^MISS' "$work/check.log"
echo "PASS: the check finds the SLVT excess"
