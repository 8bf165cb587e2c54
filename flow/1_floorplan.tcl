# ----------------------------------------------------------------------------
# 1_floorplan.tcl    Outline, macros, taps, power grid, pins, scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/scan_swap.tcl

read_technology
read_libraries slow
read_verilog $NETLIST
link_design $DESIGN_NAME
read_sdc $SDC_FUNC

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area counts every flop that the swap below turns into a scan flop.
set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne "" && ![string match $SCAN_SKIP_PATTERN [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $PLACE_SITE]
  if {$found ne "NULL"} {
    set site $found
  }
}

set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
if {[llength $CORE_SIZE] == 2} {
  lassign $CORE_SIZE core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
  set core_width  [expr {round(sqrt($core_area / $CORE_ASPECT_RATIO) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}
set die_width   [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height  [expr {$core_height + 2 * $CORE_MARGIN}]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $PLACE_SITE \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Kit grid; M2 has seven tracks a row, one of them over the rail
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.045 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.081 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.117 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.153 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.189 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.225 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.270 -y_pitch 0.270
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

source $FLOW_DIR/macros.tcl

tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x [lindex $MACRO_PLACE_HALO 0] \
  -halo_width_y [lindex $MACRO_PLACE_HALO 1]

source $FLOW_DIR/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------

source $FLOW_DIR/pins.tcl

swap_scan_flops
global_connect

write_stage 1_floorplan
