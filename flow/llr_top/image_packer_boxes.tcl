# Packer fence as boxes, for a close-up

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
source $::env(TOP_FLOW)/geometry.tcl

# Frame the packer fence and the bank strip east of it
lassign [lindex [dict get $::floorplan fences spine_packer] 0] x0 y0 x1 y1
set x1 [lindex [dict get $::floorplan east_column] 1]
puts $out "frame $x0 $y0 $x1 $y1"

# Write each cell in the frame with its kind
# Staging slots are coloured by beat, so that a beat that covers the fence
# shows at once.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_staging/g_buffer\\?\[[0-9]\\?\]\.g_beat\\?\[([0-9])\\?\]\.slots} $name -> beat] && [$master isSequential]} {
    set kind beat$beat
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[string match clkbuf* $name]} {
    set kind clock
  } elseif {[string match {u_packer/write_data*} $name]} {
    set kind write
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
