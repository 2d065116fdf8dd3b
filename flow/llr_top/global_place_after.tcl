# Keep-out, ports and scan after global placement

source $::env(TOP_FLOW)/keepout.tcl
source $::env(TOP_FLOW)/fences.tcl
llr_keepout_place

# Let the packer's write register go (see packer_order.tcl)
source $::env(TOP_FLOW)/packer_order.tcl
llr_release_write_registers

# Build the east column's fence again, before the ports are buffered
llr_fence_restore

# Buffer the ports and give each buffer the fence of the logic it serves
buffer_ports
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] eq "NULL"} {
      lappend port_buffers [$iterm getInst]
    }
  }
}
llr_fence_adopt_by_net $port_buffers

source $::env(TOP_FLOW)/scan_stitch.tcl
