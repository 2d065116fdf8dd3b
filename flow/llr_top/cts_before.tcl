# Before the clock tree

source $::env(TOP_FLOW)/cts_legalize.tcl
source $::env(TOP_FLOW)/cts_report.tcl

# Size the tree for M5
# Clock wires run on M5, whose resistance is well under the platform's default
# estimate.
set_wire_rc -clock -layer M5

# Take the banks' and partitions' clock pins off the clock net
# The tree builder would put them on a macro tree ahead of the registers: the
# banks well before the registers that read them, and the partitions so late
# that, with their insertion delay added, every top register was clocked at
# 650 ps. cts_after.tcl hangs the banks on the register tree and gives the
# partitions a branch of their own.
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 llr_carrier}} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_before: [$inst getName] has no connected clk pin"
  }
  set net [$pin getNet]
  $pin disconnect
  incr taken
  utl::info FLW 921 "cts_before: [$inst getName]/clk taken off [$net getName]"
}
if {$taken != 6} {
  error "cts_before: took $taken macro clock pins off the tree, expected 6"
}

# Check the partition's insertion delay
# cts_after.tcl clocks each partition pin that much ahead of the top's
# registers. The budget view carries none, so the flow must link the real slow
# view from this stage on.
set insertion [llr_carrier_insertion [llr_carrier_view]]
if {$insertion <= 0.0} {
  error "cts_before: [llr_carrier_view] gives llr_carrier no clock tree delay;\
    the partitions would be clocked as late as the top's registers"
}
utl::info FLW 922 "cts_before: llr_carrier insertion delay [format %.1f $insertion] ps from [llr_carrier_view]"

# Keep clock gates with a shared sink centre where placement put them
# The tree builder moves each clock gate to the centre of its sinks' box. The
# packer's staging slots hold one LLR bit of every beat side by side, so the
# sinks of all 64 staging gates share one centre: in run fourth_pass the tree
# stacked 21 gates and 22 tree buffers in one 5 um square (69% full after
# placement, 97% after the tree), and detailed routing stalled there. A gate
# whose sinks' centre has seven or more other gates' centres within a 15 um
# square is held (FIRM) for the tree builder, which moves no fixed gate;
# cts_after.tcl frees them again.
proc llr_sink_centre {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set square [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set centre [llr_sink_centre $inst]
  if {$centre eq {}} {
    error "cts_before: clock gate [$inst getName] drives no sink"
  }
  lassign $centre x y
  set bin [list [expr {$x / $square}] [expr {$y / $square}]]
  dict lappend gates $bin $inst
}
set ::llr_held_gates {}
dict for {bin insts} $gates {
  lassign $bin i j
  set near 0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $gates $key]} {
        incr near [llength [dict get $gates $key]]
      }
    }
  }
  if {$near >= 8} {
    foreach inst $insts {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        error "cts_before: clock gate [$inst getName] is [$inst getPlacementStatus], not PLACED"
      }
      $inst setPlacementStatus FIRM
      lappend ::llr_held_gates $inst
    }
  }
}
utl::info FLW 928 "cts_before: [llength $::llr_held_gates] of [llength [concat {*}[dict values $gates]]] clock gates held in place for the tree builder"
