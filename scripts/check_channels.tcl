# Plain channel check

# A plain area is core area that no partition, bank or keep-out covers and no
# fence with placed cells of its own covers. A square wider than the limit must
# fit in none of them.
set limit_um [expr {[info exists ::env(CHECK_CHANNEL_LIMIT)] ? $::env(CHECK_CHANNEL_LIMIT) : 12.0}]

proc fail {message} {
  puts "check_channels: FAIL $message"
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
  read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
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
set limit [expr {round($limit_um * $dbu)}]

# Outlines: every macro and every hard placement blockage
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  incr keepouts
  lappend outlines [list "keep-out $keepouts" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $outlines] < 2} {
  fail "found [llength $outlines] outlines, so there is no gap to measure"
}
puts "check_channels: [llength $outlines] outlines, [expr {[llength $outlines] - $keepouts}] macros and $keepouts keep-outs"

# Fence boxes that hold placed cells of their own group
proc cells_inside {group x0 y0 x1 y1} {
  set count 0
  foreach inst [$group getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr count
    }
  }
  return $count
}

set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set cells 0
    foreach group [$region getGroups] {
      incr cells [cells_inside $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts [format "check_channels: fence %-13s box (%.3f %.3f) (%.3f %.3f) holds %d cells" [$region getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $cells]
    if {$cells > 0} {
      lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Largest empty square in an area, on a raster of the given step
# Returns its side and the centre of one such square. The side is rounded up by
# one step, so that the raster can make a channel look wider, never narrower.
proc largest_plain_square {x0 y0 x1 y1 step covers} {
  set columns [expr {max(1, ($x1 - $x0) / $step)}]
  set rows [expr {max(1, ($y1 - $y0) / $step)}]
  set previous [lrepeat $columns 0]
  set best 0
  set best_at [list $x0 $y0]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$y0 + $j * $step + $step / 2}]
    set free [lrepeat $columns 1]
    foreach cover $covers {
      lassign $cover name cx0 cy0 cx1 cy1
      if {$y < $cy0 || $y >= $cy1} {
        continue
      }
      set first [expr {max(0, int(ceil(($cx0 - $x0 - $step / 2.0) / $step)))}]
      set last [expr {min($columns - 1, int(ceil(($cx1 - $x0 - $step / 2.0) / $step)) - 1)}]
      for {set i $first} {$i <= $last} {incr i} {
        lset free $i 0
      }
    }
    set current [lrepeat $columns 0]
    for {set i 0} {$i < $columns} {incr i} {
      if {![lindex $free $i]} {
        continue
      }
      if {$i == 0} {
        set side 1
      } else {
        set side [expr {1 + min([lindex $previous $i], [lindex $current [expr {$i - 1}]], [lindex $previous [expr {$i - 1}]])}]
      }
      lset current $i $side
      if {$side > $best} {
        set best $side
        set best_at [list [expr {$x0 + ($i + 1 - $side / 2.0) * $step}] [expr {$y0 + ($j + 1 - $side / 2.0) * $step}]]
      }
    }
    set previous $current
  }
  return [list [expr {$best > 0 ? ($best + 1) * $step : 0}] {*}$best_at]
}

# Measure every gap between two outlines that face each other
set step [expr {round(0.27 * $dbu)}]
set failures 0
set gaps 0
foreach first $outlines {
  lassign $first name_a ax0 ay0 ax1 ay1
  foreach second $outlines {
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    set gap {}
    if {$ax1 <= $bx0 && max($ay0, $by0) < min($ay1, $by1)} {
      set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$ay1 <= $by0 && max($ax0, $bx0) < min($ax1, $bx1)} {
      set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
    if {![llength $gap] || [lindex $gap 0] == [lindex $gap 2] || [lindex $gap 1] == [lindex $gap 3]} {
      continue
    }
    incr gaps
    lassign $gap gx0 gy0 gx1 gy1
    set width [expr {min($gx1 - $gx0, $gy1 - $gy0)}]
    set covering {}
    foreach fence $fences {
      lassign $fence fence_name fx0 fy0 fx1 fy1
      if {$fx0 < $gx1 && $fx1 > $gx0 && $fy0 < $gy1 && $fy1 > $gy0} {
        lappend covering $fence_name
      }
    }
    set others [lsearch -all -inline -not -exact -index 0 [lsearch -all -inline -not -exact -index 0 $outlines $name_a] $name_b]
    lassign [largest_plain_square $gx0 $gy0 $gx1 $gy1 $step [concat $fences $others]] plain plain_x plain_y
    set verdict ok
    if {$plain > $limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "check_channels: gap %s to %s, %.2f um wide, fences {%s}, plain %.2f um at (%.1f %.1f) %s" \
      $name_a $name_b [expr {$width / double($dbu)}] [join [lsort -unique $covering] " "] \
      [expr {$plain / double($dbu)}] [expr {$plain_x / double($dbu)}] [expr {$plain_y / double($dbu)}] $verdict]
  }
}

# Measure the whole core too, for plain areas that no pair of outlines bounds
set core [$block getCoreArea]
set coarse [expr {2 * $step}]
lassign [largest_plain_square [$core xMin] [$core yMin] [$core xMax] [$core yMax] $coarse [concat $fences $outlines]] \
  plain plain_x plain_y
set verdict ok
if {$plain > $limit} {
  set verdict FAIL
  incr failures
}
puts [format "check_channels: whole core, plain %.2f um at (%.1f %.1f) %s" \
  [expr {$plain / double($dbu)}] [expr {$plain_x / double($dbu)}] [expr {$plain_y / double($dbu)}] $verdict]

if {$gaps == 0} {
  fail "no two outlines face each other"
}
if {$failures > 0} {
  fail "$failures plain areas wider than $limit_um um"
}
puts "check_channels: PASS, $gaps gaps, no plain area wider than $limit_um um"
