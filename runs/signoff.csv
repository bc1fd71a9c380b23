name,figure,value
tau_tile,bench_ahb_request_rate_pct,98
tau_tile,bench_collide_request_rate_pct,21
tau_tile,bench_first_fetch_cycles,25
tau_tile,bench_record_rate_pct,100
tau_tile,bench_request_rate_pct,100
tau_tile,bench_reset_request_rate_pct,100
tau_tile,cell_area_um2,6674.65
tau_tile,core_area_um2,11860
tau_tile,die_area_um2,12345.2
tau_tile,excepted_endpoints,0
tau_tile,exceptions,2
tau_tile,hold_slack_ns,-0.004759
tau_tile,period_ns,0.943
tau_tile,power_mw,15.1515
tau_tile,setup_slack_ns,0.000396
tau_tile,synth_cells,47924
tau_tile,timed_endpoints,27298
tau_tile,wire_length_um,230007
