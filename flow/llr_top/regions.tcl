# Monitor keep-out and spine fences

source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/keepout.tcl
source $::env(TOP_FLOW)/fences.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [dict get $::floorplan keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Block cells and M1 to M5 over the keep-out
llr_keepout_place
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Cut the rows under the keep-out
# Tapcell cuts rows only at macros, and rows left under the keep-out would get
# rails on M1 and M2. The rows that touch its north and south edges go as well,
# because their outer rail would lie half inside the square.
proc llr_cut_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end_x - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
llr_cut_rows $block $keepout_x0 [expr {$keepout_y0 - $row_height}] $keepout_x1 [expr {$keepout_y1 + $row_height}]

# Build the fences and give them their logic
llr_fence_create
llr_fence_adopt_by_net
llr_fence_report
