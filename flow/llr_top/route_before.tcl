# Before global routing

source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/cts_legalize.tcl

# Check the keep-out's routing blockages
# regions.tcl made one on each of M1 to M5 at the floorplan. Without them the
# router would run signals over the monitor.
set blocked {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [dict get $::floorplan keepout]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5}} {
  error "route_before: the keep-out is blocked on [lsort $blocked], expected M1 to M5"
}
utl::info FLW 934 "route_before: keep-out blocked on [lsort $blocked]"

# Keep the lower layers for pin access
# Detailed routing took 3 h 50 min with 0.15 on M2 and M3 (run fifth_pass),
# and most violations of its first pass lay on M2 and M3 (run fourth_pass).
# With 0.6 on M2, 0.5 on M3 and
# 0.2 above, global routing of the placement with the ordered write register
# moved a third of the M2 demand and a quarter of the M3 demand up to M4 to
# M7, for 1.6% more wire and no overflow. With 25% on every layer, the gap
# between the banks had overflowed before the east fence was placed apart
# from the banks (run second_pass).
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.2
