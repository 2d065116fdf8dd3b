# Legalization inside the fences

source $::env(TOP_FLOW)/fences.tcl

# Move placed cells that stand outside the core back onto its edge
# The tree builder put a buffer 0.13 um past the core's east edge, where no
# fence and no row is, and the legalizer then failed on it (DPL-0036).
proc llr_cells_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![llr_movable_cell $inst] || ![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  if {$moved} {
    utl::info FLW 925 "Moved $moved cells from outside the core onto its edge."
  }
}

# Move cells that stand over a macro or the keep-out toward their loads
# The tree builder puts branch buffers where its tree needs them, some over
# the keep-out, and the nearest fence can lie on the far side from their
# loads. One level-5 buffer went west of the keep-out while all its leaves lay
# east of it, which cost those registers 60 ps at FF. Each such cell moves
# along the line to its loads' centre until it is clear of the box.
proc llr_cells_off_blocks {} {
  set block [ord::get_db_block]
  set boxes [llr_blocked_boxes $block]
  set step [expr {[$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![llr_movable_cell $inst] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set dx [expr {$sum_x / $count - $x}]
    set dy [expr {$sum_y / $count - $y}]
    lassign $inside x0 y0 x1 y1
    set exit 1e9
    if {$dx > 0} {
      set exit [expr {min($exit, ($x1 - $x) / $dx)}]
    } elseif {$dx < 0} {
      set exit [expr {min($exit, ($x0 - $x) / $dx)}]
    }
    if {$dy > 0} {
      set exit [expr {min($exit, ($y1 - $y) / $dy)}]
    } elseif {$dy < 0} {
      set exit [expr {min($exit, ($y0 - $y) / $dy)}]
    }
    if {$exit > 1e8} {
      continue
    }
    set length [expr {hypot($dx, $dy)}]
    set new_x [expr {int($x + $dx * $exit + $step * $dx / $length)}]
    set new_y [expr {int($y + $dy * $exit + $step * $dy / $length)}]
    $inst setLocation $new_x $new_y
    incr moved
  }
  if {$moved} {
    utl::info FLW 927 "Moved $moved cells off macros and the keep-out toward their loads."
  }
}

# Give new cells a fence before every legalization
# The flow legalizes right after the tree builder and after each repair, with
# no hook in between, and the legalizer pushes cells of no group out of the
# fences, far from their nets. Each call first gives such cells the fence
# they stand in.
if {[info commands ::llr_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::llr_detailed_placement_stock
  proc ::detailed_placement {args} {
    llr_cells_into_core
    llr_cells_off_blocks
    llr_fence_adopt_by_place
    uplevel 1 [list ::llr_detailed_placement_stock {*}$args]
  }
}
