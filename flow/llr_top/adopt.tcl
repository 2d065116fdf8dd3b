# Fence buffers before legalization

source $::env(TOP_FLOW)/fences.tcl

llr_fence_adopt_by_place
llr_fence_report
