#!/usr/bin/env bash
# The M7 track check fails a top with a signal wire or a supply wire on a reserved track, one with a landing pad
# on a reserved track, the stock abstract with its M7 obstruction over the whole block, and a missing LEF.
# usage: checks/tests/m7_tracks_fails.sh [WORK]   (BANK_DB and BANK_LEF as for the check)
set -uo pipefail
work=${1:-build/checks/m7_tracks_fails}
bank_db=${BANK_DB:-build/flow/mimo_bank/final.odb}
bank_lef=${BANK_LEF:-build/views/mimo_bank/mimo_bank.lef}
mkdir -p "$work"

# Reserved track 100 lies at x = 0.016 + 100 * 0.192 = 19.216 um.
cat > "$work/spoil.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set net [$block findNet VDD]
set x0 [ord::microns_to_dbu 19.2]
set x1 [ord::microns_to_dbu 19.232]
set y0 [ord::microns_to_dbu 10.0]
set y1 [ord::microns_to_dbu 10.864]
switch $::env(FAULT) {
  signal {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [odb::dbNet_create $block m7_spoil]]
    $encoder newPath $m7 ROUTED
    $encoder addPoint [expr {($x0 + $x1) / 2}] [ord::microns_to_dbu 20.0]
    $encoder addPoint [expr {($x0 + $x1) / 2}] [ord::microns_to_dbu 30.0]
    $encoder end
    puts "added a signal wire on M7 at x 19.216 um"
  }
  wire {
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m7 $x0 $y0 $x1 $y1 STRIPE
    puts "added a VDD stripe on M7 at x 19.2 to 19.232 um"
  }
  pad {
    set bpin [odb::dbBPin_create [$block findBTerm VDD]]
    odb::dbBox_create $bpin $m7 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts "added a VDD landing pad at x 19.2 to 19.232 um"
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(SPOILED_LEF)
    puts "wrote the stock abstract"
    exit 0
  }
}
write_db $::env(SPOILED_DB)
TCL

failed=0
for fault in signal wire pad lef missing; do
  db=$bank_db
  lef=$bank_lef
  case $fault in
    signal) db=$work/signal.odb; expected="MISS net m7_spoil on M7 at x 19.200 to 19.232" ;;
    wire) db=$work/wire.odb; expected="MISS net VDD on M7 at x 19.200 to 19.232, y 10.000 to 10.864, is on the reserved track at x 19.216" ;;
    pad) db=$work/pad.odb; expected="MISS landing pad of VDD at x 19.200 to 19.232, y 10.000, is not one wire on a free track" ;;
    lef) lef=$work/stock.lef; expected="MISS LEF obstruction on M7 at x 0.000 to 367.200" ;;
    missing) lef=$work/none.lef; expected="MISS no file $work/none.lef" ;;
  esac
  if [[ $fault != missing ]]; then
    if ! FAULT=$fault SOURCE_DB=$bank_db SPOILED_DB=$db SPOILED_LEF=$work/stock.lef \
        openroad -no_init -exit "$work/spoil.tcl" > "$work/$fault.spoil.log" 2>&1; then
      tail -5 "$work/$fault.spoil.log"
      echo "FAIL: no spoiled input for $fault"
      exit 1
    fi
  fi
  BANK_DB=$db BANK_LEF=$lef openroad -no_init -exit checks/m7_tracks.tcl > "$work/$fault.log" 2>&1
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL: the check passes with the $fault fault"
    failed=1
  elif ! grep -qF "$expected" "$work/$fault.log"; then
    grep MISS "$work/$fault.log" | head -5
    echo "FAIL: with the $fault fault the check failed for another reason"
    failed=1
  else
    grep -F "$expected" "$work/$fault.log"
  fi
done
rm -f "$work/signal.odb" "$work/wire.odb" "$work/pad.odb"
[[ $failed -eq 0 ]] && echo "PASS: the check finds all five faults"
exit $failed
