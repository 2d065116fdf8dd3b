# Keep-out placement blockage

source $::env(TOP_FLOW)/geometry.tcl

# Find the hard blockage that covers exactly the keep-out
proc llr_keepout_blockage {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [dict get $::floorplan keepout]} {
      return $blockage
    }
  }
  return ""
}

proc llr_keepout_place {} {
  if {[llr_keepout_blockage] eq ""} {
    odb::dbBlockage_create [ord::get_db_block] {*}[dict get $::floorplan keepout]
  }
}

proc llr_keepout_lift {} {
  set blockage [llr_keepout_blockage]
  if {$blockage eq ""} {
    error "the keep-out has no placement blockage"
  }
  odb::dbBlockage_destroy $blockage
}
