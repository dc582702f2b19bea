name,figure,value
bitonto_rrb,bench_line_rate_permille,1000
bitonto_rrb,bench_nak_replay_cycles,12
bitonto_rrb,cell_area_um2,16194.2
bitonto_rrb,core_area_um2,139793
bitonto_rrb,die_area_um2,141536
bitonto_rrb,excepted_endpoints,36
bitonto_rrb,exceptions,9
bitonto_rrb,hold_slack_ns,-0.572099
bitonto_rrb,max_delays_ns,0.888889
bitonto_rrb,period_ns,0.888889
bitonto_rrb,power_mw,216.709
bitonto_rrb,setup_slack_ns,-0.413182
bitonto_rrb,synth_cells,48766
bitonto_rrb,timed_endpoints,99120
bitonto_rrb,wire_length_um,2.51857e+06
rrb_port,bench_line_rate_permille,1000
rrb_port,bench_nak_replay_cycles,12
rrb_port,cell_area_um2,6451.27
rrb_port,core_area_um2,12213.4
rrb_port,die_area_um2,12697.9
rrb_port,excepted_endpoints,9132
rrb_port,exceptions,13
rrb_port,hold_slack_ns,0.006736
rrb_port,max_delays_ns,0.888889
rrb_port,period_ns,0.888889
rrb_port,power_mw,24.4866
rrb_port,setup_slack_ns,0.008523
rrb_port,synth_cells,36766
rrb_port,timed_endpoints,38809
rrb_port,wire_length_um,297125
