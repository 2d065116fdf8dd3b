# Local cleanup of router violations

source $::env(SCRIPTS_DIR)/load.tcl

# Check the settings
foreach name {CLEAN_SOURCE CLEAN_SOURCE_SDC CLEAN_REPORT CLEAN_RESULT CLEAN_SDC CLEAN_FUNCTION_MODE
              CLEAN_MARGIN CLEAN_PADDING CLEAN_RING CLEAN_DISPLACEMENT CLEAN_NET_PINS CLEAN_ROUTE_ITERATIONS CLEAN_ROUTE_ATTEMPTS
              CORNERS FILL_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT RCX_RULES OPENROAD_EXE NUM_CORES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clean: $name is not set"
  }
}

# Remove an earlier result
set result $::env(RESULTS_DIR)/$::env(CLEAN_RESULT)
file delete $result.odb $result.sdc $result.odb.part $result.sdc.part

# Pick the marker source
# CLEAN_WINDOWS names a file of boxes in um, one "x0 y0 x1 y1" a line, that
# stands in for the router's report. It serves a test on a clean database.
if {[info exists ::env(CLEAN_WINDOWS)] && $::env(CLEAN_WINDOWS) ne ""} {
  set markers $::env(CLEAN_WINDOWS)
  set markers_are_report 0
} else {
  set markers $::env(CLEAN_REPORT)
  set markers_are_report 1
}

# Check the source files
set source $::env(RESULTS_DIR)/$::env(CLEAN_SOURCE).odb
set source_sdc $::env(RESULTS_DIR)/$::env(CLEAN_SOURCE_SDC).sdc
foreach path [list $source $source_sdc $::env(CLEAN_SDC) $::env(RCX_RULES) $markers] {
  if {![file readable $path]} {
    error "clean: cannot read $path"
  }
}

# Load the route result
load_design $::env(CLEAN_SOURCE).odb $::env(CLEAN_SOURCE_SDC).sdc
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
if {[odb::dbBoolProperty_find $block llr_clean_result] ne "NULL"} {
  error "clean: $source is itself a cleanup result"
}

# Read the boxes and the nets of the router's violations
proc clean_violations {report} {
  set boxes {}
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach item [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $item -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                 $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  list $boxes [lsort -unique $nets]
}

# Read the markers
set violation_nets {}
if {$markers_are_report} {
  lassign [clean_violations $markers] boxes violation_nets
  set file [open $markers]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$violations != [llength $boxes]} {
    error "clean: $violations violations but [llength $boxes] boxes in $markers"
  }
  utl::info FLW 960 "clean: $violations violations in $markers"
} else {
  set boxes {}
  set file [open $markers]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4 || [llength [lmap value $line {
          if {[string is double -strict $value]} continue
          set value
        }]] > 0} {
      error "clean: bad box \"$line\" in $markers"
    }
    lappend boxes $line
  }
  close $file
  utl::info FLW 960 "clean: [llength $boxes] boxes in $markers"
}

# Write the result
# The SDC is the route stage's own file, since the cleanup changes no
# constraint. Each file is written under a temporary name and renamed, so that
# an interrupted run leaves no result that the finish stage could take.
proc clean_write {source_sdc result} {
  odb::dbBoolProperty_create [ord::get_db_block] llr_clean_result 1
  file copy -force $source_sdc $result.sdc.part
  write_db $result.odb.part
  file rename -force $result.sdc.part $result.sdc
  file rename -force $result.odb.part $result.odb
  utl::info FLW 961 "clean: wrote $result.odb"
}

# Pass a clean database through unchanged
if {[llength $boxes] == 0} {
  utl::info FLW 962 "clean: no violations, the route result is passed through"
  clean_write $source_sdc $result
  exit 0
}

