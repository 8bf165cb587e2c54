# ----------------------------------------------------------------------------
# macro_op_cache_shift.sdc    Scan shift constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ahb_clk  -period 10000 [get_ports hclk]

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

# Shift mode: scan flops load from their scan inputs and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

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

# Fetch, fill, flush, rename, pass-through, scan enable and core chains
set core_inputs  [get_ports -filter "direction == input"  {fetch_* fill_* flush_* rename_* l2fill_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {fetch_* fill_* flush_* rename_* l2fill_*}]
set_input_delay  {*}$core -max 2500 [concat $core_inputs  [get_ports $core_scan_in]]
set_input_delay  {*}$core -min    0 [concat $core_inputs  [get_ports $core_scan_in]]
set_output_delay {*}$core -max 2500 [concat $core_outputs [get_ports $core_scan_out]]
set_output_delay {*}$core -min    0 [concat $core_outputs [get_ports $core_scan_out]]

# ----------------------------------------------------------------------------
# Port budgets, ahb_clk
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival ahb_clk]

# AHB-Lite and fabric chain 28
set fabric_inputs  [get_ports -filter "direction == input"  {ahb_* scan_in[28]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[28]}]
set_input_delay  {*}$fabric -max 2500 $fabric_inputs
set_input_delay  {*}$fabric -min    0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min    0 $fabric_outputs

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

# The clocks stay asynchronous while shifting. Crossings keep the functional
# bound of one core period, so shift timing adds no looser path.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Fabric-to-core commands and configuration, held under the handshake.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Hold between asynchronous clocks is meaningless in this direction too.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
