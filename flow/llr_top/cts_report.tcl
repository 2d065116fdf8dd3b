# Clock arrival report

# Partition view that a corner's library list links
proc llr_carrier_view {{corner slow}} {
  set key "[string toupper $corner]_LIB_FILES"
  set view [lsearch -inline -glob $::env($key) *llr_carrier*]
  if {$view eq ""} {
    error "no llr_carrier view in $key"
  }
  return $view
}

# Insertion delay of the partition's clock pin in ps
# Read the max_clock_tree_path arcs of pin clk and average rise and fall, as
# the tree builder does.
proc llr_carrier_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$view has no pin clk"
  }
  set block [string range $text $start [expr {$start + 2000}]]
  set at [string first max_clock_tree_path $block]
  if {$at < 0} {
    return 0.0
  }
  set values [regexp -all -inline {values\("([-0-9.eE+]+)"\)} [string range $block $at end]]
  if {[llength $values] < 4} {
    error "$view: pin clk has an unreadable max_clock_tree_path"
  }
  expr {([lindex $values 1] + [lindex $values 3]) / 2.0}
}

# Clock arrival at the partition's registers in ps, after its clock pin
# port_arrival.tcl measures it beside the views, on the same database. Its
# file holds the mean over the port registers first and the mean over all
# registers fifth; "all" returns the second.
proc llr_carrier_port_arrival {corner {which port}} {
  set path [file join [file dirname [llr_carrier_view $corner]] llr_carrier_${corner}_port_arrival.txt]
  if {![file exists $path]} {
    error "no port arrival file $path; make top-abstract writes it"
  }
  set file [open $path]
  set fields [gets $file]
  close $file
  set mean [lindex $fields [expr {$which eq "all" ? 4 : 0}]]
  if {[llength $fields] != 6 || ![string is double -strict $mean] || $mean <= 0.0} {
    error "$path: unreadable port arrival '$fields'"
  }
  return $mean
}

# The same under an edge of a given transition at the clock pin, in ps
# which is port or all, early at FF and late at SS, or port_mid or all_mid,
# midway between early and late. The file's lines after the first give the
# transition and the four means under it; between two lines the arrival is
# interpolated, and a transition beyond the last line stops the caller.
proc llr_carrier_arrival_under {corner which slew} {
  set column [lsearch -exact {port all port_mid all_mid} $which]
  if {$column < 0} {
    error "llr_carrier_arrival_under: '$which' is none of port, all, port_mid, all_mid"
  }
  set path [file join [file dirname [llr_carrier_view $corner]] llr_carrier_${corner}_port_arrival.txt]
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set points {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5} {
      error "$path: unreadable line '$line'"
    }
    foreach value $line {
      if {![string is double -strict $value]} {
        error "$path: unreadable line '$line'"
      }
    }
    lappend points [list [lindex $line 0] [lindex $line [expr {$column + 1}]]]
  }
  if {[llength $points] < 2 || [lindex $points 0 0] != 0} {
    error "$path: no arrivals under edges from 0 ps; make top-abstract writes them"
  }
  if {![string is double -strict $slew] || $slew < 0.0} {
    error "llr_carrier_arrival_under: transition '$slew' is not a time"
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_slew low_arrival
    lassign $high high_slew high_arrival
    if {$slew <= $high_slew} {
      return [expr {$low_arrival + ($slew - $low_slew) * ($high_arrival - $low_arrival) / ($high_slew - $low_slew)}]
    }
  }
  error "llr_carrier_arrival_under: a transition of $slew ps at the partition clock pin lies beyond $path"
}

# Clock arrival at a partition's registers through its clock pin, in ps
# The pin's arrival plus the partition's mean under the pin's transition, late
# at the slow corner, early at the fast one.
proc llr_carrier_register_arrival {pin corner {which all}} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  expr {[get_property $pin arrival_${side}_rise]
        + [llr_carrier_arrival_under $corner $which [get_property $pin slew_${side}_rise]]}
}

