# Bad case for vt_mix: too many SLVT cells

# Swap RVT and LVT cells for their SLVT twins until SLVT is 40% of the cells,
# and write the result to CASE_OUT. The mix check must fail on it.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the cells that vt_mix counts
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } else {
        lappend cells $inst
    }
}
set total [expr {$slvt + [llength $cells]}]
set wanted [expr {int(ceil(0.40 * $total))}]

# Swap cells that have an SLVT twin
set swapped 0
foreach inst $cells {
    if {$slvt >= $wanted} {
        break
    }
    set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
        incr swapped
    }
}
puts "slvt_heavy: swapped $swapped cells, SLVT now $slvt of $total"
write_db $::env(CASE_OUT)
