# Keep-out and scan after global placement

source $::env(TOP_FLOW)/keepout.tcl
llr_keepout_place

source $::env(TOP_FLOW)/scan_stitch.tcl
