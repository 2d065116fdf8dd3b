# Spine and east column fences

# Logic of each fence, by hierarchical instance path
# Each stage sits in the fence next to the partition pins that it serves. The
# LLR stages of carriers 0 and 1 sit west of the keep-out, those of carriers 2
# and 3 next to the packer.
set ::fence_logic {
  spine_west {
    {g_carrier\[[0-3]\].u_parser/*}
    {g_carrier\[[01]\].u_sym_*}
    {g_carrier\[[01]\].u_grant/*}
    {g_carrier\[[01]\].u_reset/*}
  }
  spine_symbol {
    {g_carrier\[[23]\].u_sym_*}
    {g_carrier\[[23]\].u_reset/*}
    {g_carrier\[[01]\].u_llr_*}
    {u_reset_top/*}
  }
  spine_packer {
    {u_packer/*}
    {g_carrier\[[23]\].u_llr_*}
  }
  east_column {
    {g_carrier\[[23]\].u_grant/*}
    {u_bank_ctrl/*}
    {u_drain/*}
    {u_combiner/*}
  }
}

# Logic that stays out of every fence
# The reset synchronizer sits next to the rst_n pin in the column channel, so
# that the asynchronous wire stays short.
set ::fence_free {
  {u_reset_sync/*}
}

# Fences that the global placer does not see
# The global placer places a fence's cells over the bounding box of its boxes,
# and sees neither the gaps between the boxes nor macros that join no group.
# The east column's boxes wrap around the banks, so the placer put cells over
# the banks and the legalizer packed them into the gap between the banks: 69%
# of the gap's area was cells after the tree, and detailed routing stalled
# there (run second_pass). While the placer runs, the fence's group leaves its
# region and is marked a debug group, whose cells the placer places with the
# top-level cells, around the banks. Destroying the group and building it
# again instead left the database with a broken member list.
set ::fence_after_global {east_column}

proc llr_fence_lift {names} {
  set block [ord::get_db_block]
  set ::llr_lifted {}
  foreach name $names {
    set group [$block findGroup $name]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      error "no fence $name to lift"
    }
    set region [$group getRegion]
    $region removeGroup $group
    $group setType VISUAL_DEBUG
    lappend ::llr_lifted [list $group $region [$group getName]]
    utl::info FLW 906 "Fence $name lifted for global placement, [llength [$group getInsts]] cells."
  }
}

proc llr_fence_restore {} {
  if {![info exists ::llr_lifted] || ![llength $::llr_lifted]} {
    error "no lifted fence to restore"
  }
  foreach lifted $::llr_lifted {
    lassign $lifted group region name
    $group setType PHYSICAL_CLUSTER
    $region addGroup $group
    if {[$group getRegion] ne $region} {
      error "fence $name did not rejoin its region"
    }
    utl::info FLW 907 "Fence $name restored with [llength [$group getInsts]] cells."
  }
  set ::llr_lifted {}
}

# Instance path without the escapes that hierarchical names carry
proc llr_path {inst} {
  string map {\\ {}} [$inst getName]
}

proc llr_matches {path patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $path]} {
      return 1
    }
  }
  return 0
}

proc llr_movable_cell {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  expr {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}
        && ![$inst isFixed]}
}

# Create one exclusive region and group for each fence and fill it by name
proc llr_fence_create {} {
  set block [ord::get_db_block]
  set placed 0
  dict for {fence boxes} [dict get $::floorplan fences] {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $fence
  }
  foreach inst [$block getInsts] {
    if {![llr_movable_cell $inst]} {
      continue
    }
    set path [llr_path $inst]
    dict for {fence logic} $::fence_logic {
      if {[llr_matches $path $logic]} {
        [$block findGroup $fence] addInst $inst
        incr placed
        break
      }
    }
  }
  utl::info FLW 901 "Fences take $placed cells by name."
}

# Give each ungrouped cell the group that most of its neighbours share
# Nets with more than 32 loads (reset, scan enable, clock) say nothing about place.
# With a list of instances, only those are considered.
proc llr_fence_adopt_by_net {{candidates {}}} {
  set block [ord::get_db_block]
  if {![llength $candidates]} {
    set candidates [$block getInsts]
  }
  set adopted 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach inst $candidates {
      if {![llr_movable_cell $inst] || [$inst getGroup] ne "NULL" || [llr_matches [llr_path $inst] $::fence_free]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 33} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      [$block findGroup $best] addInst $inst
      incr adopted
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 902 "Fences take $adopted more cells by connection."
}

# Boxes of the macros and placement blockages, in database units
proc llr_blocked_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Tell whether a point lies on a row
proc llr_on_row {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Move a cell to the nearest place inside its fence's boxes
proc llr_into_fence {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set best ""
  foreach box [[[$inst getGroup] getRegion] getBoundaries] {
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inside_x $inside_y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    return 1
  }
  return 0
}

# Give each ungrouped placed cell the group of the fence it sits in
# Repair and tree buffers join no group, and the legalizer would push them out of
# the fences, far from the nets they drive. A buffer that repair put over a macro
# or the keep-out, or anywhere else where no row is, takes the group of its
# neighbours instead.
proc llr_fence_adopt_by_place {} {
  set block [ord::get_db_block]
  set blocked [llr_blocked_boxes $block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set adopted 0
  set stranded {}
  foreach inst [$block getInsts] {
    if {![llr_movable_cell $inst] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]
        || [llr_matches [llr_path $inst] $::fence_free]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr adopted
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
    if {[$inst getGroup] eq "NULL"} {
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          lappend stranded $inst
          break
        }
      }
      if {[lindex $stranded end] ne $inst && ![llr_on_row $rows $x $y]} {
        lappend stranded $inst
      }
    }
  }
  utl::info FLW 903 "Fences take $adopted placed cells by location."
  if {[llength $stranded]} {
    utl::info FLW 904 "[llength $stranded] ungrouped cells stand over a macro or the keep-out."
    llr_fence_adopt_by_net $stranded
  }

  # Give the rest, ties on a macro pin for instance, the nearest fence
  set nearest 0
  foreach inst $stranded {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$best eq "" || $dx + $dy < [lindex $best 0]} {
          set best [list [expr {$dx + $dy}] $region]
        }
      }
    }
    [lindex [[lindex $best 1] getGroups] 0] addInst $inst
    incr nearest
  }
  if {$nearest} {
    utl::info FLW 905 "Fences take $nearest stranded cells by distance."
  }

  # Bring stranded cells into their fence
  # The legalizer searches 27 um each way. Repair put two buffers of a scan
  # hop along the die's south edge, under no row and 45 um from the east
  # column that their load sits in, and the legalizer failed on them (DPL-0036).
  set moved 0
  foreach inst $stranded {
    if {[$inst getGroup] ne "NULL"} {
      incr moved [llr_into_fence $inst]
    }
  }
  if {$moved} {
    utl::info FLW 908 "Moved $moved stranded cells into their fences."
  }
}

# Print each fence's area, cells and fill
proc llr_fence_report {} {
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set square [expr {double($microns) * $microns}]
  set loose 0
  foreach inst [$block getInsts] {
    if {[llr_movable_cell $inst] && [$inst getGroup] eq "NULL"} {
      incr loose
    }
  }
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $square}]
    }
    set cells 0
    set cell_area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr cells
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $square}]
      }
    }
    puts [format "fence %-13s %8.1f um2  %6d cells  %8.1f um2 of cells  %5.1f%%" \
      [$region getName] $area $cells $cell_area [expr {100.0 * $cell_area / $area}]]
  }
  puts "cells in no fence: $loose"
}
