# ----------------------------------------------------------------------------
# ci_gate.tcl    Routed-database gate for continuous integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 7_finish $CORNERS
foreach corner $CORNERS {
  read_spef -corner $corner $LAYOUT_DIR/7_finish_$corner.spef
}

set failures {}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "supply: $unconnected supply pins on no net"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  lappend failures "routing: [llength $unrouted] unrouted nets, e.g. [lrange $unrouted 0 4]"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Negative slack fails unless signoff/pending lists the slack check.
set pending ""
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  set pending [read $handle]
  close $handle
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ci gate: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 && ![regexp -line {^macro_op_cache:slack} $pending]} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0 && ![regexp -line {^macro_op_cache:slack} $pending]} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "ci gate: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ci gate: pass"
