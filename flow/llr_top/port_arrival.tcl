# Clock arrival at the partition's port registers, for one corner
# Run in a session of its own for each corner (CORNERS=slow, then fast), on
# the database that the views come from, with its extracted parasitics where
# the stage has them. The top's tree clocks each partition pin so that its
# registers meet these registers on time: the view's max_clock_tree_path is
# the latest of all the partition's registers, about 50 ps after the mean.
# Writes llr_carrier_CORNER_port_arrival.txt: mean, count, lowest and highest
# arrival of the port registers, then mean and count over all the partition's
# registers and memories, in ps; late rise at the slow corner, early rise at
# the fast one. The first line has an ideal edge at the clock pin; each line
# after it gives an edge's transition, the two means under it, and the two
# means midway between early and late.
#
# The top's wire brings the edge with 49 to 69 ps of transition at SS (run
# tenth_pass), and the partition's registers then sit later behind their pin
# than under an ideal edge: flat timing put them 7 to 17 ps after the top's
# registers at FF, where the tree had lined both up to within 7 ps, and the
# top's side of sym_* failed its hold minimum. The top's tree and the ECO look
# up the arrival under the transition that they see at each partition pin.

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

# Mean arrival over a list of clock pins, with the lowest and highest
proc port_arrival_stats {pins side} {
  set sum 0.0
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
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
  list [expr {$sum / [llength $pins]}] $low $high
}

# Measure the mean over every register and memory too
# Flat timing counts the top's port budgets from the mean over both levels'
# registers, memories included, so the top's tree lines its own registers up
# with this mean rather than with the port registers.
set registers [all_registers -clock_pins]
if {[llength $registers] < 1000} {
  error "port_arrival: only [llength $registers] registers"
}
lassign [port_arrival_stats $pins $side] mean low high
set register_mean [lindex [port_arrival_stats $registers $side] 0]

# The same under edges of 0 to 120 ps at the clock pin, and midway
# Flat timing splits a boundary path at the midway between each register's
# early and late arrival. In flat timing of run tenth_pass at FF that midway
# lay 7.3% after the early arrival, more than the derates' 5.3%.
set slews {}
foreach slew {0 20 40 60 80 100 120} {
  set_input_transition $slew [get_ports clk]
  report_worst_slack -max
  set slew_port [lindex [port_arrival_stats $pins $side] 0]
  set slew_all [lindex [port_arrival_stats $registers $side] 0]
  set mid_port [expr {([lindex [port_arrival_stats $pins min] 0] + [lindex [port_arrival_stats $pins max] 0]) / 2.0}]
  set mid_all [expr {([lindex [port_arrival_stats $registers min] 0] + [lindex [port_arrival_stats $registers max] 0]) / 2.0}]
  if {$slew > 0 && $slew_all <= $register_mean} {
    error "port_arrival: a $slew ps edge at clk left the registers at $slew_all ps, not after $register_mean ps"
  }
  lappend slews [format "%d %.2f %.2f %.2f %.2f" $slew $slew_port $slew_all $mid_port $mid_all]
}

set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_port_arrival.txt w]
puts $file [format "%.2f %d %.2f %.2f %.2f %d" $mean [llength $pins] $low $high $register_mean [llength $registers]]
foreach line $slews {
  puts $file $line
}
close $file
utl::info FLW 932 [format "port_arrival: %s corner, %d port registers at %.1f ps on average, %.1f to %.1f ps; %d registers at %.1f ps" \
  $corner [llength $pins] $mean $low $high [llength $registers] $register_mean]
utl::info FLW 933 "port_arrival: $corner corner, registers under an edge (ps, port, all, port midway, all midway): [join $slews {; }]"
