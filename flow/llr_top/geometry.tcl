# Top floorplan geometry

# Every length below is in database units (1 nm), so that grid arithmetic stays exact.
# The outlines come from the masters' LEF views, never from typed sizes.

proc llr_snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc llr_snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

proc llr_snap_near {value grid} {
  expr {(($value + $grid / 2) / $grid) * $grid}
}

proc llr_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not loaded; check ADDITIONAL_LEFS"
  }
  list [$master getWidth] [$master getHeight]
}

# Grids
# Partition origins sit on 432 nm in x (site 54, M5 pitch 48, M3 pitch 36) and
# on the 270 nm row grid in y, so that their pins land on the top's tracks.
set site_x 54
set row_y 270
set origin_x 432
set origin_y 270
set square_grid 540

# Outlines
lassign [llr_master_size llr_carrier] partition_w partition_h
lassign [llr_master_size fakeram7_256x256] bank_w bank_h

# Margins and channels
set core_margin 1080
set edge_x [llr_snap_up 2000 $origin_x]
set edge_y [llr_snap_up 2000 $origin_y]
set column_channel 10000
set keepout_channel 5500
set keepout_share 0.03
set aspect 1.4

# Solve height, width and keep-out together
# The keep-out side depends on the die area, and the die height on the spine that
# holds the keep-out, so iterate until the square stops growing.
set keepout_side 0
for {set pass 0} {$pass < 8} {incr pass} {
  set spine_h [expr {$keepout_side + 2 * $keepout_channel}]
  set die_h [llr_snap_up [expr {2 * $edge_y + 2 * $partition_h + $spine_h}] $row_y]
  set die_w [llr_snap_up [expr {int(ceil($aspect * $die_h))}] $origin_x]
  set side [expr {int(ceil(sqrt($keepout_share * $die_w * $die_h)))}]
  set side [llr_snap_up $side $square_grid]
  if {$side == $keepout_side} {
    break
  }
  set keepout_side $side
}

# Partition columns
set west_x $edge_x
set middle_x [llr_snap_up [expr {$west_x + $partition_w + $column_channel}] $origin_x]
set south_y $edge_y
set north_y [llr_snap_down [expr {$die_h - $edge_y - $partition_h}] $origin_y]
set spine_low [expr {$south_y + $partition_h}]
set spine_high $north_y

# Keep-out square, centred at 0.6 of the width and at mid-height
set keepout_x [llr_snap_near [expr {int(round(0.6 * $die_w - $keepout_side / 2.0))}] $site_x]
set keepout_y [llr_snap_near [expr {int(round(0.5 * $die_h - $keepout_side / 2.0))}] $row_y]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_side}] [expr {$keepout_y + $keepout_side}]]

# Banks at the east edge of the core
# Both banks face their pins west. The north bank is R0 and the south bank MX,
# so that both read ports lie next to the gap between them. The y origins put
# the M4 pins on the top's M4 tracks (offset 12, pitch 48).
set bank_x [llr_snap_down [expr {$die_w - $core_margin - $bank_w}] $site_x]
set bank_north_y [llr_snap_down [expr {$die_h - $core_margin - $bank_h}] 48]
set bank_south_y [expr {[llr_snap_up [expr {$core_margin - 24}] 48] + 24}]

# Column and spine edges
set west_east_edge [expr {$west_x + $partition_w}]
set middle_east_edge [expr {$middle_x + $partition_w}]
set column_middle [expr {($west_east_edge + $middle_x) / 2}]
set core_low $core_margin
set core_east [expr {$die_w - $core_margin}]
set core_north [expr {$die_h - $core_margin}]

# Power straps
# The grid and the pin placement share these, so that no pin track runs into a
# strap. Each entry is width, spacing, pitch and offset from the core's lower
# left; a pair of straps (VDD, then VSS) repeats at the pitch.
set straps [dict create \
  M5 {120 72 5400 300} \
  M6 {288 96 5400 513} \
  M7 {544 544 10800 2000} \
  M8 {1600 1600 21600 4000} \
  M9 {1600 1600 21600 4000}]

# East fences
# The packer needs more room than the spine has between the keep-out and the
# middle column, so its fence runs on east in the spine band. A strip along the
# banks' pin edge stays with the east column, so that the read side reaches every
# read pin and the gap between the banks.
set bank_strip 8640

set ::floorplan [dict create \
  die [list 0 0 $die_w $die_h] \
  core [list $core_margin $core_margin $core_east $core_north] \
  straps $straps \
  partition [list $partition_w $partition_h] \
  bank [list $bank_w $bank_h] \
  keepout $keepout \
  spine [list $spine_low $spine_high] \
  column [list $west_east_edge $middle_x] \
  east_column [list $middle_east_edge $bank_x] \
  bank_gap [list [expr {$bank_south_y + $bank_h}] $bank_north_y] \
  macros [list \
    u_carrier0 [list $west_x $north_y R0] \
    u_carrier1 [list $west_x $south_y MX] \
    u_carrier2 [list $middle_x $north_y R0] \
    u_carrier3 [list $middle_x $south_y MX] \
    u_bank0 [list $bank_x $bank_north_y R0] \
    u_bank1 [list $bank_x $bank_south_y MX]] \
  fences [list \
    spine_west [list \
      [list $core_low $spine_low $column_middle $spine_high]] \
    spine_symbol [list \
      [list $column_middle $spine_low [lindex $keepout 0] $spine_high]] \
    spine_packer [list \
      [list [lindex $keepout 2] $spine_low [expr {$bank_x - $bank_strip}] $spine_high]] \
    east_column [list \
      [list $middle_east_edge $core_low $bank_x $spine_low] \
      [list [expr {$bank_x - $bank_strip}] $spine_low $bank_x $spine_high] \
      [list $middle_east_edge $spine_high $bank_x $core_north] \
      [list $bank_x [expr {$bank_south_y + $bank_h}] $core_east $bank_north_y]]] \
]
