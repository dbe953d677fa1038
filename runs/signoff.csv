name,figure,value
torrent_sf,bench_dirty_response_pct,20.4
torrent_sf,bench_fill_wait_pct,0.037
torrent_sf,bench_fills,5474
torrent_sf,bench_filter_occupancy_pct,76.1
torrent_sf,bench_interleave_fill_wait_pct,0.028
torrent_sf,bench_interleave_fills,3618
torrent_sf,bench_interleave_lookup_rate_pct,99.09
torrent_sf,bench_lookup_rate_pct,98.99
torrent_sf,cell_area_um2,7205.65
torrent_sf,core_area_um2,83815.2
torrent_sf,die_area_um2,97925.2
torrent_sf,excepted_endpoints,432
torrent_sf,exceptions,10
torrent_sf,hold_slack_ns,0.006072
torrent_sf,max_delays_ns,1.111
torrent_sf,period_ns,1.111
torrent_sf,power_mw,189.428
torrent_sf,setup_slack_ns,0.025075
torrent_sf,synth_cells,27560
torrent_sf,timed_endpoints,41742
torrent_sf,wire_length_um,536018
tsf_bank,bench_dirty_response_pct,20.4
tsf_bank,bench_fill_wait_pct,0.037
tsf_bank,bench_fills,5474
tsf_bank,bench_filter_occupancy_pct,76.1
tsf_bank,bench_interleave_fill_wait_pct,0.028
tsf_bank,bench_interleave_fills,3618
tsf_bank,bench_interleave_lookup_rate_pct,99.09
tsf_bank,bench_lookup_rate_pct,98.99
tsf_bank,cell_area_um2,3321.47
tsf_bank,core_area_um2,15906.2
tsf_bank,die_area_um2,16456.3
tsf_bank,excepted_endpoints,0
tsf_bank,exceptions,1
tsf_bank,hold_slack_ns,0.012396
tsf_bank,period_ns,1.111
tsf_bank,power_mw,41.2628
tsf_bank,setup_slack_ns,0.082736
tsf_bank,synth_cells,13776
tsf_bank,timed_endpoints,23164
tsf_bank,wire_length_um,182207
