# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/fences.tcl
estimate_parasitics -placement

# Report slack at each corner
foreach corner [sta::corners] {
  set name [$corner name]
  puts [format "place: corner %s worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_corner $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_corner_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_corner $corner min]]]
}

# Show the worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1

# Count the top's own cells and measure their fill
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set square [expr {double($microns) * $microns}]
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set area [expr {$area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $square}]
}
puts [format "place: %d standard cells of the top, %.1f um2, in %.1f um2 of rows: %.1f%%" \
  $cells $area $row_area [expr {100.0 * $area / $row_area}]]
puts [format "place: core %.1f um2, macros %.1f um2" $core_area $macro_area]
llr_fence_report
