# After the clock tree

source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/cts_spread.tcl

# Free the clock gates that cts_before.tcl held for the tree builder
if {![info exists ::llr_held_gates]} {
  error "cts_after: cts_before.tcl left no list of held clock gates"
}
foreach inst $::llr_held_gates {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "cts_after: held clock gate [$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Clock pins that cts_before.tcl took off the clock net
proc llr_loose_clocks {block master} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set pin [$inst findITerm clk]
      if {[$pin getNet] eq "NULL"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Centre of a pin in database units
proc llr_pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the leaf nets of the register tree
# A leaf net drives registers only, not further tree buffers.
proc llr_leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
  return $leaves
}

# Insert a clock buffer at a place in database units and return it
# insert_buffer appends a number to the names that it is given.
proc llr_clock_buffer {net loads x y name} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $loads \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name $name -net_name clknet_$name]
  sta::sta_to_db_inst $inst
}

proc llr_input {inst} {
  get_pins [$inst getName]/A
}

proc llr_output_net {inst} {
  [$inst getFirstOutput] getNet
}

# Give each bank a leaf buffer of its own
# The buffer stands next to the bank's clock pin and hangs on the net that
# feeds the buffer driving the nearest leaf buffer. Hung on a leaf net itself,
# the bank's pin and 55 um of wire slowed that leaf by 57 ps, and one level
# lower than now the banks were still clocked 20 to 30 ps after the mean.
set leaves [llr_leaf_nets $block]
if {[llength $leaves] == 0} {
  error "cts_after: the tree has no leaf buffer named clkbuf_*"
}
set banks [llr_loose_clocks $block fakeram7_256x256]
if {[llength $banks] != 2} {
  error "cts_after: found [llength $banks] loose bank clock pins, expected 2"
}
foreach pin $banks {
  lassign [llr_pin_centre $pin] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_buffer [[[lindex $best 0] getFirstOutput] getInst]
  set feeder [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
  set parent [[$feeder findITerm A] getNet]
  $pin connect $parent
  set name [[$pin getInst] getName]/clk

  # Estimate again after the odb edit, or insert_buffer stops with EST-0104.
  estimate_parasitics -placement
  set bank_buffer [llr_clock_buffer $parent [get_pins $name] [expr {$pin_x - 2000}] $pin_y clkbuf_bank]
  utl::info FLW 923 "cts_after: $name on [$bank_buffer getName], fed like [$feeder getName]"
}

# Buffer the clock port next to its pin
# The port's driver then sees a short wire, and the register tree and the
# partition branch below both start from this buffer.
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set port_loads [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == input"]
set port_buffer [llr_clock_buffer [$port getNet] $port_loads $port_x $core_y clkbuf_port]
set root_net [llr_output_net $port_buffer]

# Give the partitions a branch of their own
# Each partition clocks its registers its insertion delay after its pin, so
# the pins must be clocked that much before the top's registers. The branch
# is an H: one buffer for the west pair of pins, one for the east pair, a
# splitter between them at mid-spine and a trunk buffer in the column channel.
# The east buffer stands west of the keep-out, and the west buffer as far from
# its pins, so that both pairs see the same wire.
set partitions [llr_loose_clocks $block llr_carrier]
if {[llength $partitions] != 4} {
  error "cts_after: found [llength $partitions] loose partition clock pins, expected 4"
}
set pin_xs [lsort -integer -unique [lmap pin $partitions {lindex [llr_pin_centre $pin] 0}]]
set pin_ys [lsort -integer -unique [lmap pin $partitions {lindex [llr_pin_centre $pin] 1}]]
if {[llength $pin_xs] != 2 || [llength $pin_ys] != 2} {
  error "cts_after: partition clock pins lie at x $pin_xs and y $pin_ys, expected two of each"
}
lassign $pin_xs west_pin_x east_pin_x
set west {}
set east {}
foreach pin $partitions {
  $pin connect $root_net
  if {[lindex [llr_pin_centre $pin] 0] == $west_pin_x} {
    lappend west [[$pin getInst] getName]/clk
  } else {
    lappend east [[$pin getInst] getName]/clk
  }
}
estimate_parasitics -placement
set middle_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
set east_x [expr {[lindex [dict get $::floorplan keepout] 0] - 3000}]
set west_x [expr {$west_pin_x - ($east_pin_x - $east_x)}]
set west_buffer [llr_clock_buffer $root_net [get_pins $west] $west_x $middle_y clkbuf_carrier_west]
set east_buffer [llr_clock_buffer $root_net [get_pins $east] $east_x $middle_y clkbuf_carrier_east]
set split [llr_clock_buffer $root_net [concat [llr_input $west_buffer] [llr_input $east_buffer]] \
  [expr {($west_x + $east_x) / 2}] $middle_y clkbuf_carrier_split]
set branch [llr_clock_buffer $root_net [llr_input $split] $port_x [expr {($core_y + $middle_y) / 2}] \
  clkbuf_carrier_trunk]

# Mean arrival over a list of clock pins
# The late rise is the slow corner's, the early rise the fast corner's.
proc llr_mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Delay the branch or the register tree until the partitions line up
# The partition's own tree scales less between corners than the top's, so a
# partition aligned at SS runs about 35 ps late at FF. Each step therefore
# moves the mean of the two corners' gaps toward zero, by one more buffer at
# the head of the branch or between the port buffer and the register tree. A
# step moves the slow gap by about 23 ps and the fast one by about 13 ps.
# The target is the mean arrival over all the partition's registers
# (port_arrival.tcl), so that both levels' means agree and flat timing counts
# port budgets from the same point as each level alone. Lined up with the
# port registers instead, the top's registers ran 8.2 ps after the
# partitions' mean at FF (run sixth_pass), and flat timing read input-port
# hold 6 ps worse than the top alone. The view's max_clock_tree_path is the
# latest register and put the top's registers 50 ps late (run first_pass).
# The partition's registers count under an ideal edge at its pin. Under the
# edge that the top brings they sit later (port_arrival.tcl), but here the
# placement estimate gives the pins 88 to 97 ps of transition where the routed
# top gave 49 to 69 ps (the build of run ninth_pass), so the ECO counts the
# transition on the routed wires instead (eco.tcl).
set_propagated_clock [all_clocks]
set insertion [dict create \
  max [llr_carrier_port_arrival slow all] \
  min [llr_carrier_port_arrival fast all]]
set registers [llr_register_clocks]
set partition_clocks [get_pins u_carrier*/clk]
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  set gaps {}
  foreach side {max min} {
    set register_arrival [llr_mean_arrival $registers $side]
    set partition_arrival [llr_mean_arrival $partition_clocks $side]
    dict set gaps $side [expr {$register_arrival - $partition_arrival - [dict get $insertion $side]}]
    utl::info FLW 926 [format "cts_after: %s registers at %.1f ps, partition pins at %.1f ps plus their registers at %.1f, gap %+.1f ps" \
      [expr {$side eq "max" ? "slow" : "fast"}] $register_arrival $partition_arrival [dict get $insertion $side] \
      [dict get $gaps $side]]
  }
  set gap [expr {([dict get $gaps max] + [dict get $gaps min]) / 2}]
  if {abs($gap) <= 9.0} {
    break
  }
  if {$gap > 0} {
    set branch [llr_clock_buffer $root_net [llr_input $branch] $port_x $core_y clkbuf_carrier_delay]
  } else {
    set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact $loads [llr_input $branch]]
    llr_clock_buffer $root_net $loads $port_x $core_y clkbuf_register_delay
  }
}
if {abs($gap) > 9.0} {
  error "cts_after: the partition pins are [format %+.1f $gap] ps off their place after $step steps"
}
detailed_placement
llr_spread_crowded cts_after 0.80 2

