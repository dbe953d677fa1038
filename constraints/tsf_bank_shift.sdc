# tsf_bank, scan shift mode (times in ps, loads in fF)

# core clock, shifting at 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]
set_max_transition 110 [current_design]

# Hold the scan enable high, so that only the shift paths through the scan
# inputs of the flip-flops and clock gates are timed in this mode.
set_case_analysis 1 [get_ports scan_en]

# derates of 5%, and 10% on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Every bank port is registered at both ends. In shift mode the top keeps 40%
# of the period for its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.40 * $period}]

# lookup, grant, recall completion and configuration from the top. The
# minimums are those of the functional mode, because the same registers and
# wires of the top drive these pins while shifting.
set from_top [get_ports {bank_id* lk_valid lk_addr* lk_op* lk_core* lk_seq* ack_valid ack_entry* ack_core* nom_req nom_txn* rcl_valid rcl_entry* rcl_txn* rcl_addr* cfg_*}]
set_input_delay {*}$outside -max $budget $from_top
set_input_delay {*}$outside -min 41 [get_ports {bank_id* lk_valid lk_addr* lk_op* lk_core* lk_seq*}]
set_input_delay {*}$outside -min 29 [get_ports {ack_valid ack_entry* ack_core* nom_req nom_txn*}]
set_input_delay {*}$outside -min 63 [get_ports {rcl_valid rcl_entry* rcl_txn* rcl_addr*}]
set_input_delay {*}$outside -min 54 [get_ports cfg_*]

# response, nomination, status and events to the top
set to_top [get_ports {lk_credit bank_ready rsp_* ack_free nom_ack nom_granted nom_entry* nom_addr* nom_presence* nom_dirty nom_avail nom_urgent rcl_answer* evt_* pool_count*}]
set_output_delay {*}$outside -max $budget $to_top
set_output_delay {*}$outside -min 0 $to_top

# reset, synchronous and driven by a register of the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 127 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
