# ----------------------------------------------------------------------------
# 6_eco.tcl    Last timing, slew and capacitance repairs on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 5_route $CORNERS
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc misses {stage} {
  extract_routed $stage $::LAYOUT_DIR/$stage.spef
  read_spef $::LAYOUT_DIR/$stage.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # scan_en is a constant in both modes, so the timer passes over its tree
  # unless the case is lifted; sign-off still holds those nets to the limits.
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: worst setup slack %.1f ps, hold %.1f ps, %d slew and capacitance misses" $setup $hold $electrical]
  return [expr {$setup < $::ECO_SETUP_SLACK_MARGIN || $hold < $::ECO_HOLD_SLACK_MARGIN || $electrical > 0}]
}

# Pins and places of each net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

if {[misses 5_route]} {
  set before [net_shapes]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
  set_case_analysis 0 [get_ports scan_en]
  # Hold repair may spend setup slack down to the setup margin. Both margins
  # keep in hand what the sign-off's extraction and timer take back. A hook
  # may set how far setup repair goes before it stops for area.
  if {[llength [info procs eco_repair_config]] > 0} {
    eco_repair_config
  }
  repair_timing -setup_margin $ECO_SETUP_SLACK_MARGIN -hold_margin $ECO_HOLD_SLACK_MARGIN {*}$HOLD_REPAIR_OPTIONS

  # Repair leaves ends whose last net also feeds a pin short of setup. Each
  # such end gets a delay cell of its own, before its pin alone, while the
  # setup through that pin allows.
  set padded 0
  set short  0
  for {set round 0} {$round < $ECO_PAD_ROUNDS} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $ECO_HOLD_SLACK_MARGIN] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] > $ECO_SETUP_SLACK_MARGIN + $ECO_PAD_SETUP_COST} {
        lappend ends $pin
      } elseif {$round == 0} {
        incr short
      }
    }
    if {[llength $ends] == 0} {
      break
    }
    foreach pin $ends {
      set iterm [$block findITerm [get_full_name $pin]]
      set box   [$iterm getBBox]
      insert_buffer -buffer_cell $ECO_PAD_CELL -load_pins [list $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
      incr padded
    }
    estimate_parasitics -global_routing
  }
  puts "eco: $padded delay cells before single hold ends, $short ends left for want of setup slack"

  # Hold cells that setup cannot afford. Repair before routing can leave a
  # string of hold cells on a path that routing then made short of setup:
  # in release 2.0's layout two of them held a port path into an early
  # clocked register at +10.9 ps at sign-off against the 15 ps goal, where
  # the path kept more than 40 ps of hold. On each path under the setup
  # margin, the hold cell nearest its end goes if the hold slack through it,
  # less the cell's own delay at the fast corner, still meets the hold
  # margin with ECO_UNPAD_HOLD_SPARE in hand; one cell a path a round.
  set unpadded 0
  for {set round 0} {$round < $ECO_UNPAD_ROUNDS} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $ECO_SETUP_SLACK_MARGIN] {
      foreach point [lreverse [get_property $path points]] {
        set pin  [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $cell]
        if {![string match $ECO_HOLD_CELL_PATTERN [get_property $cell ref_name]] || $name in $names} {
          continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set delay [expr {min([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {[get_property $pin slack_min] - $delay >= $ECO_HOLD_SLACK_MARGIN + $ECO_UNPAD_HOLD_SPARE} {
          lappend names $name
        }
        break
      }
    }
    if {[llength $names] == 0} {
      break
    }
    remove_buffers {*}$names
    incr unpadded [llength $names]
    estimate_parasitics -global_routing
  }
  puts "eco: $unpadded hold cells taken off paths short of setup"

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of every net whose pins changed or moved are routed anew
  set after   [net_shapes]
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
  puts "eco: $touched nets touched"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $DETAILED_ROUTE_ITERS \
    -output_drc $LAYOUT_DIR/6_eco_drc.rpt
  set handle [open $LAYOUT_DIR/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations != 0} {
    write_stage 6_eco_failed
    error "eco route left $violations violations"
  }

  # Extraction reads the stage's DEF, so the stage is written first.
  write_stage 6_eco
  misses 6_eco
} else {
  foreach suffix {odb def} {
    file copy -force $LAYOUT_DIR/5_route.$suffix $LAYOUT_DIR/6_eco.$suffix
  }
}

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
