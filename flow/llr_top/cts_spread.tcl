# Spread crowded squares
# Detailed routing stalls where cells cover nearly all of a few microns: in
# run fourth_pass it left 63 violations in one 3 x 5 um square of the packer
# that cells covered to 97%. llr_spread_crowded gives every movable cell in
# each 5 um square over the limit, and in the squares around it, more sites
# of padding on both sides and legalizes them. The padding stays on those
# cells for the rest of the session, so that later legalizations keep the
# room. On the packer's square, 2 sites took the fullest square from 97% to
# 79% in a trial on the global-route database of run third_pass.

# Share of each 5 um square that standard cells cover, as a dict
proc llr_square_shares {block square} {
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set i [expr {$x0 / $square}]} {$i <= ($x1 - 1) / $square} {incr i} {
      for {set j [expr {$y0 / $square}]} {$j <= ($y1 - 1) / $square} {incr j} {
        set dx [expr {min($x1, ($i + 1) * $square) - max($x0, $i * $square)}]
        set dy [expr {min($y1, ($j + 1) * $square) - max($y0, $j * $square)}]
        dict incr area [list $i $j] [expr {$dx * $dy}]
      }
    }
  }
  set shares [dict create]
  dict for {key value} $area {
    dict set shares $key [expr {double($value) / $square / $square}]
  }
  return $shares
}

# Fullest square as "share at (x, y) um"
proc llr_fullest_square {shares square microns} {
  set best {{0 0} 0.0}
  dict for {key share} $shares {
    if {$share > [lindex $best 1]} {
      set best [list $key $share]
    }
  }
  lassign $best key share
  format "%.1f%% at (%.0f, %.0f) um" [expr {100 * $share}] \
    [expr {[lindex $key 0] * $square / double($microns)}] [expr {[lindex $key 1] * $square / double($microns)}]
}

proc llr_spread_crowded {tag limit padding} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set square [expr {5 * $microns}]
  set shares [llr_square_shares $block $square]
  set crowded [dict create]
  dict for {key share} $shares {
    if {$share > $limit} {
      lassign $key i j
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          dict set crowded [list [expr {$i + $di}] [expr {$j + $dj}]] 1
        }
      }
    }
  }
  set over [llength [dict filter $shares script {key share} {expr {$share > $limit}}]]
  utl::info FLW 929 "$tag: $over squares over [format %.0f [expr {100 * $limit}]]%,\
    fullest [llr_fullest_square $shares $square $microns]"
  if {$over == 0} {
    return
  }
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $crowded [list [expr {$x / $square}] [expr {$y / $square}]]]} {
      dpl::set_padding_inst $inst $padding $padding
      incr padded
    }
  }
  detailed_placement
  set shares [llr_square_shares $block $square]
  set over [llength [dict filter $shares script {key share} {expr {$share > $limit}}]]
  utl::info FLW 930 "$tag: $padded cells padded by $padding sites; now $over squares over\
    [format %.0f [expr {100 * $limit}]]%, fullest [llr_fullest_square $shares $square $microns]"
}
