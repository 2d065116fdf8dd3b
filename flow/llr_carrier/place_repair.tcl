# Setup repair after placement

# The slowest paths (the solver's multiply) meet the clock at the floorplan,
# without wires, and lose up to 60 ps to the placed wires and to weak drivers
# on their long nets. Repair setup on placement parasitics here, ahead of the
# clock tree, and legalize what it changed.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# Report the result at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
