# Order the packer's write register by bit along the banks' write pins
#
# Both banks face their pins west, the north bank R0 and the south bank MX, so
# the north bank's wd_in[k] rises with k and the south bank's falls with k.
# Between the two pins of bit k, every height gives the register the same wire
# length, so nothing in the netlist orders the 240 write registers, and the
# placer gathered the 8 staging slots of each bit around a register placed at
# random in the fence. Each beat's 30 slots (one clock gate) then covered the
# whole fence, all 64 staging gates shared one sink centre, and the tree
# builder put their root buffers in one square (runs fourth_pass to
# sixth_pass).
#
# Here the registers stand in two columns at the fence's east edge, bit 0 at
# the bottom and bit 239 at the top, held while the global placer runs. Each
# bit's slots and multiplexer then follow their register, and the slots of one
# beat, bits 30p to 30p + 29, share an eighth of the fence's height.

source $::env(TOP_FLOW)/geometry.tcl

proc llr_write_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_packer/write_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]
        && [[$inst getMaster] isSequential]} {
      dict set found $bit $inst
    }
  }
  if {[dict size $found] != 240} {
    error "packer_order: found [dict size $found] write data registers, expected 240"
  }
  return $found
}

# Place and hold the registers
proc llr_order_write_registers {} {
  set block [ord::get_db_block]
  set registers [llr_write_registers]
  set fence [lindex [dict get $::floorplan fences spine_packer] 0]
  lassign $fence fence_x0 fence_y0 fence_x1 fence_y1

  # Rows that reach the fence's east edge, bottom up
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $fence_y0 && [$box yMax] <= $fence_y1 && [$box xMin] <= $fence_x1 - 10000 && [$box xMax] >= $fence_x1} {
      lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] < 120} {
    error "packer_order: the packer fence has [llength $rows] full rows, expected at least 120"
  }

  # Fixed cells (taps) that a register must not cover, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $fence_x1 - 20000 || [$box xMin] > $fence_x1} {
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Two columns against the east edge; even bits in the east one
  set master [[lindex [dict values $registers] 0] getMaster]
  set width [$master getWidth]
  set site [lindex $rows 0 2]
  set east_x [llr_snap_down [expr {$fence_x1 - $width}] $site]
  set west_x [llr_snap_down [expr {$east_x - $width - 2 * $site}] $site]
  set count [llength $rows]
  set held 0
  dict for {bit inst} $registers {
    lassign [lindex $rows [expr {($bit * $count) / 240}]] y orient
    set x [expr {$bit % 2 == 0 ? $east_x : $west_x}]
    # Step west past any fixed cell in the row
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set x [llr_snap_down [expr {$x0 - $width}] $site]
          set moved 1
        }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held
  }
  utl::info FLW 940 "packer_order: $held write registers held in bit order at x [expr {$west_x / 1000.0}] and [expr {$east_x / 1000.0}] um, $count rows"
}

# Let the registers go once the global placer is done
proc llr_release_write_registers {} {
  set released 0
  dict for {bit inst} [llr_write_registers] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 941 "packer_order: $released write registers released"
}
