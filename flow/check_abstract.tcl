# ----------------------------------------------------------------------------
# check_abstract.tcl    Liberty view against the flat block, by port group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set corner      $::env(CHECK_CORNER)
set side        $::env(CHECK_SIDE)
set check_dir   $::env(CHECK_DIR)
set mode        func
set tolerance   2.0
set started     [clock milliseconds]

file mkdir $check_dir
file delete $check_dir/${side}_$corner.tsv

# ----------------------------------------------------------------------------
# Port groups of the limits file
# ----------------------------------------------------------------------------

# As in the sign-off limits, the first [[timing.port]] entry of the mode whose
# name matches a port binds it.
set limits_file [file join $FLOW_DIR .. signoff $DESIGN_NAME.limits.toml]
set handle [open $limits_file]
set entries {}
set in_port 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*\[} $line]} {
    set in_port [regexp {^\s*\[\[timing\.port\]\]} $line]
    if {$in_port} {
      lappend entries [dict create name {} modes {}]
    }
  } elseif {$in_port && [regexp {^\s*(name|modes)\s*=\s*\[([^\]]*)\]} $line -> key values]} {
    set words [lmap word [regexp -all -inline {"[^"]*"} $values] {string trim $word \"}]
    lset entries end [dict replace [lindex $entries end] $key $words]
  }
}
close $handle

set group_names {}
foreach entry $entries {
  if {[llength [dict get $entry modes]] == 0 || $mode in [dict get $entry modes]} {
    lappend group_names [dict get $entry name]
  }
}
if {[llength $group_names] == 0} {
  puts "check abstract: cannot run: no \[\[timing.port\]\] entry for mode $mode in $limits_file"
  exit 2
}

proc group_of {port_name} {
  foreach names $::group_names {
    foreach pattern $names {
      if {[string match $pattern $port_name]} {
        return $names
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Design: one instance through the Liberty view, or the routed block
# ----------------------------------------------------------------------------

read_libraries [list $corner]

if {$side eq "abstract"} {
  read_liberty $::env(BLOCK_LIB)

  # Ports as the hand-off netlist declares them
  set declarations {}
  set handle [open $::env(BLOCK_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] > 0 && [string trim $line] ne ""} {
      break
    }
  }
  close $handle

  set wrapper $check_dir/${DESIGN_NAME}_wrapper.v
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set handle [open $wrapper w]
  puts $handle "module ${DESIGN_NAME}_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "  $direction [string trim "$range $name"];"
  }
  puts $handle "  $DESIGN_NAME u_block ("
  puts $handle [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design ${DESIGN_NAME}_wrapper
  read_sdc $SDC_FUNC
} else {
  read_technology
  read_db $LAYOUT_DIR/7_finish.odb
  read_sdc $SDC_FUNC
  read_spef $LAYOUT_DIR/7_finish_$corner.spef
}

# ----------------------------------------------------------------------------
# Ports of each group
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {
  if {$port in $data_inputs} continue
  get_full_name $port
}]

set members [dict create]
set direction_of [dict create]
foreach names $group_names {
  dict set members [list $names in] {}
  dict set members [list $names out] {}
}
foreach direction {in out} ports [list $data_inputs [all_outputs]] {
  foreach port $ports {
    set names [group_of [get_full_name $port]]
    if {$names ne ""} {
      dict lappend members [list $names $direction] [get_full_name $port]
      dict set direction_of [get_full_name $port] $direction
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of each group and check
# ----------------------------------------------------------------------------

# The worst path of each path group in a full report, in ps, with the clock
# arrival at each end. At a register that is the block's clock port, the first
# point of its clock path. At a port it is the reference pin of the port
# delay, the last point of that clock path, or the clock edge where there is
# none. The clock ports' own arrivals are kept by clock, early and late.
set port_arrival [dict create]

proc worst_paths {direction delay ports} {
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $through [get_ports $ports] -path_delay $delay \
                                  -group_path_count 1 -format full_clock_expanded -digits 4]
  set worst [dict create]
  foreach block [lrange [split [string map [list "\nStartpoint:" "\x01"] "\n$text"] \x01] 1 end] {
    regexp {^\s*(\S+)} $block -> start
    regexp {\nPath Group:\s*([^\n]*)} $block -> group
    set path [dict create start $start crpr 0.0 end_clock ""]
    if {[regexp {\nEndpoint:[^\n]*\n?[^\n]*clocked by (\S+)\)} $block -> end_clock]} {
      dict set path end_clock $end_clock
    }
    set section launch
    set clock ""
    set edge 0.0
    set points {}
    set external 0
    foreach line [split $block \n] {
      if {[regexp {(input|output) external delay} $line]} {
        set external 1
        if {$section eq "launch"} {
          dict set path launch [expr {[llength $points] ? [lindex $points end] : $edge}]
          dict set path launch_kind port
        }
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> step time clock]} {
        set edge $time
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> step time pin]} {
        if {[llength $points] == 0 && $clock ne "" && $pin in $::clock_ports} {
          set late [expr {($section eq "launch") == ($delay eq "max")}]
          dict set ::port_arrival $clock [expr {$late ? "late" : "early"}] [expr {$time - $edge}]
        }
        lappend points $time
        if {$section eq "launch"} {
          dict set path end $pin
        }
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> step]} {
        dict set path crpr $step
      } elseif {$section eq "launch" && [regexp {data arrival time} $line]} {
        if {!$external} {
          dict set path launch [expr {[llength $points] ? [lindex $points 0] : $edge}]
          dict set path launch_kind block
        }
        set section capture
        set clock ""
        set edge 0.0
        set points {}
        set external 0
      } elseif {$section eq "capture" && [regexp {data required time} $line]} {
        if {$external} {
          dict set path capture [expr {[llength $points] ? [lindex $points end] : $edge}]
          dict set path capture_kind port
        } else {
          dict set path capture [expr {[llength $points] ? [lindex $points 0] : $edge}]
          dict set path capture_kind block
        }
        set section done
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
        dict set path slack $slack
      }
    }
    if {![dict exists $path slack] || $section ne "done"} {
      continue
    }
    if {![dict exists $worst $group] || [dict get $path slack] < [dict get $worst $group slack]} {
      dict set worst $group $path
    }
  }
  return $worst
}

# A bound with -ignore_clock_latency leaves out the clock tree inside the
# block, which the view has folded into its check arc. This is the arrival at
# the register's clock pin beyond the clock port, early for setup.
proc latency_inside {path delay} {
  set clock [dict get $path end_clock]
  if {$clock eq "" || ![dict exists $::port_arrival $clock]} {
    return 0.0
  }
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [file dirname [dict get $path end]]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lassign [expr {$delay eq "max" ? {min early} : {max late}}] arrival early_late
      return [expr {[get_property $pin arrival_${arrival}_rise] - [dict get $::port_arrival $clock $early_late]}]
    }
  }
  return 0.0
}

