# Setup repair after detailed placement

source $::env(TOP_FLOW)/fences.tcl

# Repair setup in function mode
# The flow's SDC leaves scan_en and test_mode free for hold repair after the
# tree. Here their case analysis keeps the repair on function paths, as
# sign-off times them.
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repair's cells inside their fences
llr_fence_adopt_by_place
detailed_placement
utl::info FLW 906 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
