# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_route.tcl

# Check the settings
foreach name {ECO_SOURCE ECO_SOURCE_SDC ECO_RESULT ECO_SDC ECO_FUNCTION_MODE ECO_SHIFT_REMOVAL ECO_SLEW_MARGIN ECO_SLEW_BUFFER
              ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_BUDGETS ECO_BUDGET_MARGIN
              CORNERS FILL_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_USE_CELLS RCX_RULES
              ECO_ROUTE_ITERATIONS ECO_ROUTE_ATTEMPTS OPENROAD_EXE NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
if {![string is integer -strict $::env(ECO_ROUTE_ATTEMPTS)] || $::env(ECO_ROUTE_ATTEMPTS) < 1} {
  error "eco: ECO_ROUTE_ATTEMPTS must be a count of at least 1"
}

# Remove an earlier result
set result $::env(RESULTS_DIR)/$::env(ECO_RESULT)
file delete $result.odb $result.sdc $result.odb.part $result.sdc.part

# Check the source files
set source $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
set source_sdc $::env(RESULTS_DIR)/$::env(ECO_SOURCE_SDC).sdc
foreach path [list $source.odb $source_sdc $::env(ECO_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "eco: cannot read $path"
  }
}

# Load the route result
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE_SDC).sdc
set block [ord::get_db_block]
set db [ord::get_db]
if {[odb::dbBoolProperty_find $block llr_eco_result] ne "NULL"} {
  error "eco: $source.odb is itself an ECO result"
}

# Run the route stage's own hook
# For the top it checks the keep-out's blockages, sets the layer adjustment
# and makes detailed_placement give new cells the fence they stand in.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Extract and annotate every corner
# Extraction runs in an openroad process of its own, because
# extract_parasitics rewrites the wires of the database it reads (in this
# session on the partition it left the router 335,346 violations). ASAP7 has
# one set of extraction rules, so every corner reads the same SPEF.
proc eco_extract {database} {
  set spef $::env(OBJECTS_DIR)/$::env(ECO_RESULT).spef
  set script $::env(OBJECTS_DIR)/$::env(ECO_RESULT)_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  file delete $spef
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract $source.odb

# Read the tree stage's constraints again
# Port budgets count from the top registers' mean clock arrival, which the
# SDC measures on the extracted tree as it is read. The tree stage lines that
# mean up with the mean over the partitions' registers (cts_after.tcl), so
# that this view and flat timing count from nearly the same arrival.
set ::clock_tree_built 1
source $::env(ECO_SDC)

# Time the function mode with scan_en free, as the top's tree stage does
# scan_en and test_mode act only in scan modes at 10 ns, where sign-off times
# them: test_mode is held at 0, and paths from scan_en get eleven functional
# periods of setup with their hold check at the launch edge.
if {$::env(ECO_FUNCTION_MODE)} {
  set_case_analysis 0 [get_ports test_mode]
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# Check removal from the asynchronous reset as the scan shift mode does
# The flow SDC drops the hold check from rst_n. In the shift mode the tester
# drives rst_n in step with clk at a minimum input delay of 0, and sign-off
# checks removal at the two flops of the reset synchronizer, which sit later
# on the tree than the mean (-20.2 ps at FF on the route of run fifth_pass).
# The ECO checks it, so that hold repair delays rst_n into those flops.
if {$::env(ECO_SHIFT_REMOVAL)} {
  unset_path_exceptions -hold -from [get_ports rst_n]
  set removal [llength [find_timing_paths -path_delay min -from [get_ports rst_n] -group_path_count 10]]
  if {$removal == 0} {
    error "eco: no removal path from rst_n once its hold exception is unset"
  }
  utl::info FLW 951 "eco: removal from rst_n checked on $removal paths"
}
set_propagated_clock [all_clocks]

# Report slack at each corner
proc eco_report {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    utl::info FLW 947 [format "eco: %s, corner %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
      $stage $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  utl::info FLW 952 "eco: $stage, [sta::max_slew_violation_count] pins over their slew limit"
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Report the west and east port paths
proc eco_port_report {stage} {
  set inputs [get_ports -filter "direction == input" {sym* harq_*}]
  set outputs [get_ports -filter "direction == output" {sym* harq_*}]
  set clock [get_clocks clk]
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach {label type} {"input setup" max "input hold" min "output setup" max "output hold" min} {
      if {[string match input* $label]} {
        set ends [find_timing_paths -path_delay $type -from $inputs -to $clock -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $type -from $clock -to $outputs -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        error "eco: no $label path at corner $corner"
      }
      set worst ""
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
        }
      }
      lappend figures [format "%s %.1f ps (%s to %s)" $label {*}$worst]
    }
    utl::info FLW 967 "eco: $stage, corner $corner: [join $figures {, }]"
  }
}

eco_report before
eco_port_report before

# Take out the fillers
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Swap the cells of failing paths to SLVT in place
# A swap between threshold flavours keeps the footprint and the pins, so the
# nets keep their routes and their extracted parasitics, while the resizer's
# own swaps drop the wires of every net on the cell (on the partition, setup
# went from +14.7 ps after repair to -7.8 ps once those nets were routed
# again). The walk along each path stops at its launching register, so that
# the clock tree keeps its cells.
set setup_margin $::env(ECO_SETUP_MARGIN)
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        break
      }
      if {![$pin is_driver]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        break
      }
      dict set candidates [$inst getName] [$master getName]
    }
  }
  set count 0
  dict for {name master} $candidates {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast] || [$db findMaster $fast] eq "NULL"
        || [[$block findInst $name] isDoNotTouch]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $fast]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    replace_cell $name $fast
    incr count
  }
  utl::info FLW 948 "eco: round $round, [dict size $candidates] cells on paths under $setup_margin ps, $count swapped to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Count the SLVT share
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match FILLER* $name] && ![string match TAPCELL* $name]} {
    incr standard
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
utl::info FLW 949 [format "eco: %d cells swapped to SLVT in place, SLVT share %.2f%% of %d cells" \
  $swapped [expr {100.0 * $slvt / $standard}] $standard]
report_worst_slack -max -digits 1

# Record every cell and connection
proc eco_net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  lsort $pins
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[eco_signal $net]} {
    dict set connections [$net getName] [eco_net_pins $net]
  }
}

