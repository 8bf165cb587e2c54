# ----------------------------------------------------------------------------
# corner_slack.tcl    Worst slack of one stage, corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set STAGE       $::env(SLACK_STAGE)
set CORNER      $::env(SLACK_CORNER)
set MODE_SDC    $::env(SLACK_SDC)
set SPEF_FILE   [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
set DB_FILE     [expr {[info exists ::env(SLACK_DB)] ? $::env(SLACK_DB) : "$LAYOUT_DIR/$STAGE.odb"}]
set COPIES      [expr {[info exists ::env(SLACK_DIR)] ? $::env(SLACK_DIR) : "$LAYOUT_DIR/slack"}]
set ESTIMATE    [expr {$STAGE in {2_place 3_cts} ? "placement" : "global_route"}]
if {[info exists ::env(SLACK_ESTIMATE)] && $::env(SLACK_ESTIMATE) ne ""} {
  set ESTIMATE $::env(SLACK_ESTIMATE)
}

# ----------------------------------------------------------------------------
# One corner loaded
# ----------------------------------------------------------------------------

# Under scan_en = 1 the condition "(ENA) + (!ENA * SE)" of a clock gate's
# GCLK fall arc holds, and the timer then drops the gate's unconditional arc,
# so no flop behind a gate is clocked in shift mode. The sequential libraries
# are read from copies without that condition, as the sign-off reads them.
file mkdir $COPIES
read_technology
foreach file $LIB_FILES($CORNER) {
  if {[string match *_SEQ_* [file tail $file]]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      error "corner slack: no clock-gate condition in $file"
    }
    set file [file join $COPIES [file tail $file]]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}
read_db $DB_FILE
set_layer_parasitics
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# Before the tree the clocks stay ideal; after it the SDC propagates them.
set ::clock_tree_built [expr {$STAGE ni {2_place}}]
read_sdc $MODE_SDC

if {$SPEF_FILE ne ""} {
  read_spef $SPEF_FILE
  set source "spef [file tail $SPEF_FILE]"
} elseif {$ESTIMATE eq "placement"} {
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  set source "global route estimate"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "corner slack: %s %s %s (%s) setup %.1f ps hold %.1f ps" \
        $STAGE $CORNER [file rootname [file tail $MODE_SDC]] $source $setup $hold]

# Slack of every timed register input and output port, for a comparison end
# by end with another stage or extraction
if {[info exists ::env(SLACK_ENDPOINTS)] && $::env(SLACK_ENDPOINTS) ne ""} {
  set handle [open $::env(SLACK_ENDPOINTS) w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set late  [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {$late eq "INF" && $early eq "INF"} {
      continue
    }
    puts $handle "[get_full_name $pin]\t$late\t$early"
  }
  close $handle
}
