name,figure,value
tsf_bank,bench_dirty_response_pct,19.2
tsf_bank,bench_fill_wait_pct,0
tsf_bank,bench_fills,5318
tsf_bank,bench_filter_occupancy_pct,76.5
tsf_bank,bench_interleave_fill_wait_pct,0
tsf_bank,bench_interleave_fills,3616
tsf_bank,bench_interleave_lookup_rate_pct,100
tsf_bank,bench_lookup_rate_pct,99.99
tsf_bank,cell_area_um2,3257.13
tsf_bank,core_area_um2,15742.2
tsf_bank,die_area_um2,16289.6
tsf_bank,excepted_endpoints,0
tsf_bank,exceptions,1
tsf_bank,hold_slack_ns,0.009858
tsf_bank,period_ns,1.111
tsf_bank,power_mw,41.4446
tsf_bank,setup_slack_ns,0.073685
tsf_bank,synth_cells,12739
tsf_bank,timed_endpoints,23453
tsf_bank,wire_length_um,181232
