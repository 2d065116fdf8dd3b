# After the final report

source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/cts_report.tcl

# Read the extracted parasitics at each corner
# The flow's report reads them once for all corners, which leaves fast-corner
# hold a few ps off sign-off's figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack in function mode, as sign-off times it
read_sdc $::env(TOP_FUNC_SDC)
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "final: func mode, corner %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
    $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
llr_clock_report final

# Write the keep-out box in um for the GDS check
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $::env(RESULTS_DIR)/keepout.box w]
puts $file [lmap value [dict get $::floorplan keepout] {expr {double($value) / $microns}}]
close $file
