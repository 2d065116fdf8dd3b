# Keep-out open on M6

source $::env(TOP_FLOW)/geometry.tcl

# Remove the M6 blockage that kept the grid's straps off the keep-out
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" \
      && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [dict get $::floorplan keepout]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "found $removed M6 blockages over the keep-out, expected one"
}
