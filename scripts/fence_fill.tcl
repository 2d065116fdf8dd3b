# Fence fill of a placed or routed top
# For each fence (dbGroup with a region): its area, the standard-cell area of
# its members, and the area of all standard cells whose origin lies inside
# its boxes (fill and tap cells left out). Reads FENCE_DB.

if {![info exists ::env(FENCE_DB)] || ![file readable $::env(FENCE_DB)]} {
    error "fence_fill: FENCE_DB is not set or not readable"
}
puts "fence_fill: reading $::env(FENCE_DB)"
read_db $::env(FENCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence_cell_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc fence_counted {master} {
    expr {[string match CORE* [$master getType]] && ![$master isFiller]
          && ![string match TAPCELL* [$master getName]]}
}

set fences 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes [$region getBoundaries]
    set fence_area 0.0
    foreach box $boxes {
        set fence_area [expr {$fence_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    if {$fence_area <= 0.0} {
        error "fence_fill: fence [$group getName] has no area"
    }
    set member_area 0.0
    set members 0
    foreach inst [$group getInsts] {
        if {[fence_counted [$inst getMaster]]} {
            set member_area [expr {$member_area + [fence_cell_area [$inst getMaster] $dbu]}]
            incr members
        }
    }
    set inside_area 0.0
    set inside 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![fence_counted $master]} {
            continue
        }
        lassign [$inst getOrigin] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside_area [expr {$inside_area + [fence_cell_area $master $dbu]}]
                incr inside
                break
            }
        }
    }
    puts [format "fence_fill: %-14s %2d boxes, %8.1f um2; members %6d cells, %8.1f um2 (%.1f%%); cells inside %6d, %8.1f um2 (%.1f%%)" \
        [$group getName] [llength $boxes] $fence_area $members $member_area [expr {100 * $member_area / $fence_area}] \
        $inside $inside_area [expr {100 * $inside_area / $fence_area}]]
    incr fences
}
if {$fences == 0} {
    error "fence_fill: no fence in $::env(FENCE_DB)"
}
