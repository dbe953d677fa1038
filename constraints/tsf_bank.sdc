# tsf_bank, functional mode (times in ps, loads in fF)

# core clock
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]
set_max_transition 110 [current_design]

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

# Every bank port is registered at both ends. Each group below gives the top
# the largest share that its side takes on the release 1.2 layouts, plus 5% of
# the period for the skew between the levels and later layout changes. The
# minimum is the top's smallest delay at the fast corners less 2% of the
# period. Where that is negative the minimum stays 0 and the top's own hold
# check covers the difference.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookup from the top, 58.2% at u_bank1
set lookup [get_ports {bank_id* lk_valid lk_addr* lk_op* lk_core* lk_seq*}]
set_input_delay {*}$outside -max [expr {0.64 * $period}] $lookup
set_input_delay {*}$outside -min 41 $lookup

# grant from the top, 55.9% at u_bank1
set grant [get_ports {ack_valid ack_entry* ack_core* nom_req nom_txn*}]
set_input_delay {*}$outside -max [expr {0.61 * $period}] $grant
set_input_delay {*}$outside -min 29 $grant

# recall completion from the top, 47.5% at u_bank2; named one by one because
# rcl_* would also take in the rcl_answer outputs
set recall [get_ports {rcl_valid rcl_entry* rcl_txn* rcl_addr*}]
set_input_delay {*}$outside -max [expr {0.53 * $period}] $recall
set_input_delay {*}$outside -min 63 $recall

# configuration from the top, 56.1% at u_bank1
set configuration [get_ports cfg_*]
set_input_delay {*}$outside -max [expr {0.62 * $period}] $configuration
set_input_delay {*}$outside -min 54 $configuration

# response to the top, 64.2% at u_bank3; the top's minimum is -22.5 ps
set response [get_ports {lk_credit rsp_* ack_free}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $response
set_output_delay {*}$outside -min 0 $response

# nomination to the top, 59.0% at u_bank3; the top's minimum is -5.0 ps
set nomination [get_ports {nom_ack nom_granted nom_entry* nom_addr* nom_presence* nom_dirty}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $nomination
set_output_delay {*}$outside -min 0 $nomination

# status to the top, 68.9% at u_bank2, set by the tracker's busy count
# behind rcl_answer; the top's minimum is 7.2 ps
set status [get_ports {bank_ready nom_avail nom_urgent rcl_answer*}]
set_output_delay {*}$outside -max [expr {0.74 * $period}] $status
set_output_delay {*}$outside -min 0 $status

# The top reads no pool_count, so it has no share and keeps half the period.
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports pool_count*]
set_output_delay {*}$outside -min 0 [get_ports pool_count*]

# events to the top, 53.9% at u_bank1; the top's minimum is -6.5 ps
set events [get_ports evt_*]
set_output_delay {*}$outside -max [expr {0.59 * $period}] $events
set_output_delay {*}$outside -min 0 $events

# reset, synchronous and driven by a register of the top, 43.2% at u_bank1
set_input_delay {*}$outside -max [expr {0.49 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 127 [get_ports rst_n]

# Both levels hold scan_en low in this mode and time it in the shift mode
# alone, so its share here is that of a tree that nothing times, and it keeps
# half the period.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains, 58.4% at u_bank1; the top's minimum is 1.3 ps
set_input_delay {*}$outside -max [expr {0.64 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.64 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
