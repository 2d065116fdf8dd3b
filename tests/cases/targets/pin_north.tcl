# Bad case for check_targets: a partition pin on the north edge

# Move sym_valid to the north edge, on its own M5 track, and write the
# database to CASE_OUT. The pin side item must fail on it.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm sym_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

place_pin -pin_name sym_valid -layer M5 -location [list $x [expr {[$die yMax] / double($dbu) - 0.048}]] -pin_size {0.024 0.096}
puts "pin_north: sym_valid moved to ($x, [expr {[$die yMax] / double($dbu)}]) um"
write_db $::env(CASE_OUT)
