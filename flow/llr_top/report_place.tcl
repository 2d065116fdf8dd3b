# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/fences.tcl
estimate_parasitics -placement

# Report slack at each corner
proc llr_report_slack {constraints} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "place: %s, %s, corner %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
      $::env(REPORT_VIEWS) $constraints $name \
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

# Measure the top's side of each partition port against its budget
# An input's figure is its worst arrival at a partition pin; an output's is the
# delay from the pin to the top register plus that register's setup.
source $::env(TOP_ROOT)/constraints/llr_carrier/budgets.tcl
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
foreach {direction budgets} [list input $input_budget output $output_budget] {
  foreach {pattern budget} $budgets {
    set worst ""
    foreach pin [get_pins -quiet -filter "direction == $direction" u_carrier*/$pattern] {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$direction eq "input"} {
        set figure $arrival
      } else {
        set ends [find_timing_paths -from $pin -path_delay max -corner slow -group_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set figure [expr {[sta::time_sta_ui [$end data_arrival_time]] - $arrival \
          + $period - 27 - [sta::time_sta_ui [$end data_required_time]]}]
      }
      if {$worst eq "" || $figure > [lindex $worst 0]} {
        set worst [list $figure [get_full_name $pin]]
      }
    }
    if {$worst ne ""} {
      puts [format "budget: %-6s %-12s top side %6.1f ps at %s, budget %d ps" $direction $pattern \
        [lindex $worst 0] [lindex $worst 1] [lindex $budget 1]]
    }
  }
}
