# Scan chain order of a finished top

read_db $::env(CHAINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the next element of a chain from a net
# The search runs through buffers, delay cells and inverters, which repair
# may have put on the scan path or on the flop's own output net, and returns
# the first scan input or the chain's scan_out port that it meets, with the
# inverters on the way.
proc scan_next {net port} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} {
        return [list port $inversions]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        return [list $inst $inversions]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return [list NULL 0]
}

# Follow each chain from scan_in to scan_out
# Each SDFHx1 inverts the bit, as its only output is QN.
set file [open $::env(CHAINS_FILE) w]
puts $file "chain\tposition\tinstance\tinversions\tx_um\ty_um"
# Chains 0 to CHAINS_COUNT - 1 are the top's own; the rest run in the
# partitions.
for {set chain 0} {$chain < $::env(CHAINS_COUNT)} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    error "scan_chains: no port scan_in\[$chain\] in $::env(CHAINS_DB)"
  }
  set net [$in_port getNet]
  set position 0
  set inversions 0
  while {1} {
    lassign [scan_next $net "scan_out\[$chain\]"] inst added
    incr inversions $added
    if {$inst eq "port"} {
      break
    }
    if {$inst eq "NULL"} {
      error "scan_chains: chain $chain stops at net [$net getName] after $position flops"
    }
    incr inversions
    lassign [$inst getLocation] x y
    puts $file [format "%d\t%d\t%s\t%d\t%.3f\t%.3f" $chain $position [$inst getName] $inversions \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
    if {$position > 100000} {
      error "scan_chains: chain $chain does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  puts "scan_chains: chain $chain has $position flops"
}
close $file
puts "scan_chains: $::env(CHAINS_COUNT) chains in $::env(CHAINS_FILE)"