# ----------------------------------------------------------------------------
# Measure and keep
# ----------------------------------------------------------------------------

set fields {slack crpr launch launch_kind capture capture_kind inside start end}
set checks {{in max} {in min} {out max} {out min}}
set results_file $check_dir/${side}_$corner.tsv
set handle [open $results_file w]
foreach names $group_names {
  puts $handle [join [list ports $names [llength [dict get $members [list $names in]]] \
                        [llength [dict get $members [list $names out]]]] \t]
  foreach check $checks {
    lassign $check direction delay
    set ports [dict get $members [list $names $direction]]
    if {[llength $ports] == 0} {
      continue
    }
    dict for {group path} [worst_paths $direction $delay $ports] {
      dict set path inside 0.0
      if {$side eq "flat" && $group eq "path delay"} {
        dict set path inside [latency_inside $path $delay]
      }
      set values [lmap field $fields {dict get $path $field}]
      puts $handle [join [concat [list path $names $group $direction $delay] $values] \t]
    }

    # The wrapper's worst path through each port, so that the flat's worst
    # port can be compared with itself when the two sides' worst ports differ
    if {$side eq "abstract"} {
      foreach port $ports {
        dict for {group path} [worst_paths $direction $delay [list $port]] {
          dict set path inside 0.0
          set values [lmap field $fields {dict get $path $field}]
          puts $handle [join [concat [list port $names $group $direction $delay] $values] \t]
        }
      }
    }
  }
}
close $handle
puts [format "check abstract: %s side at the %s corner timed in %.1f s, %s" \
        $side $corner [expr {([clock milliseconds] - $started) / 1000.0}] $results_file]

