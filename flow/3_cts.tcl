# ----------------------------------------------------------------------------
# 3_cts.tcl    Clock trees from the core centre, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_place $CORNERS

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The builder may balance SRAMs as a macro tree of their own, apart from
# their flops; they join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Spare flops off the tree builder
# ----------------------------------------------------------------------------

# Balanced as sinks, the 91 spare flops reshaped the tree and cost about 500
# hold cells (runs 18 and 21); they get a tree of their own once the
# register tree stands.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match ${SPARE_PREFIX}* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set iterm [$inst findITerm CLK]
    lappend spare_flops [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The core clock enters at the south edge; a root buffer at the core centre
# starts its tree there.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $CTS_ROOT_BUFFER \
  -net [[$block findBTerm $CORE_CLOCK_PORT] getNet] \
  -location [list $centre_x $centre_y] \
  -buffer_name $CTS_ROOT_NAME -net_name $CTS_ROOT_NAME]
set_dont_touch $root
detailed_placement

# Clock wires are priced as the layer they route on, not the kit's default
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUF_LIST -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW
repair_clock_nets

# ----------------------------------------------------------------------------
# Buffers that drive one clock gate alone
# ----------------------------------------------------------------------------

# The builder hangs some gates one buffer deeper than their neighbours. The
# skew that this adds between gated branches costs hold cells at the fast
# corner, so the gate takes the buffer's input net instead.
# A buffer stays where the gate would see more slew on the buffer's input net
# than the tree aims at its leaves: there the input net is a long wire, and
# one gate whose buffer was removed read 98 ps at the typical corner.
estimate_parasitics -placement
set lone_buffers {}
set lone_kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set buffer [$driver getInst]
  set sink   [lindex $sinks 0]
  if {![string match $CLOCK_GATE_PATTERN [[[$sink getInst] getMaster] getName]]
      || ![string match BUF* [[$buffer getMaster] getName]]
      || [[$sink getMTerm] getName] ne "CLK"} {
    continue
  }
  set input_slew [get_property [get_pins [$buffer getName]/A] slew_max]
  if {$input_slew > $LONE_BUFFER_MAX_SLEW} {
    puts [format "lone clock buffer kept: %s ahead of %s, %.1f ps at its input" [$buffer getName] \
      [[$sink getInst] getName] $input_slew]
    incr lone_kept
    continue
  }
  lappend lone_buffers [list $buffer $sink $net]
}
foreach entry $lone_buffers {
  lassign $entry buffer sink net
  set feed [[$buffer findITerm A] getNet]
  puts "lone clock buffer: [$buffer getName] ahead of [[$sink getInst] getName], now on [$feed getName]"
  $sink disconnect
  $sink connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "lone clock buffers removed: [llength $lone_buffers], kept: $lone_kept"

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, strong for its 25 fF clock pin, fed
# from an ungated net of its old clock tree near by. The net is the one
# whose arrival plus the buffer's delay comes closest to the registers' mean
# arrival at both corners: wire delay does not shrink at the fast corner as
# cells do, so a far tap comes late there and costs hold buffers. A second
# pass corrects each choice by the delays that the first one showed.
set ::clock_tree_built 1
read_sdc $SDC_FUNC
estimate_parasitics -placement

proc reaches {net target} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $target} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Latest arrival at the slow corner, earliest at the fast one
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Mean register clock arrivals, and the tree's buffer-driven nets with the
# places of their pins
set late  0.0
set early 0.0
set count 0
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      lassign [arrivals [$inst getName]/CLK] max min
      set late  [expr {$late + $max}]
      set early [expr {$early + $min}]
      incr count
    }
    set box [$iterm getBBox]
    lappend places [$inst getName]/[[$iterm getMTerm] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend feeds [list $net $places]
  }
}
set targets [list [expr {$late / max($count, 1)}] [expr {$early / max($count, 1)}]]
puts [format "sram clock: registers' mean clock arrival %.1f ps slow, %.1f ps fast" {*}$targets]

proc best_feed {iterm old_net delays} {
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round($::SRAM_CLOCK_REACH * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best  ""
  set best_error 0
  foreach feed $::feeds {
    lassign $feed net places
    set tap ""
    set tap_distance $reach
    foreach {pin px py} $places {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $tap_distance} {
        set tap $pin
        set tap_distance $distance
      }
    }
    if {$tap eq "" || ![reaches $net $old_net]} {
      continue
    }
    # A tap that is already slow lies at the far end of a long branch, which
    # the SRAM buffer would lengthen: one clock gate 100 um out on a leaf's
    # branch, with two SRAM buffers tapped at it, read 98 ps at the typical
    # corner (run 20).
    if {[get_property [get_pins $tap] slew_max] > $::CLOCK_PIN_MAX_SLEW} {
      continue
    }
    set error 0.0
    foreach arrival [arrivals $tap] delay $delays target $::targets {
      set error [expr {$error + abs($arrival + $delay - $target)}]
    }
    if {$best eq "" || $error < $best_error} {
      set best [list $net $tap]
      set best_error $error
    }
  }
  return $best
}

