# Slew ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_route.tcl

# Check the settings
foreach name {SLEW_SOURCE SLEW_RESULT SLEW_SDC SLEW_BUFFER SLEW_ROUTE_ITERATIONS SLEW_ROUTE_ATTEMPTS
              CORNERS FILL_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_USE_CELLS RCX_RULES
              OPENROAD_EXE NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_slew: $name is not set"
  }
}

# Remove an earlier result
set result $::env(RESULTS_DIR)/$::env(SLEW_RESULT)
file delete $result.odb $result.sdc $result.odb.part $result.sdc.part

# Load the timing ECO's result
set source $::env(RESULTS_DIR)/$::env(SLEW_SOURCE)
foreach path [list $source.odb $source.sdc $::env(SLEW_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "eco_slew: cannot read $path"
  }
}
load_design $::env(SLEW_SOURCE).odb $::env(SLEW_SOURCE).sdc
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block llr_eco_result] eq "NULL"} {
  error "eco_slew: $source.odb is not a result of the timing ECO"
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Extract and annotate every corner
# As in eco.tcl, extraction runs in a process of its own, because it rewrites
# the wires of the database that it reads.
proc slew_extract {database} {
  set spef $::env(OBJECTS_DIR)/$::env(SLEW_RESULT).spef
  set script $::env(OBJECTS_DIR)/$::env(SLEW_RESULT)_extract.tcl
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
slew_extract $source.odb
set ::clock_tree_built 1
source $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# List the pins over their slew limit
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count > 0 && [llength $pins] == 0} {
    error "eco_slew: $count pins over their slew limit, none read from the report"
  }
  lsort -unique $pins
}

proc slew_report {stage} {
  puts "eco_slew: $stage, worst slack over the corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::info FLW 982 "eco_slew: $stage, [sta::max_slew_violation_count] pins over their slew limit"
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

slew_report before
set pins [slew_pins]
if {[llength $pins] == 0} {
  utl::info FLW 983 "eco_slew: no pin over its slew limit, the timing ECO's result is kept"
} else {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  set incremental_args {}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend incremental_args -allow_congestion
  }
  log_cmd global_route -start_incremental {*}$incremental_args

  # Repeat each long net halfway to its far pins
  # A net whose far pins are over the limit keeps its driver and takes a
  # buffer midway between the driver and those pins, which then drives them.
  # A driver that is itself over the limit gets a buffer next to it for all
  # of its loads.
  set buffer_cell [lindex [get_lib_cells */$::env(SLEW_BUFFER)] 0]
  if {$buffer_cell eq ""} {
    error "eco_slew: no buffer cell $::env(SLEW_BUFFER) in the libraries"
  }
  set microns [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $pins {
    dict lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set touched [dict create]
  set index 0
  dict for {net_name names} $nets {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "eco_slew: net $net_name has [llength $drivers] drivers"
    }
    set driver [get_full_name $drivers]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_full_name $pin}]
    set driver_box [[[sta::sta_to_db_pin $drivers] getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $microns}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $microns}]
    if {$driver in $names} {
      set targets $loads
      set x $driver_x
      set y $driver_y
    } else {
      set targets [lmap name $names {expr {$name in $loads ? $name : [continue]}}]
      set x 0.0
      set y 0.0
      foreach name $targets {
        set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      }
      set x [expr {($x / [llength $targets] + $driver_x) / 2}]
      set y [expr {($y / [llength $targets] + $driver_y) / 2}]
    }
    incr index
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [get_pins $targets] \
      -location [list $x $y] -buffer_name eco_repeat_$index -net_name eco_repeat_net_$index
    utl::info FLW 984 [format "eco_slew: net %s, %d of %d loads behind a buffer at (%.1f, %.1f)" \
      $net_name [llength $targets] [llength $loads] $x $y]
    dict set touched $net_name 1
  }

  # Legalize only the new buffers
  set locked {}
  set footprints {}
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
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
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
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
  }

  # Unroute the changed nets and the small nets over the new buffers
  set small_net_pins 4
  foreach net [eco_nets_over $footprints 2 $small_net_pins] {
    dict set touched [$net getName] 1
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 985 "eco_slew: $index buffers inserted, [dict size $touched] nets routed again"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(SLEW_RESULT)_congestion.rpt

  # Route them and stop on any violation left
  lassign [eco_route $::env(SLEW_RESULT) $::env(SLEW_ROUTE_ATTEMPTS) $::env(SLEW_ROUTE_ITERATIONS) $small_net_pins] \
    violations drc_report
  if {$violations > 0} {
    error "eco_slew: detailed routing left $violations violations (see $drc_report), no result written"
  }
  if {![design_is_routed]} {
    error "eco_slew: the design has unrouted nets, no result written"
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # Check slew and slack on a new extraction
  set routed $::env(OBJECTS_DIR)/$::env(SLEW_RESULT)_routed.odb
  write_db $routed
  slew_extract $routed
  slew_report after
  if {[sta::max_slew_violation_count] > 0} {
    error "eco_slew: [sta::max_slew_violation_count] pins still over their slew limit, no result written"
  }
}

# Write the result
file copy -force $source.sdc $result.sdc.part
write_db $result.odb.part
file rename -force $result.sdc.part $result.sdc
file rename -force $result.odb.part $result.odb
utl::info FLW 986 "eco_slew: wrote $result.odb"