# Cluster the boxes into windows
# Boxes whose margins overlap share a window, and windows that overlap after
# growing are merged until none do.
set margin [expr {round($::env(CLEAN_MARGIN) * $microns)}]
set windows [lmap box $boxes {
  lassign $box x0 y0 x1 y1
  list [expr {round($x0 * $microns) - $margin}] [expr {round($y0 * $microns) - $margin}] \
    [expr {round($x1 * $microns) + $margin}] [expr {round($y1 * $microns) + $margin}]
}]
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $next]} {incr i} {
      lassign [lindex $next $i] u0 v0 u1 v1
      if {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
        lset next $i [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend next $window
    }
  }
  set windows $next
}
proc clean_box_text {box} {
  global microns
  format "x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {[lindex $box 0] / double($microns)}] [expr {[lindex $box 2] / double($microns)}] \
    [expr {[lindex $box 1] / double($microns)}] [expr {[lindex $box 3] / double($microns)}]
}
foreach window $windows {
  utl::info FLW 963 "clean: window [clean_box_text $window]"
}

# Find the fullest 5 um square in a window
# The square steps by 1 um. Macros, taps and fillers do not count, as in the
# placement records.
proc clean_counted {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]}
}

proc clean_fullest {window} {
  global block microns
  set side [expr {5 * $microns}]
  lassign $window x0 y0 x1 y1
  set x1 [expr {max($x1, $x0 + $side)}]
  set y1 [expr {max($y1, $y0 + $side)}]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[clean_counted $inst] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best 0.0
  set best_at {}
  for {set y $y0} {$y + $side <= $y1} {incr y $microns} {
    for {set x $x0} {$x + $side <= $x1} {incr x $microns} {
      set area 0.0
      foreach cell $cells {
        lassign $cell u0 v0 u1 v1
        set dx [expr {min($u1, $x + $side) - max($u0, $x)}]
        set dy [expr {min($v1, $y + $side) - max($v0, $y)}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area + double($dx) * $dy}]
        }
      }
      set fill [expr {$area / (double($side) * $side)}]
      if {$fill > $best} {
        set best $fill
        set best_at [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
      }
    }
  }
  list $best $best_at
}

proc clean_report_fill {stage} {
  global windows
  foreach window $windows {
    lassign [clean_fullest $window] fill corner
    utl::info FLW 964 [format "clean: %s, window %s: fullest 5 um square %.0f%% at x %.0f um, y %.0f um" \
      $stage [clean_box_text $window] [expr {100 * $fill}] {*}$corner]
  }
}
clean_report_fill before

# Run the route stage's own hook
# For the top it checks the keep-out's blockages and sets the layer
# adjustment that the incremental global routes then use.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Extract a database and annotate every corner
# Extraction runs in an openroad process of its own, because
# extract_parasitics rewrites the wires of the database it reads.
proc clean_extract {database} {
  set spef $::env(OBJECTS_DIR)/$::env(CLEAN_RESULT).spef
  set script $::env(OBJECTS_DIR)/$::env(CLEAN_RESULT)_extract.tcl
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
clean_extract $source

# Read the tree stage's constraints again
# Port budgets count from the registers' mean clock arrival, which the SDC
# measures on the extracted tree as it is read.
set ::clock_tree_built 1
source $::env(CLEAN_SDC)

# Time the function mode with scan_en free, as the top's tree stage does
if {$::env(CLEAN_FUNCTION_MODE)} {
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Report slack at each corner
proc clean_report_timing {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    utl::info FLW 965 [format "clean: %s, corner %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" \
      $stage $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
clean_report_timing before

# Take out the fillers
remove_fillers

# Track moved cells for the incremental global routes
# Each incremental call resets the congestion setting, so -allow_congestion
# is passed again when the route stage had it.
set incremental_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental_args -allow_congestion
}
log_cmd global_route -start_incremental {*}$incremental_args

# Sort the cells into padded, free and locked
set ring [expr {round($::env(CLEAN_RING) * $microns)}]
set padded {}
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set places [$inst getName] [$inst getLocation]
  set box [$inst getBBox]
  set inside 0
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set inside 1
    }
    if {[$box xMax] > $x0 - $ring && [$box xMin] < $x1 + $ring
        && [$box yMax] > $y0 - $ring && [$box yMin] < $y1 + $ring} {
      set near 1
    }
  }
  if {$inside} {
    lappend padded $inst
  } elseif {!$near} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 966 "clean: [llength $padded] cells padded, [expr {[dict size $places] - [llength $padded] - [llength $locked]}] free in the ring, [llength $locked] locked"

# Pad the window cells and legalize
set flow_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set window_padding [expr {$flow_padding + $::env(CLEAN_PADDING)}]
set_placement_padding -global -left $flow_padding -right $flow_padding
foreach inst $padded {
  set_placement_padding -instances [$inst getName] -left $window_padding -right $window_padding
}
log_cmd detailed_placement -max_displacement $::env(CLEAN_DISPLACEMENT)

# Restore the status and padding
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $padded {
  set_placement_padding -instances [$inst getName] -left $flow_padding -right $flow_padding
}
check_placement -verbose

# Measure the moves
set moved {}
set total 0.0
set largest 0.0
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y
  lassign [$inst getLocation] u v
  if {$u != $x || $v != $y} {
    set distance [expr {(abs($u - $x) + abs($v - $y)) / double($microns)}]
    lappend moved $inst
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
  }
}
if {[llength $moved] == 0} {
  error "clean: the legalizer moved no cell, padding $::env(CLEAN_PADDING) sites is too small"
}
utl::info FLW 967 [format "clean: %d cells moved, mean %.2f um, largest %.2f um" \
  [llength $moved] [expr {$total / [llength $moved]}] $largest]
