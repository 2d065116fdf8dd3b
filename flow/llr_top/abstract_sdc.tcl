# Partition constraints for its views

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc

# Write the views in function mode
# A timing model keeps no case analysis. With test_mode free, rst_n would carry
# the partition's scan-mode bypass into every register as a 777 ps setup arc,
# which no top register can meet at 889 ps. Scan shift at 10 ns is timed in
# the partition's own sign-off.
read_sdc $::env(CARRIER_CONSTRAINTS)/func.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc
