# ----------------------------------------------------------------------------
# 3_route.tcl    Changed nets routed again, the rest kept
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco_2_place $CORNERS
set block [ord::get_db_block]

# Nets that gained or lost a pin lose their wires; the router keeps every
# other sound wire in place and routes only what is open.
set handle [open $LAYOUT_DIR/eco_1_touched_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco route: wires of $cleared of [llength $names] touched nets cleared"

foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $LAYOUT_DIR/eco_3_route_congestion.rpt

set drc_report $LAYOUT_DIR/eco_3_route_drc.rpt
file delete -force $drc_report
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $DETAILED_ROUTE_ITERS \
  -output_drc $drc_report

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco route: $violations violations"
if {$violations != 0} {
  write_stage eco_3_route_failed
  error "eco route left $violations violations, listed in $drc_report"
}

# Extraction reads the stage's DEF, so the stage is written first.
write_stage eco_3_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed eco_3_route $LAYOUT_DIR/eco_3_route.spef
read_spef $LAYOUT_DIR/eco_3_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
