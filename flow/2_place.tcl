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

# The port buffering passes over an input that already drives one buffer, as
# the timed placement leaves on some; such an input gets a buffer at its pin
# here, where its first cell stands beyond PORT_FIRST_CELL_REACH.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skipped_loads [dict create]
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  dict set skipped_loads [$bterm getName] [lsort [lmap iterm [[$bterm getNet] getITerms] {$iterm getId}]]
}
buffer_ports -buffer_cell $PORT_BUFFER_CELL
set pin_buffers 0
dict for {name loads} $skipped_loads {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[llength $loads] == 0 || [lsort [lmap iterm [$net getITerms] {$iterm getId}]] ne $loads} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0.0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
  }
  if {$farthest <= $PORT_FIRST_CELL_REACH} {
    continue
  }
  insert_buffer -buffer_cell $PORT_BUFFER_CELL -net $net \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name pin_buffer -net_name pin_buffer_net
  incr pin_buffers
}
puts "place: $pin_buffers inputs that the port buffering passed over buffered at their pins"
# The net between a data port and its buffer stays as it is: repair would
# otherwise rebuffer it and move the first cell away from the pin again.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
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
