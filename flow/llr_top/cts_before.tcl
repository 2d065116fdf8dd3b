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
