# floorplan
# The outline is that of release 1.1, sized at a starting utilization of 52%
# of its netlist. The top's floorplan and channels are built on it, so later
# netlists keep it.
set core_sites 2355
set site asap7sc7p5t
set core_margin 1.08
set tag_macro fakeram_256x64
set age_macro fakeram7_256x32
set tag_ways 8
# two stacked tag macros, the age macro below them and a channel of about 5 um
set core_rows 489
set macro_halo_x 2.16
set macro_halo_y 1.08
# a wire to a tag macro's lowest pin needs M4 spacing from the macro below
set macro_stack_gap 0.96
set pin_layer M5
set clock_pin_layer M5

# power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement, at the density that routed clean with the shortest wires
set place_density 0.75
# the best of four placement draws (seeds 1 to 4) by cell area at equal timing closure
set place_seed 3
# Response and status registers go by their pins. The nomination registers
# stay by the grant multiplexer that feeds them, since pinning them cost
# 49 um2 and 11 ps of the bank's worst slack for a group that closes without.
set pinned_outputs {lk_credit rsp_* ack_free bank_ready nom_avail nom_urgent rcl_answer*}
set pinned_rows 16
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

# cells
set slvt_limit 25

# scan
set scan_chains 8
set scan_chain_limit 1000

# clock tree
set clock_max_skew 40
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_leaf_fanout 30
set hold_margin 10
# the kit's delay cells, barred with the other small cells, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing, with the clock trunk on the clock layers and its leaves on the signal layers
set signal_layers M2-M6
set clock_layers M5-M6
set layer_adjustment 0.25
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

