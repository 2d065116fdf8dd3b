# Scan flop swap

# Every flop but the two of the reset synchronizer becomes the SDFHx1 of its
# flavour, with the same name and nets. SE goes to scan_en, and SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en has no net"
}

# Swap each plain flop for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] "[$inst getName]_scan_swap"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set name [$inst getName]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Check that only the synchronizer keeps plain flops
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match {u_reset_sync/*} [string map {\\ {}} [$inst getName]]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers have no scan twin, first [lindex $plain 0]"
}
puts "scan_swap: $swapped flops now SDFHx1, SE on [$scan_enable getName]"
