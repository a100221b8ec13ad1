# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source flow/common.tcl
source flow/geometry.tcl
open_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps lie on the block-wide grid: VDD centred at 1.08 um plus a
# multiple of 4.32 um from the lane's pin edge, VSS half a pitch above.
# Mirrored lanes then keep VDD on VDD, and the top's landing pads find both
# nets at the same heights in every lane.
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m6_width 0.288
set first_vss [expr {$vdd_strap_offset + $strap_half}]
while {$first_vss - $m6_width < $core_y} {
  set first_vss [expr {$first_vss + $strap_pitch}]
}
set m6_offset [format %.3f [expr {$first_vss - $core_y}]]

define_pdn_grid -name lane -voltage_domains CORE -pins M6 -starts_with GROUND
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing [expr {$strap_half - $m6_width}] \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

source $flow_dir/report.tcl
report_stage pdn
save_stage pdn
