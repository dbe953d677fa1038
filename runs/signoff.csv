name,figure,value
torrent_sf,bench_dirty_response_pct,19.4
torrent_sf,bench_fill_wait_pct,0.038
torrent_sf,bench_fills,5323
torrent_sf,bench_filter_occupancy_pct,75.7
torrent_sf,bench_interleave_fill_wait_pct,0
torrent_sf,bench_interleave_fills,3599
torrent_sf,bench_interleave_lookup_rate_pct,99.98
torrent_sf,bench_lookup_rate_pct,99.57
torrent_sf,cell_area_um2,7441.06
torrent_sf,core_area_um2,91673.8
torrent_sf,die_area_um2,106380
torrent_sf,excepted_endpoints,432
torrent_sf,exceptions,10
torrent_sf,hold_slack_ns,0.002997
torrent_sf,max_delays_ns,1.111
torrent_sf,period_ns,1.111
torrent_sf,power_mw,166.377
torrent_sf,setup_slack_ns,0.042748
torrent_sf,synth_cells,29719
torrent_sf,timed_endpoints,42950
torrent_sf,wire_length_um,523079
tsf_bank,bench_dirty_response_pct,19.4
tsf_bank,bench_fill_wait_pct,0.038
tsf_bank,bench_fills,5323
tsf_bank,bench_filter_occupancy_pct,75.7
tsf_bank,bench_interleave_fill_wait_pct,0
tsf_bank,bench_interleave_fills,3599
tsf_bank,bench_interleave_lookup_rate_pct,99.98
tsf_bank,bench_lookup_rate_pct,99.57
tsf_bank,cell_area_um2,3692.94
tsf_bank,core_area_um2,16790.3
tsf_bank,die_area_um2,17354.8
tsf_bank,excepted_endpoints,0
tsf_bank,exceptions,2
tsf_bank,hold_slack_ns,0.008075
tsf_bank,period_ns,1.111
tsf_bank,power_mw,36.6212
tsf_bank,setup_slack_ns,0.055328
tsf_bank,synth_cells,16667
tsf_bank,timed_endpoints,21674
tsf_bank,wire_length_um,208078
