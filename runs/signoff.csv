name,figure,value
torrent_sf,bench_dirty_response_pct,19.2
torrent_sf,bench_fill_wait_pct,0
torrent_sf,bench_fills,5318
torrent_sf,bench_filter_occupancy_pct,76.5
torrent_sf,bench_interleave_fill_wait_pct,0
torrent_sf,bench_interleave_fills,3616
torrent_sf,bench_interleave_lookup_rate_pct,100
torrent_sf,bench_lookup_rate_pct,99.99
torrent_sf,cell_area_um2,6916.08
torrent_sf,core_area_um2,83033
torrent_sf,die_area_um2,97082.1
torrent_sf,excepted_endpoints,424
torrent_sf,exceptions,10
torrent_sf,hold_slack_ns,0.007348
torrent_sf,max_delays_ns,1.111
torrent_sf,period_ns,1.111
torrent_sf,power_mw,189.312
torrent_sf,setup_slack_ns,0.06456
torrent_sf,synth_cells,26061
torrent_sf,timed_endpoints,39336
torrent_sf,wire_length_um,489646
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
