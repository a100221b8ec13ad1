# SLVT share of the standard cells in the lane, the top and the whole bank
# usage: openroad -no_init -exit checks/slvt_share.tcl
# LANE_DB and BANK_DB name the databases (default build/flow/LEVEL/dplace.odb).
set limit_pct 32.0
set lane_db [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/flow/mimo_lane/dplace.odb"}]
set bank_db [expr {[info exists ::env(BANK_DB)] ? $::env(BANK_DB) : "build/flow/mimo_bank/dplace.odb"}]
set misses 0

# Logic cells by threshold flavour, and the lanes placed in the block
# Taps, fill and decaps carry no logic and are left out of the count.
proc count_cells {database} {
  if {![file exists $database]} {
    puts "MISS no database $database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "mimo_lane"} {
      incr lanes
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $lanes]
}

proc share {name cells slvt} {
  global limit_pct misses
  set pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  puts [format "FIGURE slvt_share_%s_pct %.2f" $name $pct]
  puts [format "%s: %d of %d cells are SLVT" $name $slvt $cells]
  if {!$cells || $pct > $limit_pct} {
    puts [format "MISS %s SLVT share %.2f%% is over %.0f%%" $name $pct $limit_pct]
    incr misses
  }
}

lassign [count_cells $lane_db] lane_cells lane_slvt
lassign [count_cells $bank_db] top_cells top_slvt lanes
if {$lanes != 8} {
  puts "MISS $bank_db holds $lanes lanes, not 8"
  incr misses
}
share lane $lane_cells $lane_slvt
share top $top_cells $top_slvt
share bank [expr {$top_cells + $lanes * $lane_cells}] [expr {$top_slvt + $lanes * $lane_slvt}]

if {$misses} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
exit 0
