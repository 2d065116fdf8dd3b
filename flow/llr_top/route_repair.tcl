# Repair on the global routes

# The flow's own repair at this stage runs setup and hold in one
# repair_timing call, with no legalization between them. In the first run
# with the packer's write register in order, the hold phase legalized by
# itself after 12 of its buffers and stopped with DPL-0036 on 27 cells that
# the setup phase had made (clones and rebuffers of the combiner and the
# drain), which no fence had taken yet. Here each repair is followed by a
# legalization, which first gives new cells the fence they stand in
# (cts_legalize.tcl), and by incremental global routing of what moved.
source $::env(TOP_FLOW)/fences.tcl
proc llr_legalize_and_route {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Repair slew, capacitance and fanout
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
llr_legalize_and_route congestion_post_repair_design.rpt

# Repair setup
repair_timing_helper -setup
llr_legalize_and_route congestion_post_repair_setup.rpt

# Repair hold with the fences lifted
# The hold repair legalizes its own buffers as it goes, and a new cell joins
# no group, so none can stand in a fence: with the fences in place it stopped
# with DPL-0036 on two buffers next to partition pins, where every row within
# its reach belongs to a fence. The legalization after the repair gives each
# new cell the fence it stands in and moves any member back into its own.
set fences {}
foreach group [[ord::get_db_block] getGroups] {
  if {[$group getRegion] ne "NULL"} {
    lappend fences [$group getName]
  }
}
llr_fence_lift $fences
repair_timing_helper -hold
llr_fence_restore
llr_legalize_and_route congestion_post_repair_hold.rpt
utl::info FLW 942 "Placement violations after repair on the global routes [check_placement -verbose]."

# Report the repaired routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_metrics 5 "global route"
