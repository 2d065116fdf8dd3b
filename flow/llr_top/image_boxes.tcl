# Placed top as boxes, for the picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# Write one line per box: layer and corners in database units
proc box_line {out layer box} {
  puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "llr_carrier"} {
    box_line $out partition [$inst getBBox]
  } elseif {[$master isBlock]} {
    box_line $out bank [$inst getBBox]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    box_line $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box_line $out keepout [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $out fence $box
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}
close $out
