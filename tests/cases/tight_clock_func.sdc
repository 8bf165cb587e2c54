# ----------------------------------------------------------------------------
# tight_clock_func.sdc    Functional constraints with a core clock too fast
# ----------------------------------------------------------------------------

# The routed-database gate must fail on this: the block cannot meet 600 ps.
source constraints/macro_op_cache_func.sdc
create_clock -name core_clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}
