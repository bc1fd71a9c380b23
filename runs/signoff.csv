name,figure,value
tau_tile,bench_after_reset_record_rate_pct,100
tau_tile,bench_after_reset_request_rate_pct,100
tau_tile,bench_ahb_request_rate_pct,98
tau_tile,bench_collide_request_rate_pct,21
tau_tile,bench_first_fetch_cycles,26
tau_tile,bench_held_records,128
tau_tile,bench_hold_record_rate_pct,100
tau_tile,bench_hold_request_rate_pct,100
tau_tile,bench_record_rate_pct,100
tau_tile,bench_request_rate_pct,100
tau_tile,bench_reset_ready_cycles,23
tau_tile,bench_reset_request_rate_pct,100
tau_tile,bench_stalled_lower_tile_quads,23
tau_tile,bench_stalled_upper_tile_quads,25
tau_tile,bench_toggle_record_rate_pct,50
tau_tile,bench_toggle_request_rate_pct,50
tau_tile,cell_area_um2,6706.38
tau_tile,core_area_um2,11860
tau_tile,die_area_um2,12345.2
tau_tile,excepted_endpoints,0
tau_tile,exceptions,2
tau_tile,hold_slack_ns,0.002454
tau_tile,period_ns,0.943
tau_tile,power_mw,15.0832
tau_tile,setup_slack_ns,0.010835
tau_tile,synth_cells,47924
tau_tile,timed_endpoints,27298
tau_tile,wire_length_um,226620
tau_top,bench_after_reset_record_rate_pct,100
tau_top,bench_after_reset_request_rate_pct,100
tau_top,bench_ahb_request_rate_pct,98
tau_top,bench_collide_request_rate_pct,21
tau_top,bench_first_fetch_cycles,26
tau_top,bench_held_records,128
tau_top,bench_hold_record_rate_pct,100
tau_top,bench_hold_request_rate_pct,100
tau_top,bench_record_rate_pct,100
tau_top,bench_request_rate_pct,100
tau_top,bench_reset_ready_cycles,23
tau_top,bench_reset_request_rate_pct,100
tau_top,bench_stalled_lower_tile_quads,23
tau_top,bench_stalled_upper_tile_quads,25
tau_top,bench_toggle_record_rate_pct,50
tau_top,bench_toggle_request_rate_pct,50
tau_top,cell_area_um2,16795.7
tau_top,core_area_um2,165109
tau_top,die_area_um2,167000
tau_top,excepted_endpoints,1544
tau_top,exceptions,16
tau_top,hold_slack_ns,0.007896
tau_top,max_delays_ns,0.943
tau_top,period_ns,0.943
tau_top,power_mw,281.203
tau_top,setup_slack_ns,0.002761
tau_top,synth_cells,79702
tau_top,timed_endpoints,101830
tau_top,wire_length_um,1.46497e+06
