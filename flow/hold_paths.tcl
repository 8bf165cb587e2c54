# ----------------------------------------------------------------------------
# hold_paths.tcl    Worst hold path behind each hold string
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set SINKS_FILE  $::env(HOLD_SINKS)
set MODE_SDC    $::env(HOLD_SDC)
set PATHS_FILE  $::env(HOLD_PATHS)
set SPEF_FILE   $::env(HOLD_SPEF)
set ROUTED_V    $::env(HOLD_NETLIST)

# ----------------------------------------------------------------------------
# Routed netlist at the fast corner
# ----------------------------------------------------------------------------

# Under scan_en = 1 the condition "(ENA) + (!ENA * SE)" of a clock gate's
# GCLK fall arc holds, and the timer then drops the gate's unconditional arc,
# which carries the rising edge, so no flop behind a gate is clocked. The
# sign-off reads the gates without that condition, and so does this session.
set copies [file rootname $PATHS_FILE]_liberty
file mkdir $copies
read_technology
foreach file $LIB_FILES(fast) {
  if {[string match *_SEQ_* [file tail $file]]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      error "hold paths: no clock-gate condition in $file"
    }
    set file [file join $copies [file tail $file]]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}
read_verilog $ROUTED_V
link_design $DESIGN_NAME
read_spef $SPEF_FILE

set ::clock_tree_built 1
read_sdc $MODE_SDC
report_worst_slack -min -digits 4

# ----------------------------------------------------------------------------
# Sinks of the hold strings
# ----------------------------------------------------------------------------

# Each line: string, sink pin, first hold input, last hold output, kind
set ends    {}
set through {}
set rows    {}
set handle [open $SINKS_FILE]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "hold paths: unparsed line in $SINKS_FILE: $line"
  }
  lassign $fields number sink root last kind
  # Paths to a check pin all pass the string that drives it. Past a logic
  # input the paths fan out, so the worst one is found through the string.
  if {$kind eq "other logic"} {
    set key through:$last
    dict set through $last 1
  } else {
    set key [get_full_name [get_pins $sink]]
    lappend ends $sink
  }
  lappend rows [list $sink $key [get_full_name [get_pins $root]] [get_full_name [get_pins $last]]]
}
close $handle
puts "hold paths: [llength $rows] sinks, [llength $ends] check pins, [dict size $through] strings into logic"

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    return macro
  }
  return cell
}

# Fields of one path end, with the arrivals at the string's two ends. The
# launch clock is read later, since a pin query frees the path ends.
proc path_fields {end root last} {
  set points [get_property $end points]
  set start  [get_property [lindex $points 0] pin]
  set at_root ""
  set at_last ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $root} {
      set at_root [get_property $point arrival]
    } elseif {$name eq $last} {
      set at_last [get_property $point arrival]
    }
  }
  if {$at_root eq "" || $at_last eq ""} {
    error "hold paths: the worst path to [get_full_name [$end pin]] misses $root or $last"
  }
  set launch_clock  [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  # A port launches at its own arrival, the input delay at the mean clock arrival.
  set launch [expr {[$start is_top_level_port] ? [format %.3f [get_property [lindex $points 0] arrival]] : ""}]
  list [format %.3f [get_property $end slack]] [get_full_name $start] [pin_kind $start] \
    [get_full_name [$end pin]] [pin_kind [$end pin]] \
    [expr {$launch_clock eq "NULL" ? "" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "NULL" ? "" : [get_name $capture_clock]}] \
    $launch [format %.3f [sta::time_sta_ui [$end target_clk_delay]]] \
    [format %.3f [sta::time_sta_ui [$end margin]]] [format %.3f [sta::time_sta_ui [$end data_required_time]]] \
    [format %.3f $at_root] [format %.3f $at_last]
}

# ----------------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------------

set wanted {}
foreach row $rows {
  lassign $row sink key root last
  dict set wanted $key [list $root $last]
}

# The timer frees the path ends of one search at the next, so each end is
# read out at once.
set found {}
set pins [get_pins $ends]
if {[llength $pins] != [llength $ends]} {
  error "hold paths: [llength $ends] check pins named, [llength $pins] found"
}
foreach end [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
  set key [get_full_name [$end pin]]
  dict set found $key [path_fields $end {*}[dict get $wanted $key]]
}
puts "hold paths: [dict size $found] check pins with a hold path"

dict for {name _} $through {
  set key through:$name
  set paths [find_timing_paths -path_delay min -through [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    dict set found $key [path_fields [lindex $paths 0] {*}[dict get $wanted $key]]
  }
}

# Early clock arrival at the launching cell's clock pin
dict for {key fields} $found {
  if {[lindex $fields 7] eq ""} {
    set start [get_pins [lindex $fields 1]]
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict set found $key [lreplace $fields 7 7 [format %.3f [get_property $pin arrival_min_rise]]]
        break
      }
    }
  }
}

set out [open $PATHS_FILE w]
puts $out [join {sink slack start start_kind end end_kind launch_clock capture_clock launch_arrival
                 capture_arrival margin required string_in string_out} \t]
foreach row $rows {
  lassign $row sink key
  if {[dict exists $found $key]} {
    puts $out [join [concat [list $sink] [dict get $found $key]] \t]
  } else {
    puts $out [join [list $sink {*}[lrepeat 13 ""]] \t]
  }
}
close $out
puts "hold paths: wrote $PATHS_FILE"
