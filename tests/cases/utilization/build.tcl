# Utilization test databases

# 200 flops (SDFHx1 at scan area, 0.3645 um2) and 1000 INVx1 (0.04374 um2)
# give 116.64 um2 of cells. With the 16.72 x 42 um macro in the north-east
# corner, 18.72 x 44 um of the core is macro and halo.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(CASE_DIR)/cells.v
link_design utilization_case

# Write the synthesized database
write_db $::env(CASE_DIR)/synth.odb

# Write the floorplan of the given width
set width $::env(CASE_WIDTH)
set height 45.9
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
place_macro -macro_name u_ram -location [list [expr {$width - 16.72}] [expr {$height - 42.0}]] -orientation R0 -exact
write_db $::env(CASE_DIR)/$::env(CASE_NAME).odb
