# Bad case for the top's LEF view: the keep-out open on M3 in the database

# Remove the M3 routing blockage over the monitor keep-out and write the
# database to CASE_OUT. The LEF step must then refuse to open the keep-out.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed == 0} {
    error "keepout_m3: no M3 blockage in $::env(CASE_DB)"
}
puts "keepout_m3: removed $removed M3 blockages"
write_db $::env(CASE_OUT)
