name,figure,value
macro_op_cache,bench_cycles,1891
macro_op_cache,bench_hit_window_rate,1
macro_op_cache,bench_max_hit_latency,6
macro_op_cache,bench_uop_rate_per_lane,1
macro_op_cache,cell_area_um2,12371.2
macro_op_cache,core_area_um2,43518.8
macro_op_cache,core_aspect,1.30018
macro_op_cache,die_area_um2,45355.4
macro_op_cache,excepted_endpoints,212
macro_op_cache,exceptions,14
macro_op_cache,hold_slack_ns,0.005866
macro_op_cache,max_delays_ns,0.909
macro_op_cache,period_ns,0.909
macro_op_cache,power_mw,129.213
macro_op_cache,setup_slack_ns,0.021104
macro_op_cache,synth_cells,57667
macro_op_cache,timed_endpoints,75238
macro_op_cache,wire_length_um,1.12953e+06
macro_op_cache-eco,bench_cycles,1891
macro_op_cache-eco,bench_hit_window_rate,1
macro_op_cache-eco,bench_max_hit_latency,6
macro_op_cache-eco,bench_uop_rate_per_lane,1
macro_op_cache-eco,cell_area_um2,12306
macro_op_cache-eco,core_area_um2,43518.8
macro_op_cache-eco,core_aspect,1.30018
macro_op_cache-eco,die_area_um2,45355.4
macro_op_cache-eco,excepted_endpoints,212
macro_op_cache-eco,exceptions,14
macro_op_cache-eco,hold_slack_ns,0.009945
macro_op_cache-eco,max_delays_ns,0.909
macro_op_cache-eco,period_ns,0.909
macro_op_cache-eco,power_mw,129.783
macro_op_cache-eco,setup_slack_ns,0.018955
macro_op_cache-eco,synth_cells,57667
macro_op_cache-eco,timed_endpoints,75242
macro_op_cache-eco,wire_length_um,1.1083e+06
