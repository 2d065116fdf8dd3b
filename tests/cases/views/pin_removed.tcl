# Bad case for the pin table: sym0_valid without a pin shape

read_db $::env(CASE_DB)
set bterm [[ord::get_db_block] findBTerm sym0_valid]
if {$bterm eq "NULL"} {
    error "pin_removed: no port sym0_valid in $::env(CASE_DB)"
}
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
puts "pin_removed: pin shapes of sym0_valid removed"
write_db $::env(CASE_OUT)
