# Top power grid: rails and straps in the spine and channels, M7 landing pads
source flow/common.tcl
source flow/geometry.tcl
open_stage floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels
# The same rails and straps as in a lane, on the same M6 grid: VDD centred
# at 1.08 um plus a multiple of 4.32 um from the die's south edge, VSS half a
# pitch above.
set m6_width 0.288
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
define_pdn_grid -name spine -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps start 2.7 um in from the west edge. At 0.3 um their via
# stacks stood 0.06 um from the ends of the M4 pins on the west edge, and the
# router could not leave 100 of those pins cleanly.
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid spine -layer M6 -width $m6_width -spacing [expr {$strap_half - $m6_width}] \
  -pitch $strap_pitch -offset [expr {$vdd_strap_offset + $strap_half - $core_y}]
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# Staging and tap-store macros
# Each macro draws about 12 mA at SS, through the M4 supply pins along its
# rows. With only the spine's M5 straps, 5.4 um apart, one pair crossed a
# tap-store macro and the drop there was 35 mV. So each macro gets M5 pairs
# of its own every 0.72 um, kept 1.4 um or more from its pin edge, and they
# drop into the spine's M6 straps.
set macro_strap_pitch 0.72
foreach {cell count} {fakeregfile_32x46 5 fakeregfile_64x64 8} {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $cell] getWidth]]
  set offset [expr {($width - ($count - 1) * $macro_strap_pitch - 0.312) / 2}]
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $cell -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
    -offset $offset -number_of_straps $count
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M6}
}

pdngen

# M7 straps and landing pads
# Each lane's grid meets the spine's only through M7. M7 takes only
# minimum-width wires on the free tracks, whose resistance is 12.5 ohm/um,
# so the straps must be many and the pads close together. A strap of each
# net runs over the whole die height every 2.304 um, VDD from x = 1.232 um
# and VSS 1.152 um east of it, and over the macro rows every 0.768 um. Each
# drops through V6 into every M6 strap of its net that it crosses, in the
# spine, the channels and the lanes. The block's supply pins are landing
# pads on these straps where the chip's M8 straps will cross: VDD rows
# every 8.64 um from y = 1.08 um, VSS rows every 8.64 um from y = 3.24 um.
# With pads every 20.736 um across and rows every 17.28 um, the drop was
# 21.0% (route-g). Three V6 cuts 0.078 um apart join a strap to each M6
# strap.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]
set column_pitch 2.304
set macro_column_pitch 0.768
set row_pitch 8.64
set pad_length 0.864
set strap_width 0.032
set cut_pitch 0.078
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# M7 tracks start at 0.016 um with a pitch of 0.064 um, and every third
# one from the first is reserved for the chip.
proc free_track {x} {
  set track [expr {round(($x - 0.016) / 0.064)}]
  if {$track % 3 == 0} {
    incr track
  }
  return [expr {0.016 + 0.064 * $track}]
}

# M6 straps of each net: the spine's own and the lanes' supply pins
proc m6_rects {net_name} {
  global block
  set rects {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "mimo_lane"} continue
    set bbox [$inst getBBox]
    set mterm [$master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set x0 [expr {[$bbox xMin] + [$box xMin]}]
        set x1 [expr {[$bbox xMin] + [$box xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y0 [expr {[$bbox yMax] - [$box yMax]}]
          set y1 [expr {[$bbox yMax] - [$box yMin]}]
        } else {
          set y0 [expr {[$bbox yMin] + [$box yMin]}]
          set y1 [expr {[$bbox yMin] + [$box yMax]}]
        }
        lappend rects [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $rects
}

proc covered {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Macro rows, as x ranges 2 um wider than their macros
set spans {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - 2}] [expr {[ord::dbu_to_microns [$box xMax]] + 2}]]
}

# Strap positions of each net, on free tracks
proc strap_columns {first} {
  global column_pitch macro_column_pitch spans die_width
  set columns {}
  for {set x $first} {$x < $die_width - 0.5} {set x [expr {$x + $column_pitch}]} {
    lappend columns [free_track $x]
  }
  foreach span $spans {
    lassign $span x0 x1
    set start [expr {$first + $macro_column_pitch * ceil(($x0 - $first) / $macro_column_pitch)}]
    for {set x $start} {$x < $x1} {set x [expr {$x + $macro_column_pitch}]} {
      lappend columns [free_track $x]
    }
  }
  return [lsort -real -unique $columns]
}

set pads 0
set strap_vias 0
foreach {net_name sig_type first_x first_y} [list \
    VDD POWER 1.232 $vdd_strap_offset \
    VSS GROUND 2.384 [expr {$vdd_strap_offset + $strap_half}]] {
  set net [$block findNet $net_name]
  set rects [m6_rects $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  foreach x [strap_columns $first_x] {
    set cx [ord::microns_to_dbu $x]
    set x0 [ord::microns_to_dbu [expr {$x - $strap_width / 2}]]
    set x1 [ord::microns_to_dbu [expr {$x + $strap_width / 2}]]

    # V6 at every M6 strap of the net under the column
    set centres {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 > $cx || $cx > $rx1} continue
      lappend centres [expr {($ry0 + $ry1) / 2}]
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] == 0} continue
    foreach cy $centres {
      foreach offset [list [expr {-$cut_pitch}] 0 $cut_pitch] {
        odb::dbSBox_create $swire $via $cx [expr {$cy + [ord::microns_to_dbu $offset]}] STRIPE
      }
      incr strap_vias
    }

    # strap from the first to the last of them
    set y0 [expr {[lindex $centres 0] - [ord::microns_to_dbu [expr {$pad_length / 2}]]}]
    set y1 [expr {[lindex $centres end] + [ord::microns_to_dbu [expr {$pad_length / 2}]]}]
    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE

    # landing pads
    for {set y $first_y} {$y < $die_height} {set y [expr {$y + $row_pitch}]} {
      set cy [ord::microns_to_dbu $y]
      if {![covered $rects $cx $cy]} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 $x0 [ord::microns_to_dbu [expr {$y - $pad_length / 2}]] \
        $x1 [ord::microns_to_dbu [expr {$y + $pad_length / 2}]]
      $bpin setPlacementStatus FIRM
      incr pads
    }
  }
}
puts "M7 straps joined to M6 at $strap_vias places"
puts "Landing pads: $pads"

source $flow_dir/report.tcl
report_stage pdn
save_stage pdn
