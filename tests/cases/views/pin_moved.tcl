# Bad case for the partition's LEF view: sym_valid one track to the east

# Move sym_valid by one M5 pitch in the partition database and write it to
# CASE_OUT. The partition's LEF of make top-abstract then no longer describes
# the database, and the LEF check must fail.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm sym_valid] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.048}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

place_pin -pin_name sym_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.096}
puts "pin_moved: sym_valid moved to ($x, $y) um"
write_db $::env(CASE_OUT)
