# units: ps and fF

# clocks, both at the shift rate
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift held on
set_case_analysis 1 [get_ports scan_en]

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

# every port is driven and sampled at 40% of the shift period; the last chain and the AHB-Lite side are on hclk
set budget [expr {0.40 * $shift_period}]
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set fabric_names [lmap port [get_ports [list ahb_* hresetn "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"]] { get_full_name $port }]
set core_inputs {}
set core_outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk hclk} || $name in $fabric_names} continue
  lappend core_inputs $port
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $fabric_names} continue
  lappend core_outputs $port
}

# clk ports
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk ports
set fabric_inputs [get_ports -filter "direction == input" [list ahb_* hresetn "scan_in\[$fabric_chain\]"]]
set fabric_outputs [get_ports -filter "direction == output" [list ahb_* "scan_out\[$fabric_chain\]"]]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock-domain crossings
# the functional crossings keep their bound of one clk period in shift
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1111
# no hold relation between asynchronous clocks; the synchronizer takes either cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# configuration and acknowledge paths into clk, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1111
# no hold relation between asynchronous clocks, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
