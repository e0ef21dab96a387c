name,figure,value
echo_synth,bench_echo_latency,10
echo_synth,bench_echo_spacing,0
echo_synth,bench_idle_end_ns,155520
echo_synth,bench_idle_start_ns,17640
echo_synth,bench_load_end_ns,393192
echo_synth,bench_load_start_ns,216456
echo_synth,bench_update_cycles,77
echo_synth,cell_area_um2,565262
echo_synth,core_area_um2,3.03725e+06
echo_synth,die_area_um2,3.07607e+06
echo_synth,echo_latency_spread,0
echo_synth,excepted_endpoints,2118
echo_synth,exceptions,9
echo_synth,hold_slack_ns,0.053465
echo_synth,max_delays_ns,136
echo_synth,period_ns,12
echo_synth,power_mw,96.1222
echo_synth,setup_slack_ns,0.735889
echo_synth,synth_cells,60467
echo_synth,timed_endpoints,37992
echo_synth,wire_length_um,2.849e+06
