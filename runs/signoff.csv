name,figure,value
torrent_sf,bench_dirty_response_pct,19.8
torrent_sf,bench_fill_wait_pct,0
torrent_sf,bench_fills,5471
torrent_sf,bench_filter_occupancy_pct,76.3
torrent_sf,bench_interleave_fill_wait_pct,0.028
torrent_sf,bench_interleave_fills,3528
torrent_sf,bench_interleave_lookup_rate_pct,99.79
torrent_sf,bench_lookup_rate_pct,100
torrent_sf,cell_area_um2,7311.18
torrent_sf,core_area_um2,91673.8
torrent_sf,die_area_um2,106380
torrent_sf,excepted_endpoints,432
torrent_sf,exceptions,10
torrent_sf,hold_slack_ns,0.005783
torrent_sf,max_delays_ns,1.111
torrent_sf,period_ns,1.111
torrent_sf,power_mw,165.743
torrent_sf,setup_slack_ns,0.034313
torrent_sf,synth_cells,28864
torrent_sf,timed_endpoints,42970
torrent_sf,wire_length_um,523948
tsf_bank,bench_dirty_response_pct,19.8
tsf_bank,bench_fill_wait_pct,0
tsf_bank,bench_fills,5471
tsf_bank,bench_filter_occupancy_pct,76.3
tsf_bank,bench_interleave_fill_wait_pct,0.028
tsf_bank,bench_interleave_fills,3528
tsf_bank,bench_interleave_lookup_rate_pct,99.79
tsf_bank,bench_lookup_rate_pct,100
tsf_bank,cell_area_um2,3692.94
tsf_bank,core_area_um2,16790.3
tsf_bank,die_area_um2,17354.8
tsf_bank,excepted_endpoints,0
tsf_bank,exceptions,2
tsf_bank,hold_slack_ns,0.008075
tsf_bank,period_ns,1.111
tsf_bank,power_mw,36.5419
tsf_bank,setup_slack_ns,0.055328
tsf_bank,synth_cells,16667
tsf_bank,timed_endpoints,21674
tsf_bank,wire_length_um,208078
