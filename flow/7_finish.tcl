# ----------------------------------------------------------------------------
# 7_finish.tcl    Fill, final database, netlist, parasitics, GDS and views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Views: one session a corner
# ----------------------------------------------------------------------------

# With several corners loaded, a view takes the slow clock-to-output at the
# fast corner too; the port drivers of the SDC would also count into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_technology
  read_libraries [list $corner]
  read_db $LAYOUT_DIR/7_finish.odb

  set view_sdc $LAYOUT_DIR/views_$corner.sdc
  set input  [open $SDC_FUNC]
  set output [open $view_sdc w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $view_sdc
  read_spef $LAYOUT_DIR/7_finish_$corner.spef

  write_timing_model -library_name ${DESIGN_NAME}_$corner $LAYOUT_DIR/${DESIGN_NAME}_$corner.lib
  if {$corner eq [lindex $CORNERS 0]} {
    write_abstract_lef -bloat_occupied_layers $LAYOUT_DIR/$DESIGN_NAME.lef
  }
  exit
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

load_stage 6_eco $CORNERS

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_stage 7_finish
write_verilog $LAYOUT_DIR/7_finish.v

# ----------------------------------------------------------------------------
# Parasitics, one file a corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same wires.
set first [lindex $CORNERS 0]
extract_routed 7_finish $LAYOUT_DIR/7_finish_$first.spef
foreach corner [lrange $CORNERS 1 end] {
  file copy -force $LAYOUT_DIR/7_finish_$first.spef $LAYOUT_DIR/7_finish_$corner.spef
}
foreach corner $CORNERS {
  read_spef -corner $corner $LAYOUT_DIR/7_finish_$corner.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_gate_slew
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
report_design_area

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $FLOW_DIR/merge_gds.py \
  --def $LAYOUT_DIR/7_finish.def \
  --lyt $TECH_DIR/asap7.lyt \
  --gds {*}$gds_files \
  --black-box {fakeram7_.*} \
  --out $LAYOUT_DIR/$DESIGN_NAME.gds >@ stdout 2>@ stderr
