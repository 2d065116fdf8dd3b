# Die and core from the partition outline

source $::env(TOP_FLOW)/geometry.tcl

# Hand the derived outline to the stock floorplan step
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set ::env(DIE_AREA) [lmap value [dict get $::floorplan die] {expr {double($value) / $microns}}]
set ::env(CORE_AREA) [lmap value [dict get $::floorplan core] {expr {double($value) / $microns}}]
puts "Top die $::env(DIE_AREA), core $::env(CORE_AREA) um"
