# ----------------------------------------------------------------------------
# macro_op_cache_func.sdc    Functional-mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period  909 [get_ports clk]
create_clock -name ahb_clk  -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold   8 [get_clocks ahb_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off, so scan flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Chains 0 to 27 run on core_clk, chain 28 on ahb_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Fetch, north
set_input_delay  {*}$core -max 410 [get_ports -filter "direction == input"  fetch_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  fetch_*]
set_output_delay {*}$core -max 455 [get_ports -filter "direction == output" fetch_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" fetch_*]

# Fill, west
set_input_delay  {*}$core -max 365 [get_ports -filter "direction == input"  fill_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  fill_*]
set_output_delay {*}$core -max 455 [get_ports -filter "direction == output" fill_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" fill_*]

# Flush and rename, east
set_input_delay  {*}$core -max 500 [get_ports -filter "direction == input"  {flush_* rename_*}]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input"  {flush_* rename_*}]
set_output_delay {*}$core -max 455 [get_ports -filter "direction == output" {flush_* rename_*}]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" {flush_* rename_*}]

# Pass-through, south to north
set_input_delay  {*}$core -max 365 [get_ports l2fill_in_*]
set_input_delay  {*}$core -min   0 [get_ports l2fill_in_*]
set_output_delay {*}$core -max 365 [get_ports l2fill_out_*]
set_output_delay {*}$core -min   0 [get_ports l2fill_out_*]

# Scan enable and core chains 0 to 27
set_input_delay  {*}$core -max 500 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -min   0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 455 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Port budgets, ahb_clk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival ahb_clk]

# AHB-Lite, south; ahb_hresetn is released on an hclk edge and counts as data
set_input_delay  {*}$fabric -max 1000 [get_ports -filter "direction == input"  ahb_*]
set_input_delay  {*}$fabric -min    0 [get_ports -filter "direction == input"  ahb_*]
set_output_delay {*}$fabric -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min    0 [get_ports -filter "direction == output" ahb_*]

# Fabric chain 28
set_input_delay  {*}$fabric -max 500 [get_ports {scan_in[28]}]
set_input_delay  {*}$fabric -min   0 [get_ports {scan_in[28]}]
set_output_delay {*}$fabric -max 455 [get_ports {scan_out[28]}]
set_output_delay {*}$fabric -min   0 [get_ports {scan_out[28]}]

# ----------------------------------------------------------------------------
# Asynchronous core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and enters only through its two-flop
# synchronizer: bound the wire to one core period and check no hold on it.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so a hold check against core_clk means nothing.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronized level or data
# held stable under the request/acknowledge handshake for two or more cycles
# of the receiving clock, so bound each path to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Fabric-to-core commands and configuration, held under the same handshake.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Hold between asynchronous clocks is meaningless in this direction too.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
