# Verilog netlist of a database, for the scan shift simulation, flat timing and idle power
# usage: DB=X.odb NETLIST=X.v [PLAIN_NAMES=1] [SPEF=X.spef SPEF_OUT=Y.spef] openroad -no_init -exit checks/write_netlist.tcl
# The flow names some buffers like the nets that they drive, which Verilog
# forbids in one module, so those instances get a suffix in the netlist only.
read_db $::env(DB)
set block [ord::get_db_block]
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr clashes
  }
}
# PLAIN_NAMES=1 also replaces the slashes in flat names, which the SAIF
# reader takes for hierarchy, for the idle power check
set plain [expr {[info exists ::env(PLAIN_NAMES)] && $::env(PLAIN_NAMES)}]
if {$plain} {
  foreach inst [$block getInsts] {
    if {[string first / [$inst getName]] >= 0} {
      $inst rename [string map {/ __} [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string first / [$net getName]] >= 0} {
      $net rename [string map {/ __} [$net getName]]
    }
  }
}
write_verilog $::env(NETLIST)

# Parasitics under the netlist's names
# Only the SPEF's name map is rewritten, and the rest is copied as it is. The
# map holds nets and instances alike, so an instance renamed for its net's
# name can't be told from that net there, and the copy is refused.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {$clashes} {
    puts "Error: $clashes instances are named like nets, which the SPEF name map can't follow"
    exit 1
  }
  set name_map {}
  if {$plain} {
    set name_map {{\/} __ / __}
  }
  set in [open $::env(SPEF)]
  set out [open $::env(SPEF_OUT) w]
  set state header
  set mapped 0
  while {[gets $in line] >= 0} {
    if {$state eq "header"} {
      puts $out $line
      if {$line eq "*NAME_MAP"} {
        set state map
      }
    } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
      puts $out "$index [string map $name_map $name]"
      incr mapped
    } else {
      puts $out $line
      if {$line ne ""} {
        set state body
        break
      }
    }
  }
  fcopy $in $out
  close $in
  close $out
  if {$state ne "body" || !$mapped} {
    puts "Error: no name map in $::env(SPEF)"
    exit 1
  }
  puts "$mapped names mapped into $::env(SPEF_OUT)"
}
