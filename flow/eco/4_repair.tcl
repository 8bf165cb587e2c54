# ----------------------------------------------------------------------------
# 4_repair.tcl    Timing repair of the new cones on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco_3_route $CORNERS
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $LAYOUT_DIR/eco_1_new_cells.txt]
set new_cells [split [string trim [read $handle]] \n]
close $handle
set is_new [dict create]
foreach name $new_cells {
  dict set is_new $name 1
}

proc misses {stage} {
  extract_routed $stage $::LAYOUT_DIR/$stage.spef
  read_spef $::LAYOUT_DIR/$stage.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco repair: worst setup slack %.1f ps, hold %.1f ps, %d slew and capacitance misses" $setup $hold $electrical]
  return [expr {$setup < $::ECO_SETUP_SLACK_MARGIN || $hold < $::ECO_HOLD_SLACK_MARGIN || $electrical > 0}]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    dict set pins [$net getName] $list
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Repair, new cells only
# ----------------------------------------------------------------------------

# Start cells are held as they are, so repair can only size the new cells and
# buffer their nets. Buffers it adds join the new cells.
if {[misses eco_3_route]} {
  set before [net_pins]
  set start  {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
  }
  # Repair legalizes what it sizes, so start cells are locked from here on.
  set held   {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }

  global_route -start_incremental

  # A cone that reads a net on a path near its limit would slow that path
  # with its loads, and the start cells there cannot be sized. Those loads
  # are moved behind a buffer of their own, placed at the net's driver.
  set handle [open $LAYOUT_DIR/eco_1_leaf_nets.txt]
  set leaf_nets [split [string trim [read $handle]] \n]
  close $handle
  set isolated 0
  foreach name $leaf_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver slack_max] > $ECO_ISOLATE_SLACK} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [[[$block findITerm [get_full_name $driver]] getInst] getBBox]
    insert_buffer -buffer_cell $ECO_ISOLATE_CELL -load_pins $loads \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
    incr isolated
  }
  puts "eco repair: $isolated nets read by the cones behind buffers"

  # Repair may buffer only nets that reach a new cell. A start net whose
  # slack moved with its neighbours' new wires keeps its own margin.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set reaches_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start [[$iterm getInst] getName]] || [dict exists $is_new [[$iterm getInst] getName]]} {
        set reaches_new 1
        break
      }
    }
    if {!$reaches_new} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -global_routing

  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup_margin $ECO_SETUP_SLACK_MARGIN -hold_margin $ECO_HOLD_SLACK_MARGIN {*}$HOLD_REPAIR_OPTIONS
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set after   [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  puts "eco repair: [llength $added] cells added, $touched nets touched"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DETAILED_ROUTE_ITERS \
    -output_drc $LAYOUT_DIR/eco_4_repair_drc.rpt
  set handle [open $LAYOUT_DIR/eco_4_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations != 0} {
    write_stage eco_4_repair_failed
    error "eco repair route left $violations violations"
  }
  set handle [open $LAYOUT_DIR/eco_4_added_cells.txt w]
  puts $handle [join [lsort $added] \n]
  close $handle
} else {
  file copy -force $LAYOUT_DIR/eco_1_new_cells.txt $LAYOUT_DIR/eco_4_added_cells.txt
}

# The finish stage of the flow takes the database on from here.
write_stage eco_4_repair
write_stage 6_eco
misses eco_4_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
