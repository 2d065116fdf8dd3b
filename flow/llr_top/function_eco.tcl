# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_route.tcl

# Check the settings
foreach name {FUNCTION_START FUNCTION_START_SDC FUNCTION_EDITS FUNCTION_RESULT FUNCTION_ROUTE_ITERATIONS
              FUNCTION_ROUTE_ATTEMPTS FILL_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "function_eco: $name is not set"
  }
}
set result $::env(RESULTS_DIR)/$::env(FUNCTION_RESULT)
file delete $result.odb $result.sdc $result.v $result.odb.part $result.sdc.part
foreach path [list $::env(RESULTS_DIR)/$::env(FUNCTION_START) $::env(RESULTS_DIR)/$::env(FUNCTION_START_SDC) \
                $::env(FUNCTION_EDITS)] {
  if {![file readable $path]} {
    error "function_eco: cannot read $path"
  }
}

# Load release 1.0's final database
load_design $::env(FUNCTION_START) $::env(FUNCTION_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Run the route stage's own hook
# It checks the keep-out's blockages, sets the layer adjustment and makes
# detailed_placement give new cells the fence they stand in.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Take out the fillers
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Record every cell and connection
proc function_net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  lsort $pins
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[eco_signal $net]} {
    dict set connections [$net getName] [function_net_pins $net]
  }
}

# Start incremental global routing before any edit
# The global router learns of changed nets only from the edits made after
# this call: a port with no load at the start (harq_in_tlast) got no guides
# when it was connected before it.
set incremental_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental_args -allow_congestion
}
log_cmd global_route -start_incremental {*}$incremental_args

# Index cells and nets by their names as the netlist spells them
# The database escapes the brackets of a name that is not a bus bit.
proc function_plain {name} {
  string map {\\ {}} $name
}

proc function_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [function_plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [function_plain [$net getName]] $net
}

proc function_cell {name} {
  if {![dict exists $::cells $name]} {
    error "function_eco: no cell $name in the database"
  }
  dict get $::cells $name
}

proc function_net {name} {
  if {![dict exists $::nets $name]} {
    error "function_eco: no net $name in the database"
  }
  dict get $::nets $name
}

# Find the net behind a reference of the edit list
set ties 0
proc function_reference {reference} {
  set block [ord::get_db_block]
  set fields [split $reference :]
  switch -- [lindex $fields 0] {
    db - new {
      return [function_net [join [lrange $fields 1 end] :]]
    }
    port {
      lassign $fields kind port index
      set term [$block findBTerm "$port\[$index\]"]
      if {$term eq "NULL"} {
        set term [$block findBTerm $port]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "function_eco: no net on port $port\[$index\]"
      }
      if {[$term getIoType] ne "INPUT"} {
        return [$term getNet]
      }

      # Buffer an input port at its pin, as the flow buffers every input
      set name [$term getName]
      if {![dict exists $::input_buffers $name]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco_input_[dict size $::input_buffers]"]
        set net [odb::dbNet_create $block "eco_input_[dict size $::input_buffers]"]
        [$buffer findITerm A] connect [$term getNet]
        [$buffer findITerm Y] connect $net
        set box [$term getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend ::added_cells $buffer
        dict set ::pin_placed [$buffer getName] 1
        dict set ::input_buffers $name $net
      }
      return [dict get $::input_buffers $name]
    }
    pin {
      lassign $fields kind cell pin index
      set net [[[function_cell $cell] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "function_eco: $cell/$pin has no net"
      }
      return $net
    }
    const {
      # Give each constant input a tie cell of its own
      set master [expr {[lindex $fields 1] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      incr ::ties
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie$::ties"]
      set net [odb::dbNet_create $block "eco_tie$::ties"]
      [$tie findITerm [expr {[lindex $fields 1] eq "1" ? "H" : "L"}]] connect $net
      lappend ::added_cells $tie
      return $net
    }
    default {
      error "function_eco: cannot read reference $reference"
    }
  }
}

# Apply the edits
# Each new flop becomes the scan twin of its flavour (SDFHx1), as every flop
# of the top is, and joins a chain after the register whose clock leaf it
# takes.
set added_cells {}
set input_buffers [dict create]
set pin_placed [dict create]
set clock_references [dict create]
set scan_flops {}
set removed 0
set renamed 0
set edits [open $::env(FUNCTION_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      dict set nets $name [odb::dbNet_create $block $name]
    }
    inst {
      lassign $fields kind name master
      if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        set master SDFHx1_ASAP7_75t_$flavour
      }
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} {
        error "function_eco: no master $master"
      }
      set inst [odb::dbInst_create $block $master_object [function_escaped $name]]
      if {$inst eq "NULL"} {
        error "function_eco: cannot create $name"
      }
      dict set cells $name $inst
      lappend added_cells $inst
    }
    conn {
      lassign $fields kind cell pin reference
      set term [[function_cell $cell] findITerm $pin]
      if {$term eq "NULL"} {
        error "function_eco: $cell has no pin $pin"
      }
      $term connect [function_reference $reference]
    }
    undrive {
      set net [function_net [lindex $fields 1]]
      set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $drivers] != 1} {
        error "function_eco: net [lindex $fields 1] has [llength $drivers] drivers"
      }
      [lindex $drivers 0] disconnect
    }
    reconnect {
      lassign $fields kind cell pin index reference
      set term [[function_cell $cell] findITerm $pin]
      $term disconnect
      $term connect [function_reference $reference]
    }
    port {
      lassign $fields kind port index reference
      set term [$block findBTerm "$port\[$index\]"]
      set old [$term getNet]
      set drivers [lmap item [$old getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}]
      foreach driver $drivers {
        $driver disconnect
        $driver connect [function_reference $reference]
      }
    }
    rename {
      lassign $fields kind old new
      [function_cell $old] rename [function_escaped $new]
      dict set cells $new [function_cell $old]
      dict unset cells $old
      incr renamed
    }
    clock {
      lassign $fields kind cell reference
      [[function_cell $cell] findITerm CLK] connect [[[function_cell $reference] findITerm CLK] getNet]
      dict set clock_references $cell $reference
    }
    scan {
      lappend scan_flops [lindex $fields 1]
    }
    remove {
      odb::dbInst_destroy [function_cell [lindex $fields 1]]
      dict unset cells [lindex $fields 1]
      incr removed
    }
    default {
      error "function_eco: cannot read edit '$line'"
    }
  }
}
close $edits
utl::info FLW 980 "function_eco: [llength $added_cells] cells added, $removed removed, $renamed registers renamed"

