# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en has no net"
}

# Swap each plain flop for its scan twin
# The SDFHx1 of the same flavour takes the flop's name and nets. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$inst findITerm $pin] disconnect
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Check that no other register is left
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers have no scan twin, first [lindex $plain 0]"
}
puts "scan_swap: $swapped flops now SDFHx1, SE on [$scan_enable getName]"
