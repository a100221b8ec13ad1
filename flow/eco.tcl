# Timing ECO on the routed database: repair on extracted parasitics at SS
# and FF, then route only the nets that the repair touched
source flow/common.tcl
source flow/repair.tcl
open_stage droute two
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set top_layer [dict get {mimo_lane M6 mimo_bank M7} $level]

# Parasitics
# extract_parasitics drops the router's patches from the database that it
# reads. The first ECO of the top extracted here and then routed: the
# router saw 1.58 million markers, nearly all of them on nets that were
# never touched. So the routed database is extracted in a session of its
# own, and the one after the ECO only once it is saved.
proc read_extracted {name} {
  global build_dir
  foreach corner $::flow_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  set ::parasitics extracted
}
exec env EXTRACT_DB=$build_dir/droute.odb EXTRACT_SPEF=$build_dir/eco_before.spef \
  openroad -no_init -exit flow/extract.tcl > $build_dir/logs/eco.extract.log 2>@1

proc slack_row {label} {
  set setup [sta::worst_slack -max -corner slow]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set cells [llength [[ord::get_db_block] getInsts]]
  puts [format "ECO %-7s setup %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  instances %d" \
    $label $setup $hold_slow $hold_fast $cells]
}

remove_fillers
read_extracted eco_before
slack_row before

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Hold keeps the flow's margin, now on extracted wires: route-e lost 11 ps
# of hold from global route to extraction and missed by 3 ps. The margin
# also covers the 4 to 6 ps that flat timing across the lane boundary reads
# worse than either level timed alone. Only new and resized cells may move
# in legalization.
set eco_hold_margin $hold_margin
set_global_routing_layer_adjustment M2-$top_layer [dict get {mimo_lane 0.25 mimo_bank 0.15} $level]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 5} message]} {
  puts "Hold repair stopped: $message"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell lose their wires, and so do the
# small nets of the cells beside them in their row and the rows above and
# below, whose pins the new cells may have closed to the router's old
# access points (DRT-1231 on an untouched neighbour in a trial on the lane).
# Large nets of the neighbours keep their wires: route-g's first ECO routed
# two scan enable nets again whole, and pins of theirs far from any change
# were then left without access.
proc drop_wires {net} {
  global touched
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} return
  dict set touched [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc small_net {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 6}]
}

set touched {}
set changed {}
set rows {}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_step}] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  lappend changed $inst
}

proc clear_around {inst} {
  global rows row_step
  set reach [ord::microns_to_dbu 1.0]
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_step}]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $near]} continue
    foreach item [dict get $rows $near] {
      lassign $item x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        if {[small_net [$iterm getNet]]} {
          drop_wires [$iterm getNet]
        }
      }
    }
  }
}

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    drop_wires [$iterm getNet]
  }
  clear_around $inst
}
puts "ECO: [llength $locked] cells held, [llength $changed] new, resized or moved, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt

# Route
# A pin that still has no access point stops the router (DRT-1231). The
# small nets around its cell, and its own if small, lose their wires and the
# route starts again; the pin's name is read back from this stage's log.
# After four such stops every signal wire goes and the router starts from
# the guides alone, as detailed routing did.
set log_file $build_dir/logs/eco.log
for {set attempt 1} {[llength $changed]} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco.drc.rpt -verbose 1} message]} break
  if {![string match *DRT-1231* $message] || $attempt == 5} {
    error "ECO routing failed: $message"
  }
  if {$attempt == 4} {
    set dropped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "ECO: every signal wire dropped ($dropped nets) after four stops"
    continue
  }
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    if {[small_net [$iterm getNet]]} {
      drop_wires [$iterm getNet]
    }
    clear_around [$iterm getInst]
    puts "ECO: wires around $pin dropped"
  }
}

set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage eco

# Timing on the new routes
exec env EXTRACT_DB=$build_dir/eco.odb EXTRACT_SPEF=$build_dir/eco_after.spef \
  openroad -no_init -exit flow/extract.tcl >> $build_dir/logs/eco.extract.log 2>@1
read_extracted eco_after
slack_row after
source $flow_dir/report.tcl
report_stage eco
