name,figure,value
mummichog_eq,bench_input_stall_cycles,0
mummichog_eq,bench_late_select_stall_cycles,13
mummichog_eq,bench_mbist_cycles,11784
mummichog_eq,bench_mbist_from_ns,109660
mummichog_eq,bench_mbist_to_ns,212094
mummichog_eq,bench_tail_latency_cycles,13
mummichog_eq,cell_area_um2,878278
mummichog_eq,core_area_um2,3.49678e+06
mummichog_eq,die_area_um2,3.58069e+06
mummichog_eq,excepted_endpoints,10
mummichog_eq,exceptions,5
mummichog_eq,hold_slack_ns,0.078754
mummichog_eq,max_delays_ns,8.7
mummichog_eq,period_ns,8.7
mummichog_eq,power_mw,98.2497
mummichog_eq,setup_slack_ns,0.06284
mummichog_eq,synth_cells,95172
mummichog_eq,timed_endpoints,37686
mummichog_eq,wire_length_um,4.75621e+06
