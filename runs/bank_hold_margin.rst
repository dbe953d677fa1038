Bank: hold margin and the scan chains
=====================================

With a hold margin of 5 ps the routed bank met hold at every corner with
6.4 ps to spare. Flat timing of a hardened ASAP7 block has read hold inside
the block 4 to 6 ps worse than the block's own run, which would leave the
bank about 1 ps at the top. The margin of the hold repair in the clock tree,
routing and ECO stages was therefore raised. The last three columns come
from one netlist (16,624 synthesized cells, 5,196 registers); the 5 ps
column comes from the netlist before it, of a slightly older RTL (5,161
registers), so it compares only roughly.

================================  =========  =========  =========  ==============
figure                            5 ps       15 ps      10 ps      10 ps, HB cells
================================  =========  =========  =========  ==============
hold slack, own extraction (ps)   7.0        15.0       10.1       10.2
setup slack, own extraction (ps)  46.2       18.9       16.7       45.8
hold cells inserted               n/a        3,820      3,169      3,156
cells after the ECO round         25,777     28,353     27,613     27,133
================================  =========  =========  =========  ==============

Of the 3,154 hold cells in the 10 ps layout, 2,414 lead to the scan input of
a flip-flop, 317 to a data input and 202 to SRAM pins. Each chain link joins
two neighbouring flip-flops with no logic between, so its hold slack is
clock-to-output less the hold time, the skew between the two and 10 ps of
uncertainty, and most links need a delay cell whatever their order.

The kit's HB delay cells fall under the platform's bar on small cells. They
are freed for the hold repair alone, which saved about 500 cells and gave
the setup repair more room. The router left no markers with them.

The hold margin stays at 10 ps. The bank now holds about 27,100 cells, of
which about 3,150 are hold cells and 650 clock buffers, against the
specification's 20,000 a bank. The count is within the limits' 40,000 but
above the specification's, at a pool of 32 entries. The hold cells of the
5 ps run were not counted (n/a).

Sign-off on the 10 ps layout with the HB cells passed 21 checks, layout,
timing, logic, DRC (37 of 182 windows), LVS, power and IR among them::

    figures: synth_cells=16615 die_area_um2=17348 core_area_um2=16783 cell_area_um2=4021.8
             power_mw=42.261 setup_slack_ns=0.053522 hold_slack_ns=0.008242

Its hold slack at FF is 8.2 ps, 2 ps under the flow's own extraction, with
27,168 placed cells, 0.17% static drop, 322 ps of clock latency at
``SS_aged`` and 23 ps of skew. A second DRC draw (``--seed 2``) on a later
layout of the same flow, over another draw of 37 windows, passed too; windows
that neither draw took were not checked.