if {$side eq "abstract"} {
  exit
}

# ----------------------------------------------------------------------------
# Compare with the abstract side
# ----------------------------------------------------------------------------

proc read_results {file} {
  set results [dict create ports {} paths {} by_port {}]
  set handle [open $file]
  foreach line [split [string trimright [read $handle] \n] \n] {
    set columns [split $line \t]
    if {[lindex $columns 0] eq "ports"} {
      dict set results ports [lindex $columns 1] [lrange $columns 2 3]
      continue
    }
    set path [dict create]
    foreach field $::fields value [lrange $columns 5 end] {
      dict set path $field $value
    }
    if {[lindex $columns 0] eq "port"} {
      set port [dict get $path [expr {[lindex $columns 3] eq "in" ? "start" : "end"}]]
      dict set results by_port [concat [lrange $columns 1 4] [list $port]] $path
      continue
    }
    dict set results paths [lrange $columns 1 4] $path
  }
  close $handle
  return $results
}

proc ps {value} {
  format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]
}

set abstract_file $check_dir/abstract_$corner.tsv
if {![file exists $abstract_file]} {
  puts "check abstract: cannot run: no $abstract_file, so the abstract side must be timed first"
  exit 2
}
set from_view  [read_results $abstract_file]
set from_block [read_results $results_file]
set abstract   [dict get $from_view paths]
set by_port    [dict get $from_view by_port]
set flat       [dict get $from_block paths]

set failures {}
foreach names $group_names {
  lassign [dict get $from_view ports $names] view_in view_out
  lassign [dict get $from_block ports $names] block_in block_out
  if {$view_in != $block_in || $view_out != $block_out} {
    lappend failures "$names: $view_in inputs and $view_out outputs on the wrapper, $block_in and $block_out on the block"
  }
}

set keys {}
foreach names $group_names {
  foreach check $checks {
    set found {}
    foreach key [concat [dict keys $abstract] [dict keys $flat]] {
      if {[lindex $key 0] eq $names && [lrange $key 2 3] eq $check} {
        lappend found $key
      }
    }
    lappend keys {*}[lsort -unique -index 1 $found]
  }
}
if {[llength $keys] == 0} {
  puts "check abstract: cannot run: no port path timed on either side"
  exit 2
}

