# Partition pin track check

# Every signal pin of every partition copy must have its centre line on the
# top's track grid of its layer: the x of a vertical layer's pin on an x track,
# the y of a horizontal layer's pin on a y track.
set master_name [expr {[info exists ::env(CHECK_MASTER)] ? $::env(CHECK_MASTER) : "llr_carrier"}]
set positions [expr {[info exists ::env(CHECK_POSITIONS)] ? $::env(CHECK_POSITIONS) : 4}]

proc fail {message} {
  puts "check_pin_tracks: FAIL $message"
  exit 1
}

# Read the layout, a database or a DEF with its extra LEFs
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  if {![file exists $::env(CHECK_DB)]} {
    fail "no database $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  fail "set CHECK_DB or CHECK_DEF"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in the layout"
}
set dbu [$block getDbUnitsPerMicron]

# Track positions of each routing layer, as sets
array set tracks {}
array set gridded {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  foreach axis {x y} coordinates [list [$grid getGridX] [$grid getGridY]] {
    foreach coordinate $coordinates {
      set tracks($layer,$axis,$coordinate) 1
      set gridded($layer,$axis) 1
    }
  }
}

# Map a point of the master into the top, by the instance's orientation
proc to_top {inst x y} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
    MX { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}] }
    MY { list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}] }
    R180 { list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}] }
    default { fail "[$inst getName] has orientation [$inst getOrient], which this check does not map" }
  }
}

# Nearest track offset, for the report
proc track_offset {layer axis value} {
  upvar #0 tracks tracks
  for {set delta 1} {$delta < 1000} {incr delta} {
    if {[info exists tracks($layer,$axis,[expr {$value - $delta}])]} {
      return [expr {-$delta}]
    }
    if {[info exists tracks($layer,$axis,[expr {$value + $delta}])]} {
      return $delta
    }
  }
  return "beyond 1 um"
}

# Check every pin shape of every copy
set copies 0
set off_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} {
    continue
  }
  incr copies
  set checked 0
  set off {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set layer_name [$layer getName]
        lassign [to_top $inst [$shape xMin] [$shape yMin]] x0 y0
        lassign [to_top $inst [$shape xMax] [$shape yMax]] x1 y1
        if {[$layer getDirection] eq "VERTICAL"} {
          set axis x
          set centre [expr {($x0 + $x1) / 2}]
        } else {
          set axis y
          set centre [expr {($y0 + $y1) / 2}]
        }
        if {![info exists gridded($layer_name,$axis)]} {
          fail "the top has no $layer_name tracks"
        }
        incr checked
        if {![info exists tracks($layer_name,$axis,$centre)]} {
          lappend off [format "%s on %s at %s = %.3f um, %s nm from a track" [$mterm getName] $layer_name \
            $axis [expr {$centre / double($dbu)}] [track_offset $layer_name $axis $centre]]
        }
      }
    }
  }
  puts [format "check_pin_tracks: %s %s at (%.3f %.3f): %d pin shapes, %d off track" [$inst getName] \
    [$inst getOrient] [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] \
    $checked [llength $off]]
  foreach line [lrange $off 0 4] {
    puts "check_pin_tracks:   $line"
  }
  if {$checked == 0} {
    fail "[$inst getName] has no signal pin on a routing layer"
  }
  incr off_total [llength $off]
}

if {$copies != $positions} {
  fail "found $copies copies of $master_name, expected $positions"
}
if {$off_total > 0} {
  fail "$off_total partition pin shapes off the top's tracks"
}
puts "check_pin_tracks: PASS, every pin of $copies copies of $master_name on track"
