# Clock drivers held to the clock slew limit at TT through SS, shared by the
# top's tree stage and its global route stage: the sizes that a driver goes
# up through, the drivers that may change, and the register and macro clock
# pins over a limit
set slew_ladders {
  {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL}
}
proc next_size {master} {
  foreach ladder $::slew_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder $index+1]
    }
  }
  return ""
}
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_(trunk|arm|tap)_} $name] || [string match *u_lane_gates/g_lane*.u_gate/u_cell $name]} continue
    # Cells fixed on their place (the branch roots) would overlap a neighbour
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    if {[string match ICG* $master]} {
      lappend drivers [list $inst GCLK]
    } elseif {[string match BUF* $master] && [regexp {^(clkbuf_|clock_)} $name]} {
      lappend drivers [list $inst Y]
    }
  }
  return $drivers
}
# Sign-off holds the registers' clock pins to the limit, and the macros'
# are held here as well. A buffer's or a gate's clock input is not held:
# route-l's tree had 31 such inputs over the estimate's limit, and
# repeaters there would only move the tree's balance.
proc slow_sinks {net limit} {
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
    if {[get_property [get_pins [$iterm getName]] slew_max] > $limit} {
      lappend slow $iterm
    }
  }
  return $slow
}

# One pass at the global route stage: each driver with a register or macro
# over the limit goes one size up, and the names are returned. The caller
# legalizes and routes the changed cells.
proc upsize_slow_clock_drivers {limit} {
  set upsized {}
  foreach item [clock_drivers] {
    lassign $item inst pin
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![llength [slow_sinks $net $limit]]} continue
    set next [next_size [[$inst getMaster] getName]]
    if {$next eq ""} {
      puts "Clock slew: [$inst getName] over $limit ps at SS at the ladder's end"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    lappend upsized [$inst getName]
  }
  return $upsized
}