# Each difference (abstract less flat) splits into known parts and a residual.
# Reference: the flat counts port delays from a register near the mean clock
# arrival inside the block, the wrapper from the clock edge at its port.
# CRPR: the flat takes back the clock path that the reference register shares
# with the block's own register. Own clock: the wrapper's driving cell sees
# the view's pin capacitance, the flat one the routed clock net, and a bound
# with -ignore_clock_latency drops the tree inside the block from the flat only.
set names_of {max setup min hold}
set rows {}
set paths {}
foreach key $keys {
  lassign $key names group direction delay
  set label "$direction [dict get $names_of $delay]"
  if {![dict exists $abstract $key] || ![dict exists $flat $key]} {
    set found [expr {[dict exists $abstract $key] ? "abstract" : "flat"}]
    lappend failures "$names $group $label: paths on the $found side only"
    lappend rows [list $names $group $label - - - - - - - FAIL]
    continue
  }
  set from_abstract [dict get $abstract $key]
  set from_flat     [dict get $flat $key]

  # Ports whose clock paths share more or less with the reference register
  # differ in CRPR, so the two sides' worst ports can differ; the flat's
  # worst port is then compared with the wrapper's path through that port.
  set port [dict get $from_flat [expr {$direction eq "in" ? "start" : "end"}]]
  if {[dict exists $by_port [concat $key [list $port]]]} {
    set from_abstract [dict get $by_port [concat $key [list $port]]]
  }

  # A later launch costs setup slack and gives hold slack, a later capture the
  # reverse. The pessimism taken back raises both.
  set sense [expr {$delay eq "max" ? 1 : -1}]
  set parts [dict create reference 0.0 own 0.0]
  foreach end {launch capture} weight [list [expr {-$sense}] $sense] {
    set kind [dict get $from_flat ${end}_kind]
    if {[dict get $from_abstract ${end}_kind] ne $kind} {
      lappend failures "$names $group $label: the worst paths start or end differently"
    }
    set part [expr {$kind eq "port" ? "reference" : "own"}]
    dict set parts $part [expr {[dict get $parts $part] + $weight * ([dict get $from_abstract $end] - [dict get $from_flat $end])}]
  }
  dict set parts own [expr {[dict get $parts own] + $sense * ([dict get $from_flat inside] - [dict get $from_abstract inside])}]
  set difference [expr {[dict get $from_abstract slack] - [dict get $from_flat slack]}]
  set crpr [expr {$sense * ([dict get $from_abstract crpr] - [dict get $from_flat crpr])}]
  set residual [expr {$difference - [dict get $parts reference] - $crpr - [dict get $parts own]}]
  set verdict [expr {abs($residual) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    lappend failures [format "%s %s %s: %.1f ps left unexplained" $names $group $label $residual]
  }
  lappend rows [list $names $group $label [ps [dict get $from_abstract slack]] [ps [dict get $from_flat slack]] \
                  [ps $difference] [ps [dict get $parts reference]] [ps $crpr] [ps [dict get $parts own]] \
                  [ps $residual] $verdict]
  lappend paths [format "  %-18s %-10s %-10s %s -> %s | %s -> %s" $names $group $label \
                   [dict get $from_abstract start] [dict get $from_abstract end] \
                   [dict get $from_flat start] [dict get $from_flat end]]
}

set layout "%-18s %-10s %-10s %9s %9s %10s %10s %7s %9s %9s  %s"
puts ""
puts "Worst slack (ps) of each port group, $corner corner, $mode mode"
puts [format $layout Group Clock Check Abstract Flat Difference Reference CRPR "Own clock" Residual Result]
foreach row $rows {
  puts [format $layout {*}$row]
}
puts ""
puts "Worst paths (abstract | flat)"
puts [join $paths \n]

# ----------------------------------------------------------------------------
# Sign-off figures, where its reports are there
# ----------------------------------------------------------------------------

# The sign-off command extracts its own parasitics and uses another timer, so
# its figures are shown beside the flat ones and do not pass or fail the check.
set signoff_file ""
if {[info exists ::env(SIGNOFF_REPORTS)]} {
  set signoff_file [file join $::env(SIGNOFF_REPORTS) timing $mode $CORNER_TAG($corner) sta.tsv]
}
puts ""
if {$signoff_file eq "" || ![file exists $signoff_file]} {
  puts "Sign-off figures: not compared, no report at '$signoff_file'"
} elseif {[file mtime $signoff_file] < [file mtime $LAYOUT_DIR/7_finish.odb]} {
  puts "Sign-off figures: not compared, $signoff_file is older than the finished layout"
} else {
  # Each row holds the worst path to one endpoint, in ns.
  set signoff [dict create]
  set handle [open $signoff_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] kind delay check output slack endpoint startpoint
    if {$kind ne "slack"} {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    foreach direction {in out} port [list $startpoint $endpoint] {
      if {![dict exists $direction_of $port] || [dict get $direction_of $port] ne $direction} {
        continue
      }
      set key [list [group_of $port] $direction $delay]
      if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
        dict set signoff $key $slack
      }
    }
  }
  close $handle

  set worst_flat [dict create]
  dict for {key path} $flat {
    lassign $key names group direction delay
    set short [list $names $direction $delay]
    if {![dict exists $worst_flat $short] || [dict get $path slack] < [dict get $worst_flat $short]} {
      dict set worst_flat $short [dict get $path slack]
    }
  }

  set layout "%-18s %-10s %9s %9s %10s"
  puts "Worst slack (ps) of each port group, flat against the sign-off command ($signoff_file)"
  puts [format $layout Group Check Flat Sign-off Difference]
  dict for {key slack} $worst_flat {
    lassign $key names direction delay
    set other [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : ""}]
    puts [format $layout $names "$direction [dict get $names_of $delay]" [ps $slack] \
            [expr {$other eq "" ? "-" : [ps $other]}] [expr {$other eq "" ? "-" : [ps [expr {$other - $slack}]]}]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach failure $failures {
  puts "check abstract: FAIL $failure"
}
puts [format "check abstract: %s corner compared in %.1f s" $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures] > 0} {
  exit 1
}
puts [format "check abstract: pass, every group within %.1f ps at the %s corner" $tolerance $corner]
