# ----------------------------------------------------------------------------
# 5_route.tcl    Detailed route on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 4_groute $CORNERS

foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $LAYOUT_DIR/5_route_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $LAYOUT_DIR/5_route_drc.rpt
file delete -force $drc_report
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $DETAILED_ROUTE_ITERS \
  -output_drc $drc_report

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $violations violations"
if {$violations != 0} {
  write_stage 5_route_failed
  error "detailed route left $violations violations, listed in $drc_report"
}

# Extraction reads the stage's DEF, so the stage is written first.
write_stage 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed 5_route $LAYOUT_DIR/5_route.spef
read_spef $LAYOUT_DIR/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
