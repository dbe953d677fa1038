Top placement: channels and long nets
=====================================

The first placement of the top on the floorplan left 374 slew violations
after ``repair_design``. The report showed port buffers of the mesh
inputs standing in the 8 um strip under the southeast bank, with one
unbuffered wire over the bank to the spine::

    Net net86
     input86/Y output (BUFx16f_ASAP7_75t_R) (202, 1)
     rebuffer7753/A input (BUFx2_ASAP7_75t_R) (201, 141)
    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 61 driver(s)

The strips along the banks' far sides had rows, so the placer used them,
but a net from there reaches the spine only over a bank, where no repeater
can stand. The floorplan now closes those strips with placement blockages
and cuts the rows out of them before the taps go in. Cells stand in the
spine, the south arm and the channel beside the dirty buffer, whose rows are
kept for the repeaters of its 256-bit buses.

Repeaters were then placed by length every 50 um. With the bank's own
timing view, the order window's response path carried three length buffers
and missed by 58 ps. From 100 um the same path meets::

    u_order_window.hn_rsp_presence[29]$_SDFFE_PP0P_/D  1051.8  1109.5  -57.7 (VIOLATED)   50 um
    u_tracker.free_generation$_SDFF_PP0_/D             1054.3  1034.7   19.5 (MET)       100 um

============================  =========  =========  ==================
run                           WNS (ns)   TNS (ns)   slew violations
============================  =========  =========  ==================
channels open (placeholder)   -0.041     -0.115     83
channels closed (placeholder) 0.000      0.000      2
repeaters every 50 um         -0.058     -0.173     0
repeaters from 100 um         0.020      0.000      3
scan swapped and stitched     0.052      0.000      0
============================  =========  =========  ==================

Timing is at ``SS_aged`` in the functional mode, placed, with ideal clocks
and estimated wires. The first two rows rest on a placeholder view of the
bank and the rest on the view written from the bank's placement, so all of
them are estimates until the bank is routed. Hold was not repaired at this
stage. The scan chains 32 to 37 hold 1,308 flip-flops each, over the limit
of 1,000, which the floorplan check reports.