clean_report_fill after

# Find the routed nets that run over a box
# Returns the nets of at most max_pins pins with a wire shape on routing level
# top_level or below that overlaps one of the boxes. A net's pins bound its
# wires to within a few um, which skips most nets before their shapes are read.
proc clean_signal {net} {
  expr {[$net getSigType] in {SIGNAL CLOCK}}
}

proc clean_nets_over {boxes top_level max_pins} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![clean_signal $net]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} {
      continue
    }
    set pins [$net getTermBBox]
    set near {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$pins xMin] - $reach <= $x1 && [$pins xMax] + $reach >= $x0
          && [$pins yMin] - $reach <= $y1 && [$pins yMax] + $reach >= $y0} {
        lappend near $box
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set hit 0
    $walker begin $wire
    while {!$hit && [$walker getNextPath $path]} {
      while {!$hit && [$walker getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > $top_level} {
          continue
        }
        set figure [$shape cget -shape]
        foreach box $near {
          lassign $box x0 y0 x1 y1
          if {[$figure xMin] < $x1 && [$figure xMax] > $x0 && [$figure yMin] < $y1 && [$figure yMax] > $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Collect the nets to route again
# Every net of a moved cell goes, whatever its size. So do the nets named in
# the violations, the small nets with a wire in a window up to M5, where the
# violations lie, and the small nets with a wire on M1 or M2 over a moved cell.
# A wire left over a moved cell kept one short for 30 passes in the ECO, since
# the router keeps routed wires in its first passes. Larger nets keep their
# wires, so that a cleanup does not reroute trees across the die.
set touched [dict create]
set footprints {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $moved {
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - $site_width}] [$box yMin] \
    [expr {[$box xMax] + $site_width}] [$box yMax]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [clean_signal $net]} {
      dict set touched [$net getName] "a moved cell"
    }
  }
}
foreach name $violation_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [clean_signal $net] && ![dict exists $touched $name]} {
    dict set touched $name "a violation"
  }
}
set net_pins $::env(CLEAN_NET_PINS)
foreach net [clean_nets_over $windows 5 $net_pins] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] "a wire in a window"
  }
}
foreach net [clean_nets_over $footprints 2 $net_pins] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] "a wire over a moved cell"
  }
}
foreach reason {"a moved cell" "a violation" "a wire in a window" "a wire over a moved cell"} {
  set count [llength [lsearch -all -exact [dict values $touched] $reason]]
  utl::info FLW 968 "clean: $count nets for $reason"
}

# Unroute them
set unrouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 969 "clean: [dict size $touched] nets to route again, $unrouted of them had wires"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(CLEAN_RESULT)_congestion.rpt

