# ----------------------------------------------------------------------------
# sram_pin_margins.tcl    SRAM input slack and the clock-delay trade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set ::clock_tree_built 1
load_stage 7_finish $CORNERS
foreach corner $CORNERS {
  read_spef -corner $corner $LAYOUT_DIR/7_finish_$corner.spef
}
read_sdc $SDC_FUNC

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells at the two corners
# ----------------------------------------------------------------------------

# Late arrivals are the slow corner's, early ones the fast corner's
proc cell_delays {inst} {
  set name [$inst getName]
  set delays {}
  foreach kind {max min} {
    set in  [get_property [get_pins $name/A] arrival_${kind}_rise]
    set out [get_property [get_pins $name/Y] arrival_${kind}_rise]
    lappend delays [expr {$out - $in}]
  }
  return $delays
}

set slow_sum 0.0
set fast_sum 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  lassign [cell_delays $inst] slow fast
  if {$fast > 0.0} {
    set slow_sum [expr {$slow_sum + $slow}]
    set fast_sum [expr {$fast_sum + $fast}]
    incr hold_cells
  }
}
if {$hold_cells == 0} {
  error "sram margins: no hold cell timed"
}
set ratio [expr {$slow_sum / $fast_sum}]
puts [format "sram margins: %d hold cells, %.1f ps at SS (late) for each ps at FF (early)" $hold_cells $ratio]

# ----------------------------------------------------------------------------
# SRAM input pins
# ----------------------------------------------------------------------------

set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "clk" && [$iterm getNet] ne "NULL"} {
      set setup [get_property [get_pins [$inst getName]/$name] slack_max]
      set hold  [get_property [get_pins [$inst getName]/$name] slack_min]
      regsub {\[.*} $name {} family
      lappend pins [list [$inst getName]/$name $family $setup $hold]
    }
  }
}
puts [format "sram margins: %d SRAM input pins timed" [llength $pins]]

puts "sram margins: by pin family, worst setup at SS and worst hold at FF (ps)"
foreach family [lsort -unique [lmap pin $pins {lindex $pin 1}]] {
  set members [lsearch -all -inline -index 1 $pins $family]
  set setup [tcl::mathfunc::min {*}[lmap pin $members {lindex $pin 2}]]
  set hold  [tcl::mathfunc::min {*}[lmap pin $members {lindex $pin 3}]]
  puts [format "  %-10s %5d pins  setup %7.1f  hold %6.1f" $family [llength $members] $setup $hold]
}

# A later SRAM clock by delta gives every pin delta of setup and takes delta
# of hold. Where hold then falls under the margin, hold repair must add the
# shortfall at the fast corner, which costs the ratio above at the slow one.
puts "sram margins: SRAM clock later by delta (ps): pins under the hold margin, worst setup at SRAM pins"
foreach delta {0 10 20 30 40 50} {
  set short 0
  set worst ""
  foreach pin $pins {
    lassign $pin name family setup hold
    set missing [expr {$HOLD_SLACK_MARGIN - ($hold - $delta)}]
    set after [expr {$setup + $delta}]
    if {$missing > 0} {
      incr short
      set after [expr {$after - $ratio * $missing}]
    }
    if {$worst eq "" || $after < $worst} {
      set worst $after
    }
  }
  puts [format "  delta %3d  pins under margin %5d  worst setup %7.1f" $delta $short $worst]
}
