# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/fences.tcl
estimate_parasitics -placement

# Report slack at each corner
proc llr_report_slack {constraints} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "place: %s, corner %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
      $constraints $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
llr_report_slack "flow SDC"

# Time the function mode as sign-off does
# The flow's SDC leaves scan_en and test_mode free; sign-off's func mode holds
# them at 0, on top of the same clock and port budgets.
read_sdc $::env(TOP_FUNC_SDC)
llr_report_slack "func mode"

# Show the worst function-mode setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -format end -digits 1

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
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $square}]
}
puts [format "place: %d standard cells of the top, %.1f um2, in %.1f um2 of rows: %.1f%%" \
  $cells $area $row_area [expr {100.0 * $area / $row_area}]]
puts [format "place: core %.1f um2, macros %.1f um2" $core_area $macro_area]
llr_fence_report
