# Netlist for flat timing

set database $::env(FLAT_DB)
if {![file isfile $database]} {
    puts "flat_netlist: FAIL: no database $database"
    exit 1
}
set estimate [expr {[info exists ::env(FLAT_ESTIMATE_SPEF)] ? $::env(FLAT_ESTIMATE_SPEF) : ""}]

# Read the cell views first when parasitics are estimated
if {$estimate ne ""} {
    foreach library $::env(FLAT_LIBS) {
        read_liberty $library
    }
}
read_db $database
puts "flat_netlist: read $database"

# Find the physical-only masters
# Taps, fillers and decaps have no signal pin and no timing view, so sta
# would link them as black boxes.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "flat_netlist: wrote $::env(FLAT_NETLIST) without [llength $physical] physical-only masters"

# Estimate placement parasitics
# Only development runs on a placed database use this, before any SPEF exists.
if {$estimate ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $estimate
    puts "flat_netlist: wrote placement estimates to $estimate"
}
