Top grid on M1 to M7
====================

The locked limits end the top's supplies on M7 (``top_supply_layer``), and
M8 and M9 belong to the chip. The grid of the top's IR record had M8 and M9
straps of 1.6 um every 8 um over the M7 straps, and sign-off fed it at 300
points a net on M9, from a 30 um bump array. The grid now ends on M7 with
the same M5, M6 and M7 straps as before. The M7 straps are the top's supply
pins (58 a net, in the DEF's PINS section as ``+ SPECIAL`` ports with
``+ LAYER M7`` shapes, which the abstract takes as its pins). Sign-off feeds
them where the chip's M8 straps of the integration notes cross them
(horizontal, 1.6 um, a pair every 10.8 um), at 1,637 points on VDD and
1,650 on VSS, which ``flow/top/feeds.py`` reads from the floorplan's DEF.
The straps east of x = 266.58 um stop at y = 266.51 um, below the keep-out,
and the floorplan check passed 58 of 58 items on the placed DEF.

The layout was rerun from the floorplan (``make route-top gds-top
TOP_THREADS=4``) on the current netlist and judged with::

    signoff run signoff/torrent_sf.toml --only ir,grid,routing --out build/so_grid

    PASS  grid         7 of 7 items passed, 52 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  ir           2 of 2 items passed, 416 s
    pass drop/VDD 0.77957 % (at most 1.4), 5.46 mV at u_bank1 (248.904, 68.154)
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

Not checked here: drc, lvs and the timing checks of sign-off on this layout
(a separate ``--only slack,electrical`` run is below, where it finished). The
M7 straps run from y = -0.009 to 311.589 um, like the M1 and M2 rails at the
die's edges, so the supply pins overhang the die by 9 nm at both ends.
