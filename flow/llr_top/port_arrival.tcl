# Clock arrival at the partition's port registers, for one corner
# Run in a session of its own for each corner (CORNERS=slow, then fast), on
# the database that the views come from, with its extracted parasitics where
# the stage has them. The top's tree clocks each partition pin so that its
# registers meet these registers on time: the view's max_clock_tree_path is
# the latest of all the partition's registers, about 50 ps after the mean.
# Writes llr_carrier_CORNER_port_arrival.txt: mean, count, lowest and highest
# arrival of the port registers, then mean and count over all the partition's
# registers and memories, in ps; late rise at the slow corner, early rise at
# the fast one.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/cts_report.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc

set corner $::env(CORNERS)
if {[llength $corner] != 1 || $corner ni {slow fast}} {
  error "port_arrival: CORNERS must name one corner, slow or fast, not '$corner'"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Port paths in function mode; reset, scan and test ports are held or untimed.
set inputs [get_ports -filter "direction == input" {sym_* cfg_* llr_request}]
set outputs [get_ports -filter "direction == output" {sym_ready cfg_grant llr_*}]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "port_arrival: found [llength $inputs] input and [llength $outputs] output ports"
}
set pins [lsort -unique [concat [llr_capturing_registers $inputs] [llr_launching_registers $outputs]]]
if {[llength $pins] < 10} {
  error "port_arrival: only [llength $pins] port registers"
}
set sum 0.0
set low ""
set high ""
foreach pin $pins {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "port_arrival: no arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival}]
  if {$low eq "" || $arrival < $low} {
    set low $arrival
  }
  if {$high eq "" || $arrival > $high} {
    set high $arrival
  }
}
set mean [expr {$sum / [llength $pins]}]

# Measure the mean over every register and memory
# Flat timing counts the top's port budgets from the mean over both levels'
# registers, memories included, so the top's tree lines its own registers up
# with this mean rather than with the port registers.
set registers [all_registers -clock_pins]
set register_sum 0.0
foreach pin $registers {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "port_arrival: no arrival at [get_full_name $pin]"
  }
  set register_sum [expr {$register_sum + $arrival}]
}
if {[llength $registers] < 1000} {
  error "port_arrival: only [llength $registers] registers"
}
set register_mean [expr {$register_sum / [llength $registers]}]

set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_port_arrival.txt w]
puts $file [format "%.2f %d %.2f %.2f %.2f %d" $mean [llength $pins] $low $high $register_mean [llength $registers]]
close $file
utl::info FLW 932 [format "port_arrival: %s corner, %d port registers at %.1f ps on average, %.1f to %.1f ps; %d registers at %.1f ps" \
  $corner [llength $pins] $mean $low $high [llength $registers] $register_mean]
