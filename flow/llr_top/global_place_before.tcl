# Keep-out and ports before global placement

source $::env(TOP_FLOW)/keepout.tcl
source $::env(TOP_FLOW)/fences.tcl

# Lift the keep-out's blockage while the global placer runs
# The placer counts a placement blockage against the area of every fence, and
# so stops with GPL-0301 at the packer's fence. The keep-out has no rows, so no
# cell lands there meanwhile, and global_place_after.tcl puts the blockage back.
llr_keepout_lift

# Buffer the ports after global placement instead of before it
# Port buffers made now would join no fence, and the placer would leave a
# thousand of them over the banks, between the east pins and the combiner.
set ::env(DONT_BUFFER_PORTS) 1

# Lift the east column's fence while the global placer runs (see fences.tcl)
llr_fence_lift $::fence_after_global

# Hold the packer's write register in bit order (see packer_order.tcl)
source $::env(TOP_FLOW)/packer_order.tcl
llr_order_write_registers
