# ----------------------------------------------------------------------------
# clock_slew.tcl    Slowest clock inputs of the finished layout, typical corner
# ----------------------------------------------------------------------------

# A report, not a check: the sign-off judges clock-pin slew at the typical
# corner. The flow repairs at the slow and fast corners only, so this shows
# at the typical one which clock inputs come near the limit, by kind: clock
# gates, registers, spare flops, SRAM clock pins and the tree's own buffers.

interp alias {} set_thread_count {} sta::set_thread_count
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set count [expr {[info exists ::env(CLOCK_SLEW_COUNT)] ? $::env(CLOCK_SLEW_COUNT) : 10}]

set CORNER_TAG(typical) TT
set LIB_FILES(typical) {}
foreach vt $VT_LIST {
  lappend LIB_FILES(typical) \
    $LIB_DIR/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
set LIB_FILES(typical) [concat $LIB_FILES(typical) $MACRO_LIB_FILES]

read_libraries typical
read_verilog $LAYOUT_DIR/7_finish.v
link_design $DESIGN_NAME
read_sdc $SDC_FUNC
# The kit has one set of extraction rules, so the slow corner's file serves.
read_spef $LAYOUT_DIR/7_finish_slow.spef

proc kind {pin} {
  set cell   [get_cells -of_objects $pin]
  set name   [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ${::SPARE_PREFIX}* $name]} {
    return spare
  } elseif {[string match $::CLOCK_GATE_PATTERN $master]} {
    return gate
  } elseif {[string match fakeram* $master]} {
    return sram
  } elseif {[string match BUF* $master]} {
    return buffer
  }
  return register
}

set rows {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  lappend rows [list [get_property $pin slew_max] [kind $pin] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  puts "clock slew: no clock input found"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach kind {gate register spare sram buffer} {
  set seen 0
  foreach row $rows {
    if {[lindex $row 1] eq $kind} {
      incr seen
    }
  }
  set worst [lsearch -inline -index 1 $rows $kind]
  if {$worst eq ""} {
    puts [format "clock slew: %-8s none" $kind]
  } else {
    puts [format "clock slew: %-8s %5d inputs, slowest %.1f ps at %s, typical corner" $kind $seen [lindex $worst 0] [lindex $worst 2]]
  }
}
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts [format "  %6.1f ps  %-8s %s" {*}$row]
}
