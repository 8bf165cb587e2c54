# ----------------------------------------------------------------------------
# 4_groute.tcl    Global route, timing repair on routed estimates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 3_cts $CORNERS

foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $LAYOUT_DIR/4_groute_congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup_margin $SETUP_SLACK_MARGIN -hold_margin $HOLD_SLACK_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
check_placement -verbose
global_connect

# The repairs moved and added cells: route again, still with no overflow
global_route -congestion_report_file $LAYOUT_DIR/4_groute_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
report_design_area

write_stage 4_groute