# Read the constraints again against the built tree
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
if {![info exists ::env(TOP_FLOW_SDC)]} {
  error "cts_after: TOP_FLOW_SDC is not set"
}
source $::env(TOP_FLOW_SDC)

# Time the rest of the flow in function mode with scan_en free
# The flow's SDC leaves scan_en and test_mode free so that shift paths get
# hold repair. At 889 ps the scan enable tree to 6,800 flops missed setup by
# 1.4 ns and the repair ran out of buffers (RSZ-0060), and the reset bypass
# behind test_mode missed by 42 ps. Both act only in scan modes, where the
# clock runs at 10 ns: test_mode is held at 0 here, and paths from scan_en get
# eleven functional periods of setup with their hold check at the launch
# edge, as at the partition. Sign-off times both in its shift mode.
set_case_analysis 0 [get_ports test_mode]
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
llr_clock_report cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold on the built tree, and legalize in the fences
# Scan chains hop between gated and free registers, whose clock paths part
# near the root, so 5% OCV on about 300 ps of latency at FF takes thousands of
# hold buffers. The default cap of 20% of the instances stopped the repair
# with RSZ-0060 at 6,118 of them.
# The hold buffers HB1xp67 to HB4xp67 are barred with every *xp* cell by
# the shared list; here they are freed for this repair, so that a hop takes
# one delay cell where it took several buffers.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $hold_cells] == 0} {
  error "cts_after: no HB*xp67 hold cells in the libraries"
}
unset_dont_use $hold_cells
repair_timing_helper -max_buffer_percent 40
detailed_placement
utl::info FLW 924 "Placement violations after the tree's repair [check_placement -verbose]."
estimate_parasitics -placement
llr_clock_report cts_repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
