# Verilog netlist of a database, for the scan shift simulation and flat timing
# usage: DB=X.odb NETLIST=X.v openroad -no_init -exit checks/write_netlist.tcl
# The flow names some buffers like the nets that they drive, which Verilog
# forbids in one module, so those instances get a suffix in the netlist only.
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
write_verilog $::env(NETLIST)
