# Threshold voltage mix

# The SLVT share is taken over the standard-cell instances of one level. Macros
# and hardened partitions count at their own level, and taps, fillers and
# decaps carry no logic, so none of them is counted. openroad passes no
# arguments to a script, so the database and limit come from VT_* variables.

proc fail {message} {
    puts "vt_mix: FAIL: $message"
    exit 1
}

if {![info exists ::env(VT_DB)] || $::env(VT_DB) eq ""} {
    fail "VT_DB is not set"
}
set path $::env(VT_DB)
set limit 35.0
if {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne ""} {
    set limit $::env(VT_LIMIT)
}

# Load the database
puts "vt_mix: reading $path"
if {![file readable $path]} {
    fail "cannot read $path"
}
if {[catch {read_db $path} message]} {
    fail "cannot load $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$path holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Count cells and area by flavour
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    fail "$path has no standard cells"
}
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]

# Report each flavour
puts "vt_mix: design [$block getName], $total standard cells, $skipped macros and physical cells left out"
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "vt_mix: %-4s %7d cells %6.2f%%, %9.1f um2 %6.2f%% of area" $label \
        [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}] \
        [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

# Hold the SLVT share of cells to the limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    fail [format "SLVT is %.2f%% of cells, over the limit of %.1f%%" $share $limit]
}
puts [format "vt_mix: PASS, SLVT %.2f%% of cells, limit %.1f%%" $share $limit]
