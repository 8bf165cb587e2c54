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

# Balanced as sinks, the 91 spare flops reshaped the tree and cost about 800
# hold cells in one trial; hung on the nearest ungated leaf once the tree
# stands, they are clocked with that leaf's registers.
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
  -buffer_name core_clock_root -net_name core_clock_root]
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
set lone_buffers {}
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
puts "lone clock buffers removed: [llength $lone_buffers]"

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
    set error 0.0
    foreach arrival [arrivals $tap] delay $delays target $::targets {
      set error [expr {$error + abs($arrival + $delay - $target)}]
    }
    if {$best eq "" || $error < $best_error} {
      set best [list $net $tap]
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no ungated clock net below [$old_net getName] within $::SRAM_CLOCK_REACH um of [[$iterm getInst] getName]"
  }
  return $best
}

set index 0
set hung {}
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  lassign [best_feed $iterm $old_net $SRAM_CLOCK_DELAY] feed tap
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
  set better [lindex [best_feed $iterm $old_net $delays] 0]
  if {$better ne [[$buffer findITerm A] getNet]} {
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
# Spare flops onto the register tree
# ----------------------------------------------------------------------------

# The nearest register clock pin on a buffered net that the spare's old
# clock net reaches through buffers alone, so no clock gate stops it
foreach entry $spare_flops {
  lassign $entry iterm old_net
  set box [$iterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach feed $feeds {
    lassign $feed net places
    set nearest ""
    foreach {pin px py} $places {
      if {![string match */CLK $pin]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend ranked [list $nearest $net]
    }
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    if {[reaches [lindex $candidate 1] $old_net]} {
      set leaf [lindex $candidate 1]
      break
    }
  }
  if {$leaf eq ""} {
    error "no ungated clock net for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
}
puts "spare flops hung on the register tree: [llength $spare_flops]"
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
