Layouts of release 1.1
======================

Both levels were built again from the RTL of release 1.1 (commit b615663)
on the flows of release 1.0, with the bank's outline taken from its own
synthesis and the floorplan of the specification, section Release 1.1 plan,
Floorplan. Figures are from the builds of commit 9b89e44 (sign-off runs
``signoff run signoff/NAME.toml`` on those builds), unless a row names
another run.

Bank outline
------------

Synthesis gives 16,768 cells, 4,934 of them flip-flops, against 13,776 and
4,253 in release 1.0. The floorplan stage sizes the core from the netlist at
52% starting utilization and keeps its 489 rows. Its cells and macros cover
8,730 um²:

==========================  ======================  ======================
figure                      release 1.0             release 1.1
==========================  ======================  ======================
core                        119.2 x 132.0 um        127.17 x 132.03 um
bank outline                121.4 x 134.2 um        129.33 x 134.19 um
die area                    16,456 um²              17,355 um²
strips beside the columns   about 26.2 um           30.13 um
==========================  ======================  ======================

The outline is within the goal of 17,600 um², so the bank keeps 52%. The
added 7.94 um of width go to the two strips, as the floorplan stage splits
the core width left by the four tag columns evenly between them.

Bank floorplan
--------------

In the placement of release 1.0 the east half of the band below the tag
columns, under strip 2 and columns C and D, held almost no cells. The
global placement stage now puts the third group of eight pool entries
(entries 16 to 23, with their joined flags and grant entries), its key copy
and waiting grants 16 to 19 into a region there (64.65 to 128.25 um by 1.08
to 47.06 um, 800 flip-flops and clock gates). The other cells are kept out
of it. In the placement picture the region holds cells only along its north
and west edges.

Flip-flop positions in the final layout (``u_pool.g_entry`` by group of
eight, ``u_grants.g_entry``):

===================  ===========  ===============  ===============
cells                flip-flops   x range, mean    y range, mean
===================  ===========  ===============  ===============
pool entries 0-7     648          32 to 108, 71    7 to 90, 53
pool entries 8-15    648          37 to 108, 75    6 to 89, 48
pool entries 16-23   648          65 to 126, 84    6 to 47, 35
grants 0-15          288          16 to 39, 26     22 to 61, 44
grants 16-19         72           65 to 76, 67     27 to 46, 38
===================  ===========  ===============  ===============

The band's east half now holds the third pool group and the four added
waiting grants, packed along its north and west edges, closest to strip 2
and the compare stage (``runs/bank_placement.png``). Its southeast corner
stays empty. The first two pool groups spread from the band up into strip
2, and the first 16 waiting grants stay by strip 1 and the age macro.

The worst setup path of the flow's last stage runs from waiting grant 18 in
the band (64.7, 28.1 um) through the named-way logic to the nomination
address register at the north end of strip 2 (85.1, 109.1 um), +56.9 ps. At
sign-off the worst paths are the scan enable into the park slots' keys
(+62.7 ps at ``SS_aged``). The first global route overflowed by one track in
eight gcells, all in the strips at 80 to 90 um of height (40 to 48 um and 80
to 81 um across), and the incremental route cleared them.

A run without the region (same RTL and flow) gave +60.1 ps of setup and
+13.1 ps of hold at the flow's last stage, against +56.9 and +10.9 with it.
The region is kept because it is the floorplan of the plan, and timing
closes with it.

While this stage was built, the scan chain trace of the tree stage stopped
on a link that repair had buffered with a clock inverter (``CKINVDCx20``),
which it did not follow. It now follows any buffer or inverter of the kit.

Top
---

The die side follows the bank: ``45 + 2 x 129.33 + 2 x 11.4`` um, rounded
down to whole rows, is 326.16 um (106,380 um², goal 108,900 um²). The
floorplan check passes with channels of 11.33 um (west), 11.17 um (between
the north banks) and 11.76 um (beside the dirty buffer), the keep-out
closed on M1 to M7 and the pins by edge. The chip's feed points were written
again for this die (``flow/top/feeds.py``, 1,781 VDD and 1,794 VSS points on
61 M7 straps each). The first global route left an overflow of 118, which
the incremental route cleared, and detailed routing ended with no violation.

Sign-off figures
----------------

==================================  =================  =================
figure                              release 1.0        release 1.1
==================================  =================  =================
bank setup at ``SS_aged``           +82.7 ps           +62.7 ps
bank hold (``FF``)                  +12.4 ps           +10.7 ps
bank IR drop                        0.22%              0.21%
bank clock skew, insertion          30 ps, 318 ps      35 ps, 326 ps
top setup at ``SS_aged``            +25.1 ps           +53.8 ps
top hold (``FF``)                   +6.1 ps            +8.9 ps
top IR drop, on the feed points     0.75%              0.81%
top die area                        97,925 um²         106,380 um²
==================================  =================  =================

The bank's setup margin fell by 20 ps, and its worst sign-off paths are
now the scan enable's (above). The paths were not compared one by one with
release 1.0's. The top's setup rose by 28.7 ps, and its worst path is the
lookup request's address into ``hn_req_ready`` (+53.8 ps), a path within
the port budget.

Placed cells
------------

``make cell-split`` on the final DEFs, fillers and decaps left out:

=====================  ==================  ==================
cells                  tsf_bank 1.0 / 1.1  torrent_sf 1.0 / 1.1
=====================  ==================  ==================
logic                  8,965 / 11,471      17,944 / 18,617
scan flip-flops        4,253 / 4,934       9,482 / 9,716
clock buffers          512 / 518           1,036 / 1,227
clock gates            87 / 127            273 / 401
hold cells             2,209 / 2,147       1,652 / 1,510
repeaters              5,527 / 8,363       13,830 / 13,446
port buffers           293 / 256           682 / 809
placed cells           23,843 / 30,139     48,328 / 49,680
=====================  ==================  ==================

The bank's repeaters grew by half, more than its logic. Where they sit was
not traced. The size check of the sign-off counts synthesized cells (16,768
in the bank and 28,599 at the top) and passes at both levels.

Not checked here
----------------

The figures above come from one run of each level. The flat checks across
both levels are in the run record of the own checks.