# Lift the non-default rules of routed nets while the router runs
# The clock nets' double spacing held 549 violations on M1 and M2 for 60
# passes in the ECO on the partition, between new wires and clock wires that
# stay. Every rule returns after routing. A net to be routed keeps its rule.
set rules [dict create]
proc clean_lift_rules {} {
  global rules
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![clean_signal $net]} {
      continue
    }
    # A net with one pin, such as an unread bank output bit, has no route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
      if {[llength [$net getGuides]] == 0} {
        error "clean: net [$net getName] has neither wires nor guides"
      }
      if {[dict exists $rules [$net getName]]} {
        $net setNonDefaultRule [dict get $rules [$net getName]]
        dict unset rules [$net getName]
      }
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 970 "clean: $open nets to route, [dict size $rules] routed nets without their non-default rule"
}

# Route in detail
# The router keeps the wires of every routed net and routes the nets without
# wires. It can stop with DRT-1231 on a pin without an access point, or leave
# violations that its passes do not clear. The nets named in either, and the
# small nets that run within 0.5 um of a violation, are then unrouted as well
# and the router runs again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(CLEAN_ROUTE_ITERATIONS)
set attempts $::env(CLEAN_ROUTE_ATTEMPTS)
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/$::env(CLEAN_RESULT)_drc_*.rpt]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  clean_lift_rules
  set drc_report $::env(REPORTS_DIR)/$::env(CLEAN_RESULT)_drc_$attempt.rpt
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route -output_drc $drc_report {*}$route_args -verbose 1} message]
  set output [utl::teeStringEnd]
  set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $output] {set count}]
  utl::info FLW 971 "clean: attempt $attempt, violations after each pass: [join $counts {, }]"

  # Find the nets to route again
  set again [dict create]
  if {$failed} {
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set split [string last / $pin]
      set owner [string range $pin 0 [expr {$split - 1}]]
      set term [string range $pin [expr {$split + 1}] end]
      if {$owner eq "PIN"} {
        set net [[$block findBTerm $term] getNet]
      } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $owner]]
        }
        set net [[$inst findITerm $term] getNet]
      }
      dict set again [$net getName] "DRT-1231 at $pin"
    }
    if {[dict size $again] == 0} {
      error "clean: detailed routing failed: $message"
    }
  } elseif {[file exists $drc_report]} {
    lassign [clean_violations $drc_report] left names
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [clean_signal $net]} {
        dict set again $name "a violation"
      }
    }
    set reach [expr {0.5 * $microns}]
    set areas [lmap box $left {
      lmap value $box delta [list -$reach -$reach $reach $reach] {
        expr {round($value * $microns + $delta)}
      }
    }]
    if {[llength $areas] > 0} {
      foreach net [clean_nets_over $areas 3 $net_pins] {
        if {![dict exists $again [$net getName]]} {
          dict set again [$net getName] "a wire near a violation"
        }
      }
    }
  }
  if {[dict size $again] == 0 || $attempt == $attempts} {
    break
  }

  # Unroute them
  dict for {name reason} $again {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 972 "clean: $reason, net $name unrouted for attempt [expr {$attempt + 1}]"
  }
}
if {$failed} {
  error "clean: detailed routing failed after $attempt attempts: $message"
}

# Give the non-default rules back
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Stop on any violation the router left
if {![file exists $drc_report]} {
  error "clean: the router wrote no report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
utl::info FLW 973 "clean: detailed routing left $violations violations after $attempt attempts"
if {$violations > 0} {
  error "clean: detailed routing left $violations violations (see $drc_report), no result written"
}
if {![design_is_routed]} {
  error "clean: the design has unrouted nets, no result written"
}

# Report antenna violations
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/$::env(CLEAN_RESULT)_antennas.log]
utl::info FLW 974 "clean: $antenna_nets nets break an antenna rule"

# Fill the rows again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Report slack on a new extraction
set routed $::env(OBJECTS_DIR)/$::env(CLEAN_RESULT)_routed.odb
write_db $routed
clean_extract $routed
clean_report_timing after

clean_write $source_sdc $result
