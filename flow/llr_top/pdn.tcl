# Top power grid

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the top's M6 straps off the keep-out
# Signals may cross the keep-out on M6, so pdn_open.tcl removes this blockage
# once the flow has built the grid.
lassign [dict get $::floorplan keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbObstruction_create $block [$tech findLayer M6] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# Core grid
# Rails and M5 and M6 straps feed the top's own rows. M7 crosses the partitions
# and lands on their M6 pins. M8 and M9 cover the whole die, keep-out included,
# and M9 carries the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} [dict get $::floorplan straps] {
  lassign [lmap value $strap {expr {double($value) / $microns}}] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts
# The tool's default via arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partition -macro -cells llr_carrier -voltage_domains CORE \
  -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Banks
# Their supply pins are M4 stripes across the macro, which the top's M5 straps cross.
define_pdn_grid -name bank -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M4 M5}
