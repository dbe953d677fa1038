set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/pins.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
set out $::env(STAGE_OUT)

read_bank_liberty
read_db $::env(STAGE_IN)/floorplan.odb
read_strict_sdcs $::env(SDC_FUNC)
read_bank_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flip-flops in place of the plain ones
swap_scan_flops scan_en
global_connect

# a first placement gives the flops' places for the chain order
global_placement -skip_io -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains $scan_chain_limit scan_in scan_out

place_bank_pins
# Timing-driven placement keeps no buffers or sizes of its own: it would repair
# on rough wires and the later stages never take such cells back.
set_opt_config -spend_slack 1
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
  -random_seed $place_seed

check_macros
check_supplies -floorplanning
check_constrained
write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
