# Combiner cells as boxes, for a close-up

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# Read the cells that the functional ECO added
# Those of the edit list IMAGE_NEW that stand in the database count as new.
set new_cells [dict create]
set edits [open $::env(IMAGE_NEW)]
while {[gets $edits line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "inst" && [$block findInst [string map {[ \\[ ] \\]} [lindex $fields 1]]] ne "NULL"} {
    dict set new_cells [lindex $fields 1] 1
  }
}
close $edits

# Frame the new cells with a margin of 15 um
# The frame is written to IMAGE_FRAME, and a run on a database without the
# new cells (release 1.0's) reads it from there, so both pictures show the
# same square.
set microns [$block getDbUnitsPerMicron]
if {[dict size $new_cells] == 0} {
  set frame [open $::env(IMAGE_FRAME)]
  lassign [gets $frame] x0 y0 x1 y1
  close $frame
} else {
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 > $x1} {
    error "image_combiner_boxes: no new cell of the edit list is in $::env(IMAGE_DB)"
  }
  set margin [expr {15 * $microns}]
  set x0 [expr {int($x0 - $margin)}]
  set y0 [expr {int($y0 - $margin)}]
  set x1 [expr {int($x1 + $margin)}]
  set y1 [expr {int($y1 + $margin)}]
  set frame [open $::env(IMAGE_FRAME) w]
  puts $frame "$x0 $y0 $x1 $y1"
  close $frame
}
puts $out "frame $x0 $y0 $x1 $y1"

# Write each cell in the frame with its kind
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $new_cells $name] || [string match eco_tie* $name]} {
    set kind new
  } elseif {[string match clkbuf* $name] || [string match ICG* [$master getName]]} {
    set kind clock
  } elseif {[string match u_combiner/* $name]} {
    set kind combiner
  } elseif {[string match u_drain/* $name]} {
    set kind queue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "image_combiner_boxes: [dict size $new_cells] new cells named in the edit list"