set index 0
set hung {}
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  set best [best_feed $iterm $old_net $SRAM_CLOCK_DELAY]
  if {$best eq ""} {
    error "no ungated clock net below [$old_net getName] within $SRAM_CLOCK_REACH um of [[$iterm getInst] getName]"
  }
  lassign $best feed tap
  set buffer [odb::dbInst_create $block [$db findMaster $SRAM_CLOCK_BUFFER] sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $old_net $buffer $tap]
  incr index
}
detailed_placement
estimate_parasitics -placement

foreach entry $hung {
  lassign $entry iterm old_net buffer tap
  set delays {}
  foreach at_pin [arrivals [[$iterm getInst] getName]/clk] at_tap [arrivals $tap] {
    lappend delays [expr {$at_pin - $at_tap}]
  }
  # With the SRAM buffers hung, a tap's slew can pass the limit, its own
  # included; the buffer then stays on the net that it was first given.
  set better [lindex [best_feed $iterm $old_net $delays] 0]
  if {$better ne "" && $better ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $better
  }
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry iterm old_net buffer
  puts [format "sram clock: %s from %s, arrival %.1f ps slow, %.1f ps fast" [[$iterm getInst] getName] \
    [[[$buffer findITerm A] getNet] getName] {*}[arrivals [[$iterm getInst] getName]/clk]]
}

# ----------------------------------------------------------------------------
# Spare flops on a tree of their own
# ----------------------------------------------------------------------------

