# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of the macro-op cache for gatesyn
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------

set top          $env(DESIGN_TOP)
set lanes        $env(LANES)
set platform_dir $env(PLATFORM_DIR)
set tech_dir     $env(TECH_DIR)
set synth_dir    $env(SYNTH_DIR)
set sdc_file     $env(SDC_FUNC)
set rtl_files    $env(RTL_FILES)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, three Vts. The first gives the flops (bars below); SLVT is
# taken only where the time is needed, well under a third of the cells.
set lib_dir $platform_dir/lib/NLDM
set vt_order {LVT RVT SLVT}
foreach vt $vt_order {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# SRAM macros, typical view only
foreach macro {fakeram7_64x28 fakeram7_64x21 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $tech_dir/asap7_tech_7layer.lef
foreach vt_tag {R L SL} {
  read_lef $tech_dir/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells not to use
# ----------------------------------------------------------------------------

# The kit's own bars (fractional drives, scan flops, clock gates), then every
# flop without a scan twin and all latches: DFFHQN maps one to one onto SDFH
# when scan is swapped in, and the only latches are inside the ICG cells.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# Flops only in the first Vt, so that the scan swap keeps one flavour.
foreach vt {RVT LVT SLVT} vt_tag {R L SL} {
  if {$vt ne [lindex $vt_order 0]} {
    lappend dont_use DFF*_ASAP7_75t_$vt_tag
  }
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$lanes {*}$rtl_files

# Clock gates that the RTL instantiates stay, even one that is always open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates in the RTL: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis keeps no margin of its own: a late derate 5% over the layout's
# leaves room for what placement and the clock tree lose.
set_timing_derate -late 1.10

# Port budgets count from the mean clock arrival at the registers, which the
# SDC reaches only once the tree is built. Clocks that arrive as given (0)
# time the ports so now; without this, inputs gain the estimated tree depth.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $synth_dir/stages
report_results
report_estimate -path_count 3
report_checks -path_count 1
write_netlist $synth_dir/$top.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

set total     0
set flops     0
set gates     0
set macros    0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
  if {[string match fakeram* $master]} { incr macros; continue }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { incr vt_count($tag) }
}

set counted [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
set report [open $synth_dir/cell_count.txt w]
foreach {label value} [list \
    "instances"   $total \
    "flops"       $flops \
    "clock gates" $gates \
    "macros"      $macros \
    "LVT"         $vt_count(L) \
    "RVT"         $vt_count(R) \
    "SLVT"        $vt_count(SL)] {
  set line [format "%-12s %7d" $label $value]
  if {$label in {LVT RVT SLVT} && $counted} {
    append line [format "  %5.1f%%" [expr {100.0 * $value / $counted}]]
  }
  puts $line
  puts $report $line
}
close $report
