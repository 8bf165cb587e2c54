# ----------------------------------------------------------------------------
# check_view_sdc.tcl    Hand-off SDC in a plain OpenSTA session
# ----------------------------------------------------------------------------

interp alias {} set_thread_count {} sta::set_thread_count
source [file join [file dirname [info script]] settings.tcl]

set sdc_file  $::env(CHECK_SDC)
set check_dir $::env(CHECK_DIR)
set views_dir $::env(VIEWS_DIR)
set label     [file rootname [file tail $sdc_file]]
set started   [clock milliseconds]
set failures  {}

# rst_n is bounded by set_max_delay from the port and has no port delay.
set unclocked_inputs {rst_n}

proc verdict {} {
  foreach failure $::failures {
    puts "check view sdc: FAIL $::label: $failure"
  }
  if {[llength $::failures] > 0} {
    exit 1
  }
}

foreach file [list $sdc_file $views_dir/$DESIGN_NAME.v \
                {*}[lmap corner $CORNERS {format %s/%s_%s.spef $views_dir $DESIGN_NAME $corner}]] {
  if {![file isfile $file]} {
    puts "check view sdc: cannot run: no $file"
    exit 2
  }
}
file mkdir $check_dir

# ----------------------------------------------------------------------------
# Netlist of the views at both corners
# ----------------------------------------------------------------------------

read_libraries $CORNERS
read_verilog $views_dir/$DESIGN_NAME.v
link_design $DESIGN_NAME

# ----------------------------------------------------------------------------
# SDC without the sign-off helper
# ----------------------------------------------------------------------------

# A site without the sign-off command has no helper to source. Every source
# fails here, so an SDC that still reads the helper stops at that line.
rename source {}
proc source {args} {
  error "source [lindex $args end]: refused, a hand-off SDC must not read other files"
}

sta::redirect_string_begin
set code [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log

if {$code != 0} {
  lappend failures "read_sdc stopped: [lindex [split $message \n] 0]"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "read_sdc: $line"
  }
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    lappend failures "the helper command $command is defined after the SDC"
  }
}
verdict

# ----------------------------------------------------------------------------
# Port delays as the session holds them
# ----------------------------------------------------------------------------

set written $check_dir/$label.written.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

# {port {side,edge {clock pin}}}, with an empty pin where there is no reference
set delays [dict create]
set references [dict create]
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay\s} $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] ||
      ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
    lappend failures "cannot parse the written line '$line'"
    continue
  }
  set pin ""
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
  set sides {min max}
  set edges {rise fall}
  foreach flag {min max} {
    if {[regexp -- "-$flag\\M" $line]} {
      set sides $flag
    }
  }
  foreach flag {rise fall} {
    if {[regexp -- "-$flag\\M" $line]} {
      set edges $flag
    }
  }
  foreach side $sides {
    foreach edge $edges {
      foreach port $ports {
        dict set delays $port $side,$edge [list $clock $pin]
      }
    }
  }
  if {$pin ne ""} {
    dict set references $clock $pin 1
  }
}

# Every input but the clocks and rst_n, and every output
set expected {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $unclocked_inputs} {
    lappend expected [list in [get_full_name $port]]
  }
}
foreach port [all_outputs] {
  lappend expected [list out [get_full_name $port]]
}

set ports [dict create]
foreach entry $expected {
  lassign $entry direction port
  set missing {}
  set plain {}
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $delays $port $side,$edge]} {
        lappend missing $side,$edge
        continue
      }
      lassign [dict get $delays $port $side,$edge] clock pin
      if {$pin eq ""} {
        lappend plain $side,$edge
      }
    }
  }
  if {[llength $missing]} {
    lappend failures "$direction $port has no delay for $missing"
  } elseif {[llength $plain]} {
    lappend failures "$direction $port has a delay without a reference pin for $plain"
  } else {
    dict lappend ports [list $clock $direction] $port
  }
}

set reference_of [dict create]
dict for {clock pins} $references {
  set names [dict keys $pins]
  if {[llength $names] != 1} {
    lappend failures "$clock counts from [llength $names] reference pins: $names"
    continue
  }
  set pin [get_pins -quiet [lindex $names 0]]
  if {$pin eq "" || ![get_property $pin is_register_clock]} {
    lappend failures "$clock reference [lindex $names 0] is no register clock pin"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend failures "$clock is not propagated"
  }
  dict set reference_of $clock [lindex $names 0]
}
verdict

foreach key [lsort [dict keys $ports]] {
  lassign $key clock direction
  puts [format "check view sdc: %s %-8s %-3s %4d ports, min and max, from %s" $label $clock $direction \
          [llength [dict get $ports $key]] [dict get $reference_of $clock]]
}

# ----------------------------------------------------------------------------
# Worst setup path at the ports of each clock and corner
# ----------------------------------------------------------------------------

foreach corner $CORNERS {
  read_spef -corner $corner $views_dir/${DESIGN_NAME}_$corner.spef
}

# The reference pin must be on the clock path at the port end: the launch of
# an input path, the capture of an output path. Its latency is that of the
# propagated tree.
foreach corner $CORNERS {
  foreach key [lsort [dict keys $ports]] {
    lassign $key clock direction
    set reference [dict get $reference_of $clock]
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    sta::redirect_string_begin
    set code [catch {report_checks $through [get_ports [dict get $ports $key]] -path_delay max \
                       -corner $corner -format full_clock_expanded -digits 1} message]
    set report [sta::redirect_string_end]
    if {$code != 0} {
      error $message
    }

    set port_side [expr {$direction eq "in" ? "launch" : "capture"}]
    set section launch
    set edge 0.0
    set latency ""
    foreach line [split $report \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step time]} {
        set edge $time
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> step time pin] &&
                $pin eq $reference && $section eq $port_side} {
        set latency [expr {$time - $edge}]
      } elseif {[regexp {data arrival time} $line]} {
        set section capture
      }
    }

    if {![regexp {(?n)^\s*(-?[\d.]+)\s+slack} $report -> slack] ||
        ![regexp {(?n)^Startpoint: (\S+)} $report -> start] ||
        ![regexp {(?n)^Endpoint: (\S+)} $report -> end]} {
      lappend failures "no setup path $through the $direction ports of $clock at the $corner corner"
    } elseif {$latency eq "" || $latency <= 0} {
      lappend failures "$corner corner: the worst path $start -> $end does not count from $reference"
    } else {
      puts [format "check view sdc: %s %-5s %-8s %-3s reference latency %5.1f ps, slack %6.1f ps, %s -> %s" \
              $label $corner $clock $direction $latency $slack $start $end]
    }
  }
}
verdict

puts [format "check view sdc: pass %s, read without the helper, %.0f s" $label \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