# The spare flops get a small tree of their own, fed from the root buffer's
# net at the core centre, so that their clock pins see the tree's slew and
# the register tree keeps the shape that it has without them. Hung on the
# nearest ungated net of the register tree, eight spares of the south edge
# shared one synchronizer's leaf and ten more an upper net, and their clock
# pins read up to 78 ps at the typical corner; taken by the tree builder as
# sinks of the register tree, they cost about 500 hold cells (run 21).
if {[llength $spare_flops] > 0} {
  set root_net ""
  foreach inst [$block getInsts] {
    if {[string match ${CTS_ROOT_NAME}* [$inst getName]]} {
      set root_net [[$inst findITerm Y] getNet]
    }
  }
  if {$root_net eq ""} {
    error "no root buffer of the core clock tree"
  }
  set spare_root [odb::dbInst_create $block [$db findMaster $CTS_ROOT_BUFFER] ${CTS_ROOT_NAME}_spares]
  set spare_net  [odb::dbNet_create $block ${CTS_ROOT_NAME}_spares_net]
  $spare_net setSigType CLOCK
  [$spare_root findITerm A] connect $root_net
  [$spare_root findITerm Y] connect $spare_net
  $spare_root setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $spare_root setPlacementStatus PLACED
  foreach entry $spare_flops {
    [lindex $entry 0] connect $spare_net
  }
  detailed_placement
  clock_tree_synthesis -clk_nets [$spare_net getName] -buf_list $CTS_BUF_LIST -max_slew $CTS_MAX_SLEW
  detailed_placement
  puts "spare flops on their own tree: [llength $spare_flops], from [$root_net getName]"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock pins at the far end of a long branch
# ----------------------------------------------------------------------------

# The builder can hang a sink far from its leaf buffer: one clock gate sat
# 100 um from it, with two SRAM clock buffers beyond it, and read 98 ps at the
# typical corner (run 20). A clock gate, register or SRAM clock buffer whose
# clock input reads more than CLOCK_PIN_MAX_SLEW at the slow corner moves to
# a buffered net of the same gating domain with a pin within
# CLOCK_PIN_REACH, whose arrival there is within CLOCK_PIN_SKEW of its own at
# both corners, so that skew changes by no more than that. The nearest such
# nets are tried in turn, and a move stands only if the pin and the new
# net's clock inputs then read within the limit.
proc gating_domain {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ${::SPARE_PREFIX}* [$inst getName]]} {
    return ""
  }
  if {[string match $::CLOCK_GATE_PATTERN $master] || [string match SDF* $master] || [string match DFF* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    return [$inst findITerm A]
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Worst slew over the clock inputs on a net
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_input [$iterm getInst]] ne ""} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set far_pins {}
foreach inst [$block getInsts] {
  set iterm [clock_input $inst]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  if {$slew > $CLOCK_PIN_MAX_SLEW} {
    lappend far_pins [list $iterm $slew]
  }
}
set reach [expr {round($CLOCK_PIN_REACH * $dbu)}]
set moved 0
foreach entry $far_pins {
  lassign $entry iterm slew
  set name   [pin_name $iterm]
  set net    [$iterm getNet]
  if {[get_property [get_pins $name] slew_max] <= $CLOCK_PIN_MAX_SLEW} {
    puts [format "far clock pin: %s, %.1f ps, within the limit after earlier moves" $name $slew]
    continue
  }
  set own    [arrivals $name]
  set domain [gating_domain $net]
  set box    [$iterm getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach candidate [$block getNets] {
    if {$candidate eq $net || [$candidate getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set tap ""
    set tap_distance $reach
    foreach other [$candidate getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        continue
      }
      set other_box [$other getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x)
                          + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      if {$distance < $tap_distance} {
        set tap [pin_name $other]
        set tap_distance $distance
      }
    }
    if {$tap eq "" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [gating_domain $candidate] ne $domain} {
      continue
    }
    set fits 1
    foreach at_tap [arrivals $tap] at_own $own {
      if {abs($at_tap - $at_own) > $CLOCK_PIN_SKEW} {
        set fits 0
      }
    }
    if {$fits} {
      lappend ranked [list $tap_distance $candidate]
    }
  }
  set done ""
  foreach choice [lrange [lsort -integer -index 0 $ranked] 0 [expr {$CLOCK_PIN_TRIES - 1}]] {
    set candidate [lindex $choice 1]
    $iterm disconnect
    $iterm connect $candidate
    estimate_parasitics -placement
    set after [net_slew $candidate]
    if {$after <= $CLOCK_PIN_MAX_SLEW} {
      set done [format "from %s to %s, %.1f ps on that net now" [$net getName] [$candidate getName] $after]
      break
    }
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
  }
  if {$done eq ""} {
    puts [format "far clock pin kept: %s, %.1f ps, %d nets tried" $name $slew [llength [lrange $ranked 0 [expr {$CLOCK_PIN_TRIES - 1}]]]]
    continue
  }
  incr moved
  puts [format "far clock pin moved: %s, %.1f ps, %s" $name $slew $done]
}
puts "far clock pins: [llength $far_pins], moved $moved"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers behind early clock gates
# ----------------------------------------------------------------------------

# The port budgets count from a register at the mean clock arrival, and the
# sign-off holds every register on a port path within 5% of the period of
# it. The builder hangs a few small gated branches one or two buffers
# shallower than the rest: a flush_thread register behind such a gate came
# 50 ps early, which cost the port path its setup (run 21). Each clock gate
# with a register on a port path whose branch arrives more than
# PORT_BRANCH_EARLY before the registers' mean at the slow corner gets a
# clock buffer before its clock pin, up to PORT_BRANCH_BUFFERS of them.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $::CLOCK_GATE_PATTERN [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc budget_ports {ports} {
  set kept {}
  foreach port $ports {
    set skip 0
    foreach pattern $::PORT_BRANCH_SKIP_PORTS {
      if {[string match $pattern [get_full_name $port]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}
set data_inputs  [budget_ports [all_inputs -no_clocks]]
set data_outputs [budget_ports [all_outputs]]
set port_registers [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -only_cells]]
set mean_late [lindex $targets 0]
set early_gates {}
foreach cell $port_registers {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [gate_of [$inst findITerm CLK]]
  if {$gate eq ""} {
    continue
  }
  set late [lindex [arrivals [$inst getName]/CLK] 0]
  if {$mean_late - $late > $PORT_BRANCH_EARLY} {
    dict set early_gates [$gate getName] [expr {max($mean_late - $late,
      [dict exists $early_gates [$gate getName]] ? [dict get $early_gates [$gate getName]] : 0)}]
  }
}
set delayed 0
dict for {name early} $early_gates {
  set count [expr {min($PORT_BRANCH_BUFFERS, max(1, round(($early - $PORT_BRANCH_EARLY / 2.0) / $PORT_BRANCH_STEP)))}]
  for {set index 0} {$index < $count} {incr index} {
    set iterm [[$block findInst $name] findITerm CLK]
    set box   [$iterm getBBox]
    insert_buffer -buffer_cell $PORT_BRANCH_BUFFER -load_pins [list $name/CLK] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name port_branch_${delayed}_$index -net_name port_branch_net_${delayed}_$index
  }
  puts [format "port branch: %s came %.1f ps early, %d buffers before its clock pin" $name $early $count]
  incr delayed
}
puts "port branches delayed: $delayed"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by leaf clock net
# ----------------------------------------------------------------------------

source $FLOW_DIR/scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

global_connect

estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup_margin $SETUP_SLACK_MARGIN -hold_margin $HOLD_SLACK_MARGIN {*}$HOLD_REPAIR_OPTIONS

# Hold buffers on long nets can break the slew limit; mend that, then hold again
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN {*}$HOLD_REPAIR_OPTIONS
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_clock_gate_slew
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
report_design_area

write_stage 3_cts
