name,figure,value
macro_op_cache,bench_cycles,1891
macro_op_cache,bench_hit_window_rate,1
macro_op_cache,bench_max_hit_latency,6
macro_op_cache,bench_uop_rate_per_lane,1
macro_op_cache,cell_area_um2,12287.3
macro_op_cache,core_area_um2,43518.8
macro_op_cache,core_aspect,1.30018
macro_op_cache,die_area_um2,45355.4
macro_op_cache,excepted_endpoints,212
macro_op_cache,exceptions,14
macro_op_cache,hold_slack_ns,0.010573
macro_op_cache,max_delays_ns,0.909
macro_op_cache,period_ns,0.909
macro_op_cache,power_mw,129.679
macro_op_cache,setup_slack_ns,0.020899
macro_op_cache,synth_cells,55638
macro_op_cache,timed_endpoints,75242
macro_op_cache,wire_length_um,1.09774e+06
