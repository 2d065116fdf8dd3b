# Partition and bank placement

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# Find each macro by its instance path
proc llr_find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set path [$inst getName]
    if {$path eq $name || [string match "${name}\[/.\]*" $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place every macro on its derived origin
dict for {name place} [dict get $::floorplan macros] {
  lassign $place x y orient
  set inst [llr_find_macro $block $name]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -orientation $orient
  set location [$inst getLocation]
  if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
    error "[$inst getName] moved to $location from $x $y while snapping to tracks"
  }
}
