# units: ps and fF

# clocks
set clk_period 1111
set hclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test mode held off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so the SRAMs take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# home-node pipeline
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports -filter "direction == input" hn_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hn_*]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports -filter "direction == output" hn_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hn_*]

# mesh
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports -filter "direction == input" mesh_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mesh_*]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports -filter "direction == output" mesh_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mesh_*]

# cache slice
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports -filter "direction == input" cs_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cs_*]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports -filter "direction == output" cs_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cs_*]

# AHB-Lite
set_input_delay {*}$fabric -max [expr {0.45 * $hclk_period}] [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max [expr {0.45 * $hclk_period}] [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# resets, each synchronous to its own clock and budgeted like its interface
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max [expr {0.45 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan, quiet in this mode; the bank chains run straight across the top to the banks' pins, so the
# outside keeps only 10%, and the last chain is the hclk chain
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.10 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.10 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.10 * $hclk_period}] [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max [expr {0.10 * $hclk_period}] [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# clock-domain crossings
# clk and hclk are asynchronous. Every path between them ends in a two-stage synchronizer, or carries data
# that a request and acknowledge handshake holds until it is taken, so its delay is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# no hold relation between asynchronous clocks; the synchronizer takes either cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# configuration and acknowledge paths into clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# no hold relation between asynchronous clocks, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
