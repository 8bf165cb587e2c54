# ----------------------------------------------------------------------------
# 2_place.tcl    Global placement, scan chains, repair, legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan slow

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first placement gives the flops' places for the scan chains; pins then
# follow the cells and chains within their edges, and the timed placement
# starts anew.
global_placement -skip_io -density $PLACE_DENSITY
source $FLOW_DIR/spares.tcl
source $FLOW_DIR/scan_stitch.tcl
place_pins -hor_layers $PIN_LAYERS_HOR -ver_layers $PIN_LAYERS_VER -corner_avoidance 2.0
global_placement -timing_driven -density $PLACE_DENSITY

# Spares stay fixed through the timed placement, which would otherwise pull
# each cluster off its grid point, and are legalized with the rest.
foreach inst $spare_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell $PORT_BUFFER_CELL
estimate_parasitics -placement
# The scan_en tree is held to the slew limit too, although both modes set
# scan_en to a constant and the timer would otherwise pass over it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
set_case_analysis 0 [get_ports scan_en]
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format summary -sort_by_slack
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -sort_by_slack

write_stage 2_place
