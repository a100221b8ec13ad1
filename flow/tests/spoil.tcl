# Write a copy of a placed database with one floorplan fault: at the top a
# tap-store macro turned from R0 to MY, in the lane eq_clk moved to the
# north edge
source flow/common.tcl
read_db $build_dir/dplace.odb
set block [ord::get_db_block]
if {$level eq "mimo_bank"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46" && [$inst getOrient] eq "R0"} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      puts "turned [$inst getName]"
      break
    }
  }
} else {
  set die [$block getDieArea]
  set pin [lindex [[$block findBTerm eq_clk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [$box xMin]
  set width [$box getDX]
  set height [$box getDY]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  puts "moved eq_clk to the north edge"
}
write_db $::env(SPOILED_DB)