# Start incremental global routing as the route stage does
# Each incremental call resets the congestion setting, so -allow_congestion
# is passed again when the route stage had it.
set incremental_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental_args -allow_congestion
}
log_cmd global_route -start_incremental {*}$incremental_args

# Name the new cell that drives a pin
# insert_buffer appends a number to the name that it is given.
proc eco_new_driver {pin master} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "eco: [get_full_name $pin] has [llength $drivers] drivers after insert_buffer"
  }
  set cell [get_cells -of_objects $drivers]
  if {[get_property $cell ref_name] ne $master} {
    error "eco: [get_full_name $pin] is driven by [get_full_name $cell], not by a new $master"
  }
  get_full_name $cell
}

# List the pins near their slew limit on the extracted parasitics
# repair_design judges slew on its own estimate of each net, which leaves out
# the wire's degradation at the far pins: on the route of run fifth_pass it
# found 13 nets, while the extraction put 44 pins over the 320 ps limit at SS,
# most of them at the far end of an 81-pin net driven by a BUFx16f.
set slew_margin $::env(ECO_SLEW_MARGIN)
sta::redirect_string_begin
report_check_types -max_slew -max_count 100000 -digits 3 -no_line_splits
set text [sta::redirect_string_end]
set slew_pins {}
set rows 0
set last_slack ""
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
         $line -> pin limit slew slack]} {
    incr rows
    set last_slack $slack
    if {$slack < $slew_margin} {
      lappend slew_pins $pin
    }
  }
}
if {$rows == 0} {
  error "eco: no pin read from the slew report"
}
if {$rows >= 100000 && $last_slack < $slew_margin} {
  error "eco: the slew report stops at 100000 pins, all within the margin"
}

# Buffer them
# When the driver's own pin is among them, a buffer next to the driver takes
# all of the net's loads; otherwise a buffer at the centre of the listed
# pins takes those pins.
set slew_buffer [lindex [get_lib_cells */$::env(ECO_SLEW_BUFFER)] 0]
if {$slew_buffer eq ""} {
  error "eco: no buffer cell $::env(ECO_SLEW_BUFFER) in the libraries"
}
set slew_nets [dict create]
foreach name [lsort -unique $slew_pins] {
  dict lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}