# Stitch the new flops into the chain after their clock reference
set after [dict create]
foreach name $scan_flops {
  set flop [function_cell $name]
  set reference [function_cell [dict get $clock_references $name]]
  if {[dict exists $after $reference]} {
    set reference [dict get $after $reference]
  }
  set scan_out [[$reference findITerm QN] getNet]
  set successors [lmap term [$scan_out getITerms] {expr {[[$term getMTerm] getName] eq "SI" ? $term : [continue]}}]
  if {[llength $successors] != 1} {
    error "function_eco: [$reference getName] feeds [llength $successors] scan inputs"
  }
  [$flop findITerm SE] connect [[[function_cell [dict get $clock_references $name]] findITerm SE] getNet]
  [$flop findITerm SI] connect $scan_out
  [lindex $successors 0] disconnect
  [lindex $successors 0] connect [[$flop findITerm QN] getNet]
  dict set after [function_cell [dict get $clock_references $name]] $flop
}
utl::info FLW 981 "function_eco: [llength $scan_flops] flops stitched into the scan chains"

# Remove the nets that the edits left without pins
set emptied 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
utl::info FLW 982 "function_eco: $emptied nets left without pins removed"

# Place each new cell at the middle of the cells it connects to
# Nets of more than 16 pins (clock leaves, scan enable, reset) say little
# about place and are left out. Input buffers stand at their pins.
foreach inst $added_cells {
  if {[dict exists $pin_placed [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "function_eco: [$inst getName] has no placed neighbour"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set fenced 0
foreach inst $added_cells {
  if {[$inst getGroup] ne "NULL"} {
    incr fenced
  }
}
utl::info FLW 983 "function_eco: $fenced of [llength $added_cells] new cells stand in a fence"

# Find the nets whose pins changed or moved
set touched [dict create]
set footprints {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    incr moved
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
foreach net [$block getNets] {
  if {[eco_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [function_net_pins $net])} {
    dict set touched [$net getName] 1
  }
}
utl::info FLW 984 "function_eco: $moved cells of release 1.0 moved, [dict size $touched] nets changed"

# Take in the small nets that run over the new cells
set small_net_pins 4
set over 0
foreach net [eco_nets_over $footprints 2 $small_net_pins] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr over
  }
}
utl::info FLW 985 "function_eco: $over untouched nets of at most $small_net_pins pins run over new cells"

# Route the changed nets only
set unrouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 986 "function_eco: [dict size $touched] nets to route, $unrouted of them had wires"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(FUNCTION_RESULT)_congestion.rpt
lassign [eco_route $::env(FUNCTION_RESULT) $::env(FUNCTION_ROUTE_ATTEMPTS) $::env(FUNCTION_ROUTE_ITERATIONS) \
  $small_net_pins] violations drc_report
if {$violations > 0} {
  error "function_eco: detailed routing left $violations violations (see $drc_report), no result written"
}
if {![design_is_routed]} {
  error "function_eco: the design has unrouted nets, no result written"
}

# Fill the rows again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the result as a route result
# The timing ECO follows on it and takes no ECO result, so the mark that
# release 1.0's timing ECO left is cleared: this database has new logic that
# no timing ECO has seen.
set mark [odb::dbBoolProperty_find $block llr_eco_result]
if {$mark ne "NULL"} {
  odb::dbProperty_destroy $mark
}
file copy -force $::env(RESULTS_DIR)/$::env(FUNCTION_START_SDC) $result.sdc.part
write_verilog $result.v -remove_cells [find_physical_only_masters]
write_db $result.odb.part
file rename -force $result.sdc.part $result.sdc
file rename -force $result.odb.part $result.odb
utl::info FLW 987 "function_eco: wrote $result.odb"
