# Local routing of a changed database

# Signal and clock nets, which the router routes
proc eco_signal {net} {
  expr {[$net getSigType] in {SIGNAL CLOCK}}
}

# Find the small routed nets that run over a box
# Returns the nets of at most max_pins pins with a wire shape on routing level
# top_level or below that overlaps one of the boxes, in database units. A
# net's pins bound its wires to within a few um, which skips most nets before
# their shapes are read.
proc eco_nets_over {boxes top_level max_pins} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![eco_signal $net]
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

# Lift the non-default rules of routed nets while the router runs
# The clock nets' double spacing held 549 violations on M1 and M2 for 60
# passes on the partition, between new wires and clock wires that stay, most
# of them at the pins of cells next to the new ones. A net to be routed keeps
# its rule, and every rule returns after routing. Note that new wires may then
# run at minimum spacing beside clock wires: on the top a net behind a new
# slew buffer ran 22.6 um beside the register trunk on M4, and its 2.5 fF put
# the top's registers about 4 ps later at FF. With the rules kept on every
# net without a pin within 3 um of a changed cell, the router left 1,112
# violations after its first pass and 887 well into its second.
proc eco_lift_rules {rules_name} {
  upvar $rules_name rules
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_signal $net]} {
      continue
    }

    # A net with one pin, such as an unread bank output bit, has no route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
      if {[llength [$net getGuides]] == 0} {
        error "eco_route: net [$net getName] has neither wires nor guides"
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
  utl::info FLW 946 "eco_route: $open nets to route, [dict size $rules] routed nets without their non-default rule"
}

# Read the boxes and the nets of the router's violations
proc eco_violations {report} {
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

# Route the nets without wires in detail
# The router keeps the wires of every routed net. It can stop with DRT-1231
# on a pin without an access point, next to a new cell and on a net that was
# not touched, or leave violations that its passes do not clear. The nets
# named in either, and the small nets within 0.5 um of a violation, are then
# unrouted as well and the router runs again, at most attempts times. Returns
# the number of violations left and the report that lists them; stage names
# the reports.
proc eco_route {stage attempts iterations small_net_pins} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend route_args -droute_end_iter $iterations
  file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/${stage}_drc_*.rpt]

  set rules [dict create]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    eco_lift_rules rules
    set report $::env(REPORTS_DIR)/${stage}_drc_$attempt.rpt
    set started [clock seconds]
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route -output_drc $report {*}$route_args -verbose 1} message]
    set output [utl::teeStringEnd]
    set counts [regexp -all -line -inline {^\[INFO DRT-0199\]\s+Number of violations = (\d+)} $output]
    set counts [lmap {line count} $counts {set count}]
    utl::info FLW 962 [format "eco_route: attempt %d %s after %.1f min, violations after each pass: %s" \
      $attempt [expr {$failed ? "stopped" : "ended"}] [expr {([clock seconds] - $started) / 60.0}] \
      [expr {[llength $counts] ? [join $counts {, }] : "none"}]]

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
        error "eco_route: detailed routing failed: $message"
      }
    } elseif {[file exists $report]} {
      lassign [eco_violations $report] boxes names
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [eco_signal $net]} {
          dict set again $name "a violation"
        }
      }
      set margin [expr {0.5 * $microns}]
      set areas [lmap box $boxes {
        lmap value $box delta [list -$margin -$margin $margin $margin] {
          expr {round($value * $microns + $delta)}
        }
      }]
      if {[llength $areas] > 0} {
        foreach net [eco_nets_over $areas 3 $small_net_pins] {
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
      utl::info FLW 942 "eco_route: $reason, net $name unrouted for attempt [expr {$attempt + 1}]"
    }
  }
  if {$failed} {
    error "eco_route: detailed routing failed after $attempt attempts: $message"
  }

  # Give the non-default rules back
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # Count the violations left
  if {![file exists $report]} {
    error "eco_route: the router wrote no report $report"
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  utl::info FLW 943 "eco_route: detailed routing left $violations violations after $attempt attempts"
  list $violations $report
}