set microns [$block getDbUnitsPerMicron]
set slew_index 0
dict for {net_name names} $slew_nets {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 953 "eco: net $net_name has [llength $drivers] drivers, its slew is left as it is"
    continue
  }
  set driver [get_full_name $drivers]
  set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_full_name $pin}]
  if {$driver in $names} {
    set targets $loads
    set anchor [list $driver]
  } else {
    set targets [lmap name $names {expr {$name in $loads ? $name : [continue]}}]
    set anchor $targets
  }
  if {[llength $targets] == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach name $anchor {
    set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $anchor] / $microns}]
  set y [expr {$y / [llength $anchor] / $microns}]
  incr slew_index
  insert_buffer -buffer_cell $slew_buffer -net $net_name -load_pins [get_pins $targets] \
    -location [list $x $y] -buffer_name eco_slew_$slew_index -net_name eco_slew_net_$slew_index
  set buffer [eco_new_driver [get_pins [lindex $targets 0]] [get_name $slew_buffer]]
  utl::info FLW 954 [format "eco: net %s, %d of %d loads behind buffer %s at (%.1f, %.1f)%s" \
    $net_name [llength $targets] [llength $loads] $buffer $x $y \
    [expr {$driver in $names ? ", next to its driver" : ""}]]
}
utl::info FLW 955 "eco: [dict size $slew_nets] nets with pins within $slew_margin ps of their slew limit, $slew_index buffers inserted"

# Repair setup without buffers
# The resizer judges buffering and buffer removal on the global router's
# route of a net, which a net routed in detail has none of, so setup repair
# stopped with RSZ-0074 at the first such move.
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -verbose

# Hold the top's side of each partition input to its budget
# Flat timing splits every path into a partition at the partition's pin by
# the budgets of constraints/llr_carrier/budgets.tcl, counted from the mean
# clock arrival at that partition's registers, taken midway between early and
# late. The flow times the top against the budget view only up to the tree;
# from the tree on it links the real views, which show the partition side's
# spare time, so nothing held the top's side. In run ninth_pass flat timing
# read cfg_grant of u_carrier2 at 297.0 of 280 ps at SS (an SDFHx1 and an
# INVx1 drove the wire from the east column), and sym_* of u_carrier0 and
# u_carrier1 changing 4.2 and 1.6 ps before their minimum of 0 at FF.
# Here the reference is the partition clock pin's arrival, late at SS and
# early at FF and brought to midway by the derates of the flow SDC (1.05 and
# 0.95), plus the partition's mean register arrival midway, under the
# transition at the pin (make top-abstract). Counted from an ideal edge at the
# pin and with the derates alone, the reference of run ninth_pass lay 14 ps
# before flat timing's at FF: the ECO read sym_i[6] of u_carrier0 9.8 ps above
# its minimum where flat timing read it 4.2 ps below. A pin
# within ECO_BUDGET_MARGIN ps of its maximum gets each cell of its worst path,
# from the pin back to the launching register, one drive strength up, for at
# most four rounds. A pin within the margin of its minimum gets a delay cell
# of its own in the hold repair below, which holds it to the margin.
source $::env(TOP_FLOW)/cts_report.tcl
source $::env(ECO_BUDGETS)
set budget_margin $::env(ECO_BUDGET_MARGIN)
set budget_late_derate 1.05
set budget_early_derate 0.95

# Budget {min max} of a partition input port, by the first pattern that matches
proc eco_input_budget {port} {
  foreach {pattern budget} $::input_budget {
    if {[string match $pattern $port]} {
      return $budget
    }
  }
  error "eco: no input budget for partition port $port"
}

# Midway reference arrivals of a partition instance at SS and FF
proc eco_budget_reference {inst} {
  set clock_pin [get_pins $inst/clk]
  list [expr {[get_property $clock_pin arrival_max_rise] / $::budget_late_derate
              + [llr_carrier_arrival_under slow all_mid [get_property $clock_pin slew_max_rise]]}] \
       [expr {[get_property $clock_pin arrival_min_rise] / $::budget_early_derate
              + [llr_carrier_arrival_under fast all_mid [get_property $clock_pin slew_min_rise]]}]
}

