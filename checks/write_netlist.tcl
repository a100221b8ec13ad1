# Verilog netlist of a database, for the scan shift simulation and flat timing
# usage: DB=X.odb NETLIST=X.v [PLAIN_NAMES=1] openroad -no_init -exit checks/write_netlist.tcl
# The flow names some buffers like the nets that they drive, which Verilog
# forbids in one module, so those instances get a suffix in the netlist only.
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
# PLAIN_NAMES=1 also replaces the slashes in flat names, which the SAIF
# reader takes for hierarchy, for the idle power check
if {[info exists ::env(PLAIN_NAMES)] && $::env(PLAIN_NAMES)} {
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
