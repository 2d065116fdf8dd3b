# Final partition as boxes, for the picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Name the lane's registers and the rest
# Synthesis keeps the hierarchy only in register and clock gate names, so a
# cell belongs to the demap lane when its name starts in g_lane.
set owner [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  if {[string match {g_lane*} $name]} {
    dict set owner $name lane
  } elseif {[string first . $name] >= 0 || [string match {clkbuf*} $name]} {
    dict set owner $name other
  }
}

# Give each unnamed cell the owner of the nearest register it feeds
# Nets with more than 16 loads (reset, scan enable, selects) are not followed,
# because they would carry one owner across the whole partition.
set frontier [dict keys $owner]
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set kind [dict get $owner $name]
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 17} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set driver_name [[$driver getInst] getName]
        if {![dict exists $owner $driver_name]} {
          dict set owner $driver_name $kind
          lappend next $driver_name
        }
      }
    }
  }
  set frontier $next
}

# Write the outline, memories, cells and pins
box_line $out die [$block getDieArea]
set lane_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    box_line $out memory [$inst getBBox]
  }
}
foreach inst $cells {
  set name [$inst getName]
  if {[dict exists $owner $name] && [dict get $owner $name] eq "lane"} {
    box_line $out lane [$inst getBBox]
    incr lane_cells
  } else {
    box_line $out cell [$inst getBBox]
  }
}

# Draw each pin as a mark of at least 1 um, since a pin shape is 0.024 um wide
set mark [expr {[$block getDefUnits] / 2}]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "pin [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]"
    incr pins
  }
}
close $out

puts "image_boxes: [llength $cells] cells, $lane_cells of them in the demap lane, $pins pins"