# Top side of one partition input: name, setup share, budget max, hold margin
proc eco_budget_row {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  lassign [eco_budget_reference $inst] late early
  lassign [eco_input_budget [get_property $pin lib_pin_name]] minimum maximum
  set max_arrival -1e30
  set min_arrival 1e30
  foreach rise_fall {rise fall} {
    set value [get_property $pin arrival_max_$rise_fall]
    if {$value ne "" && [string is double -strict $value]} {
      set max_arrival [expr {max($max_arrival, $value)}]
    }
    set value [get_property $pin arrival_min_$rise_fall]
    if {$value ne "" && [string is double -strict $value]} {
      set min_arrival [expr {min($min_arrival, $value)}]
    }
  }
  if {$max_arrival < -1e29 || $min_arrival > 1e29} {
    error "eco: no arrival at partition pin [get_full_name $pin]"
  }
  list [get_full_name $pin] [expr {$max_arrival - $late}] $maximum [expr {$min_arrival - $early - $minimum}]
}

# Every function-mode partition input with a budget
# Supply, reset, scan and test inputs are left out: rst_n is bounded by its
# own maximum delay, and the others act only in scan modes.
proc eco_budget_pins {} {
  set pins {}
  foreach pin [get_pins u_carrier*/* -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {VDD VSS clk rst_n scan_en test_mode} || [string match {scan_in*} $port]} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] < 4 * 50} {
    error "eco: only [llength $pins] budgeted partition inputs found"
  }
  return $pins
}

proc eco_budget_table {} {
  lmap pin [eco_budget_pins] {eco_budget_row $pin}
}

proc eco_budget_report {stage} {
  foreach cell [get_cells u_carrier*] {
    set inst [get_full_name $cell]
    set clock_pin [get_pins $inst/clk]
    lassign [eco_budget_reference $inst] late early
    utl::info FLW 977 [format "eco: %s, %s registers midway at %.1f ps at SS and %.1f ps at FF, pin transition %.1f and %.1f ps" \
      $stage $inst $late $early [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_min_rise]]
  }
  set worst_setup ""
  set worst_hold ""
  foreach row [eco_budget_table] {
    lassign $row name share maximum hold
    if {$worst_setup eq "" || $maximum - $share < [lindex $worst_setup 0]} {
      set worst_setup [list [expr {$maximum - $share}] $name $share $maximum]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $name]
    }
  }
  utl::info FLW 970 [format "eco: %s, partition inputs: setup room %.1f ps (%s, %.1f of %.1f ps), hold margin %.1f ps (%s)" \
    $stage {*}$worst_setup {*}$worst_hold]
}

# Next drive strength of a cell with the same function and flavour
proc eco_stronger {master} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> stem size tail]} {
    return ""
  }
  foreach bigger {2 3 4 5 6 8 10 11 12 13 16} {
    if {$bigger <= $size} {
      continue
    }
    set name $stem$bigger$tail
    if {[$::db findMaster $name] eq "NULL"} {
      continue
    }
    # A pattern that bars the cell itself, such as SDF* for the scan flops
    # that scan_swap.tcl puts in, does not bar its stronger sizes.
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name] && ![string match $pattern $master]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $name
    }
  }
  return ""
}

eco_budget_report before
set budget_resized 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach row [eco_budget_table] {
    lassign $row name share maximum
    if {$share <= $maximum - $budget_margin} {
      continue
    }
    set ends [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "eco: no setup path through $name"
    }
    set cells {}
    set started 0
    foreach pin [[[lindex $ends 0] path] pins] {
      if {[get_full_name $pin] eq $name} {
        set started 1
        continue
      }
      if {!$started || [$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        break
      }
      lappend cells $inst
      if {[[$inst getMaster] isSequential]} {
        break
      }
    }
    set changed {}
    foreach inst $cells {
      set stronger [eco_stronger [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        replace_cell [$inst getName] $stronger
        lappend changed "[$inst getName] to $stronger"
        incr count
      }
    }
    utl::info FLW 971 [format "eco: round %d, %s at %.1f of %.1f ps: %s" $round $name $share $maximum \
      [expr {[llength $changed] ? [join $changed {, }] : "no cell left to size up"}]]
  }
  incr budget_resized $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 972 "eco: $budget_resized cells sized up on partition inputs over their budget"

# Pins under their minimum join the hold repair's endpoints
set budget_hold_pins [dict create]
foreach row [eco_budget_table] {
  lassign $row name share maximum hold
  if {$hold < $budget_margin} {
    dict set budget_hold_pins $name [get_pins $name]
  }
}
utl::info FLW 973 "eco: [dict size $budget_hold_pins] partition inputs within $budget_margin ps of their minimum"

# Repair hold at each endpoint
# The resizer's hold repair puts a delay cell where one serves the most
# endpoints and times its new net without wires: on the route of run
# fifth_pass it put an HB4xp67 in front of the load enable of 7 combiner
# output registers, which came back from routing with 207 ps of delay and
# left them 54 to 61 ps short of setup. Here each endpoint under
# ECO_HOLD_MARGIN ps of hold slack at some corner gets the smallest of
# HB1xp67 to HB4xp67 that brings it to the margin, in front of its own pin,
# while its setup slack is at least ECO_HOLD_SETUP_MARGIN ps. Where HB4xp67
# is not enough, a later round puts a second cell in front of the first. The
# shared list bars HB cells with every *xp* cell, and they are freed here only.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
set hold_masters {}
foreach size {1 2 3 4} {
  set cell [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_R] 0]
  if {$cell eq ""} {
    error "eco: no HB${size}xp67_ASAP7_75t_R in the libraries"
  }
  lappend hold_masters [get_name $cell]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Worst slack at a pin over every clock
proc eco_endpoint_slack {pin min_max} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

set hold_index 0
set hold_skipped [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [lindex [[$path_end path] pins] 0]
    dict set endpoints [get_full_name $pin] $pin
  }

  # The path ends of the search above are gone once timing is queried again
  set count 0
  dict for {name pin} $endpoints {
    if {[dict exists $hold_skipped $name]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      dict set hold_skipped $name "a port"
      continue
    }
    set setup [eco_endpoint_slack $pin max]
    if {$setup < $hold_setup_margin} {
      dict set hold_skipped $name [format "setup slack %.1f ps" $setup]
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    incr hold_index
    set buffer eco_hold_$hold_index
    insert_buffer -buffer_cell [lindex $hold_masters 0] -load_pins $pin -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    set buffer [eco_new_driver $pin [lindex $hold_masters 0]]
    foreach master $hold_masters {
      if {$master ne [lindex $hold_masters 0]} {
        replace_cell $buffer $master
      }
      set slack [eco_endpoint_slack $pin min]
      if {$slack >= $hold_margin} {
        break
      }
    }
    utl::info FLW 956 [format "eco: round %d, %s in front of %s, hold slack %.1f ps, setup slack %.1f ps before it" \
      $round $master $name $slack $setup]
    incr count
  }
  utl::info FLW 957 "eco: round $round, [dict size $endpoints] endpoints under $hold_margin ps of hold slack, $count delay cells inserted"
  if {$count == 0} {
    break
  }
}
dict for {name reason} $hold_skipped {
  utl::warn FLW 958 "eco: hold at $name left as it is: $reason"
}

# Delay the partition inputs under their minimum
# Each gets the smallest delay cell that brings it to the margin, 1 um outside
# the partition's edge at its pin. Placed on the pin itself, inside the
# partition's outline, the cells were moved off it toward the partition's
# origin, which stands for the load: in the first build with this step the
# delay cells of u_carrier0 and u_carrier1 ended 25 um west of their pins, at
# x = 1.2 to 2.5 um, and sym_q[14] of u_carrier1 took 233.4 ps of its 230 ps
# at SS once routed.
set budget_delays 0
dict for {name pin} $budget_hold_pins {
  set term [sta::sta_to_db_pin $pin]
  set box [$term getBBox]
  set edge [[$term getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$edge yMin]} {
    set y [expr {[$edge yMin] - $microns}]
  } elseif {[$box yMax] >= [$edge yMax]} {
    set y [expr {[$edge yMax] + $microns}]
  } elseif {[$box xMin] <= [$edge xMin]} {
    set x [expr {[$edge xMin] - $microns}]
  } elseif {[$box xMax] >= [$edge xMax]} {
    set x [expr {[$edge xMax] + $microns}]
  } else {
    error "eco: partition pin $name lies on no edge of its partition"
  }
  incr hold_index
  set buffer eco_hold_$hold_index
  insert_buffer -buffer_cell [lindex $hold_masters 0] -load_pins $pin \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name $buffer -net_name ${buffer}_net
  utl::info FLW 978 [format "eco: delay cell for %s at (%.2f, %.2f) um, pin at (%.2f, %.2f) um" $name \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
  set buffer [eco_new_driver $pin [lindex $hold_masters 0]]
  foreach master $hold_masters {
    if {$master ne [lindex $hold_masters 0]} {
      replace_cell $buffer $master
    }
    lassign [eco_budget_row $pin] -> share maximum margin
    if {$margin >= $budget_margin} {
      break
    }
  }
  utl::info FLW 974 [format "eco: %s in front of partition input %s, hold margin %.1f ps, setup share %.1f of %.1f ps" \
    $master $name $margin $share $maximum]
  if {$share > $maximum - $budget_margin} {
    utl::warn FLW 975 [format "eco: partition input %s now takes %.1f of its %.1f ps" $name $share $maximum]
  }
  incr budget_delays
}
utl::info FLW 976 "eco: $budget_delays delay cells in front of partition inputs"
eco_budget_report repaired
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
eco_port_report repaired

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
# A resized cell whose new master has the same pin shapes, on the same spot,
# leaves its nets' routes valid.
proc eco_pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

set inserted 0
set resized 0
set moved 0
set touched [dict create]
set footprints {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $masters $name]} {
    incr inserted
  } elseif {[dict get $masters $name] ne [$master getName]} {
    incr resized
    set old [$db findMaster [dict get $masters $name]]
    if {[dict get $places $name] eq $place && [eco_pin_shapes $old] eq [eco_pin_shapes $master]} {
      continue
    }
  } elseif {[dict get $places $name] ne $place} {
    incr moved
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - $site_width}] [$box yMin] \
    [expr {[$box xMax] + $site_width}] [$box yMax]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [eco_signal $net]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $inserted)}]
foreach net [$block getNets] {
  if {[eco_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [eco_net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
utl::info FLW 940 "eco: $inserted cells inserted, $resized resized, $removed removed, $moved moved"

# Take in the small nets that run over new and moved cells
# The legalizer puts a cell where other nets' wires may run on M1 and M2,
# and the router keeps those wires in its first passes: on the partition one
# short between a three-pin net on M2 and an upsized cell's own net stayed
# for 30 passes. Larger nets stay routed, because fanout and scan enable nets
# of 47 to 76 pins unrouted as well came back with 25 violations that three
# attempts did not clear.
set small_net_pins 4
set over 0
foreach net [eco_nets_over $footprints 2 $small_net_pins] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr over
  }
}
utl::info FLW 950 "eco: $over untouched nets of at most $small_net_pins pins run over [llength $footprints] new or moved cells"

# Unroute the touched nets
set unrouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 941 "eco: [dict size $touched] nets changed, $unrouted of them still had wires"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_RESULT)_congestion.rpt

# Route them and stop on any violation left
lassign [eco_route $::env(ECO_RESULT) $::env(ECO_ROUTE_ATTEMPTS) $::env(ECO_ROUTE_ITERATIONS) $small_net_pins] \
  violations drc_report
if {$violations > 0} {
  error "eco: detailed routing left $violations violations (see $drc_report), no result written"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets, no result written"
}

# Report antenna violations
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_RESULT)_antennas.log]
utl::info FLW 944 "eco: $antenna_nets nets break an antenna rule"

# Fill the rows again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Report slack on a new extraction
set routed $::env(OBJECTS_DIR)/$::env(ECO_RESULT)_routed.odb
write_db $routed
eco_extract $routed
eco_report after

eco_port_report after
eco_budget_report after

# Mark and write the result
# Each file is written under a temporary name and renamed, so that an
# interrupted run leaves no result that the finish stage could take. The SDC
# is the source's own, because the ECO changes no constraint.
odb::dbBoolProperty_create $block llr_eco_result 1
file copy -force $source_sdc $result.sdc.part
write_db $result.odb.part
file rename -force $result.sdc.part $result.sdc
file rename -force $result.odb.part $result.odb
utl::info FLW 945 "eco: wrote $result.odb"
