Top grid on M1 to M7
====================

The locked limits end the top's supplies on M7 (``top_supply_layer``), and
M8 and M9 belong to the chip. The grid of the top's IR record had M8 and M9
straps of 1.6 um every 8 um over the M7 straps, and sign-off fed it at 300
points a net on M9, from a 30 um bump array. The grid now ends on M7 with
the same M5, M6 and M7 straps as before. The M7 straps are the top's supply
pins. The DEF's PINS section carries them as ``+ SPECIAL`` ports with
``+ LAYER M7`` shapes, 58 a net beside the short M1, M2 and M6 pieces at the
die's edge that the M9 grid's pins had too, and an abstract written from the
routed DEF has the same 58 M7 rectangles in its VDD and VSS pins. Sign-off
feeds them where the chip's M8 straps of the integration notes cross them
(horizontal, 1.6 um, a pair every 10.8 um), at 1,637 points on VDD and 1,650
on VSS, which ``flow/top/feeds.py`` reads from the floorplan's DEF. The
straps east of x = 266.58 um stop at y = 266.51 um, below the keep-out, and
the floorplan check passed 58 of 58 items on the placed and the routed DEF.

The layout was rerun from the floorplan (``make route-top`` and
``make gds-top`` with ``TOP_THREADS=4``) on the current netlist and judged
with::

    signoff run signoff/torrent_sf.toml -j 4 --only ir,grid,routing --out build/so_grid

    PASS  grid         7 of 7 items passed, 49 s
    PASS  routing      6 of 6 items passed, 181 s
    PASS  ir           2 of 2 items passed, 527 s
    pass drop/VDD 0.77943 % (at most 1.4), 5.46 mV at u_bank1 (248.904, 68.154)
    pass drop/VSS 0.75414 % (at most 1.4), 5.28 mV at u_bank2 (72.648, 237.33)

The drop analysis ran on the workload's power on the new netlist, 190 mW.
The first run of the same command read only 23.9 mW and passed at 0.65%,
with the worst point at the recall tracker. The ir check takes a hardened
block's power from the block's own sign-off report under ``build/signoff``,
which this build folder did not hold, so the banks counted as zero. The
bank's report of its last whole run was put there and the check repeated.
That first figure is void.

The derivation in the specification (section Clock tree, power and cells)
gives 4.6 mV at a bank whose current is shared evenly between its pins. The
worst points lie on the banks' centre lines, where sign-off takes their
current in, and the 0.9 mV above the estimate is the uneven share, since
pins next to a chip strap take more. The recall tracker drops 4.5 mV on its
own 5.8 mA, which enters along its centre line on the M4 pins and reaches M6
only through the 0.12 um M5 straps.

====================  ===========================  ===========================
figure                M7 to M9, bump array         M7, chip M8 straps
====================  ===========================  ===========================
drop on VDD           1.26% (8.83 mV), u_bank3     0.78% (5.46 mV), u_bank1
drop on VSS           1.10% (7.71 mV), u_bank0     0.75% (5.28 mV), u_bank2
recall tracker, VDD   4.88 mV                      4.53 mV
feed points a net     300 on M9                    1,637 and 1,650 on M7
supply shapes         M1 to M9                     M1 to M7
====================  ===========================  ===========================

The M5, M6 and M7 straps take the same tracks as before, so routing should
not change, but the placer reads the supply shapes and its result moved.
Both grids were routed from the same netlist at four threads, the M9 grid in
a scratch folder of the build:

======================================  =============  =============
figure (the flow's own extraction)      M7 to M9       M7 only
======================================  =============  =============
global-route overflow after repair      380            502
router markers, first pass and last     5,996 and 0    6,450 and 0
worst setup slack at SS_aged            34.2 ps        19.2 ps
worst hold slack                        8.0 ps         5.8 ps
hold buffers                            1,972          2,236
clock pins over the 60 ps slew limit    11             12
M7 signal wire                          29,763 um      30,238 um
======================================  =============  =============

Global routing before repair found one gcell edge over its capacity by one
track. The worst setup path is the same kind on both grids, a mesh response
data input into its register in the mesh link (``mesh_rsp_data[137]`` now,
``mesh_rsp_data[54]`` before), so the change is the spread of a new
placement rather than tracks that the grid takes. No setting was changed.

The first layout had its M7 straps from y = -0.009 to 311.589 um, as the
grid generator drew them, so the abstract's supply pins stood 9 nm outside
its outline at the south and north edges. The grid script now cuts the M7
straps and the pins back to the die after the grid is drawn. The layout was
run again from the floorplan, and placement and routing came out the same.
The sign-off lines above are from that second layout. The first gave the
same drop on VSS and 0.77957% on VDD.

Sign-off's timing and electrical checks ran on the same layout::

    signoff run signoff/torrent_sf.toml -j 4 --only slack,electrical --out build/so_timing

    PASS  slack        60 of 60 items passed, 359 s
    figures: period_ns=1.111 setup_slack_ns=0.036479 hold_slack_ns=0.005809
    fail slew/func/SS_aged: 1 pins over; worst rebuffer15979/A 0.1201 ns (at most 0.11)

Setup at SS_aged has 36.5 ps to spare, on ``hn_req_addr[6]`` into
``u_ingress.hn_req_ready``, and hold 5.8 ps at FF. The last whole run on the
M9 grid read 64.6 ps of setup. Sign-off did not time the M9 grid's rerun
above, so that difference is not split between the grid and the netlist, but
the flow's own figures moved by 15 ps the same way. Electrical stays open
with one pin over the data slew limit, at SS and SS_aged in both modes,
where the M9 grid's layout had two. The pending list has the new figure.

Not run on this layout: drc, lvs, antenna, power as a check of its own, and
the flat timing across both levels.