# Clock pins of the top's own registers, without the macros'
proc llr_is_macro {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

proc llr_register_clocks {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![llr_is_macro $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the top registers that capture from the given pins
proc llr_capturing_registers {sources} {
  set pins {}
  foreach data [get_pins -quiet [get_fanout -from $sources -endpoints_only -flat]] {
    if {![llr_is_macro $data]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_register_clock == 1"]
    }
  }
  lsort -unique $pins
}

# Clock pins of the top registers that launch to the given pins
# Taken from the worst path to each pin, because the fanin search crashed on
# partition pins.
proc llr_launching_registers {sinks} {
  set pins {}
  set ends [find_timing_paths -to $sinks -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    if {[get_property $start is_register_clock] && ![llr_is_macro $start]} {
      lappend pins $start
    }
  }
  lsort -unique $pins
}

# Print clock arrival at the top's registers, the partitions and the banks
# Arrivals are the late rise at the slow corner and the early rise at the fast
# corner. A partition's port registers are clocked their measured arrival after
# its pin, so that figure is added to its pin's arrival.
proc llr_clock_report {stage} {
  set corners {slow max fast min}
  set registers [llr_register_clocks]
  set stats {}
  foreach {corner side} $corners {
    set sum 0.0
    set low ""
    set high ""
    foreach pin $registers {
      set arrival [get_property $pin arrival_${side}_rise]
      set sum [expr {$sum + $arrival}]
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
    set mean [expr {$sum / [llength $registers]}]
    dict set stats $corner $mean
    puts [format "%s clock: %s corner, %d top registers, arrival mean %.1f ps, from %.1f to %.1f ps" \
      $stage $corner [llength $registers] $mean $low $high]
  }

  # Partition clock pins
  foreach {corner side} $corners {
    set mean [dict get $stats $corner]
    foreach pin [get_pins u_carrier*/clk] {
      set arrival [get_property $pin arrival_${side}_rise]
      set slew [get_property $pin slew_${side}_rise]
      set port_registers [llr_carrier_register_arrival $pin $corner port]
      set registers [llr_carrier_register_arrival $pin $corner all]
      puts [format "%s clock: %s corner, %s at %.1f ps with %.1f ps transition, its port registers at %.1f ps (%+.1f ps from the mean), its registers at %.1f ps (%+.1f ps)" \
        $stage $corner [get_full_name $pin] $arrival $slew $port_registers \
        [expr {$port_registers - $mean}] $registers [expr {$registers - $mean}]]
    }
    foreach pin [get_pins */u_macro/clk] {
      set arrival [get_property $pin arrival_${side}_rise]
      puts [format "%s clock: %s corner, %s at %.1f ps, %+.1f ps from the mean" \
        $stage $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }

  # Registers on the top's port paths and on partition port paths
  # The scan, test and reset ports are held still in function mode.
  set top_inputs [get_ports -filter "direction == input" {sym* harq_*}]
  set top_outputs [get_ports -filter "direction == output" {sym* harq_*}]
  set partition_outputs [get_pins -filter "direction == output" u_carrier*/*]
  set partition_inputs [get_pins -filter "direction == input" {u_carrier*/sym_* u_carrier*/cfg_* u_carrier*/rst_n}]
  set groups [list \
    "top ports" [lsort -unique [concat [llr_capturing_registers $top_inputs] [llr_launching_registers $top_outputs]]] \
    "partition ports" [lsort -unique [concat [llr_capturing_registers $partition_outputs] \
      [llr_launching_registers $partition_inputs]]]]
  foreach {name pins} $groups {
    foreach {corner side} $corners {
      set mean [dict get $stats $corner]
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set offset [expr {[get_property $pin arrival_${side}_rise] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "%s clock: %s corner, %d registers on %s, farthest %+.1f ps from the mean at %s" \
        $stage $corner [llength $pins] $name $worst $worst_pin]
    }
  }
}
