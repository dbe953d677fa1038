Release 1.2 layout: cell area and power
=======================================

Release 1.2 keeps the RTL, the bench, the synthesized netlists, the
outlines and the macro places of release 1.1.1, and changes the layout's
constraints and the settings of its stages. The baseline record (where the
area and power of release 1.1.1 go) decided where to look: at both levels
the repeaters were put in at placement, for slew and load, and the bank's
scan enable was timed at speed. Each run below is one layout of the bank
(floorplan to ECO) or of the top (placement to ECO) from the same netlist,
judged on the flow's own extraction after the ECO stage. Areas are the
placed cells by ``scripts/cell_split.py`` without the taps, which is what
the sign-off counts as ``cell_area_um2``. Slacks are the flow's, at
``SS_aged`` for setup and at FF for hold.

Causes
------

* Timing-driven global placement repairs at overflows of 0.3 and 0.18 and
  keeps what it inserted: 536 um² and then 32 um² in the bank of release
  1.1.1 (GPL-0107, +20% of the placed cells then), 8,787 ``rebuffer`` cells
  that are in the bank's global DEF before any clock or hold repair. No later
  stage removes a repeater. Placement now keeps none of that repair
  (``-keep_resize_below_overflow 0``), and its own repair and the later
  stages add what the real placement needs.
* The bank timed ``scan_en`` at speed with a budget of 50%, and its minimum
  of zero against the tree's mean arrival gave hold misses at every late
  scan flip-flop. The top already held it low in the functional mode. The
  bank now does the same in a second constraint file
  (``constraints/tsf_bank_scan_quiet.sdc``), which synthesis does not read,
  so the netlist stays that of release 1.1.1. The shift paths into the scan
  inputs stay timed in both modes. Held low, the enable's nets leave the
  slew repair, and sign-off then failed 866 pins of its tree over 110 ps at
  SS (run e12), so the stages free it for the electrical repair alone.
* The bank's east band region held 288 um² of pool and grant cells in the
  band's east half. The placement pictures of release 1.1 show it packed
  along two edges with its southeast corner empty. Without it the cells fell
  65 um² (e2 to e3).
* Hold repair padded every end with less than its margin. In the bank's
  route stage of run e3 48 ends missed the 10 ps margin and 648 hold cells
  went in. With ``-hold_missed_only`` only the missing ends are padded.

Bank runs
---------

Each run changes one thing against the run it names. Runs e1 to e14 held
``scan_en`` low in every repair, so their ``scan_en`` trees are short of
buffers and their areas are a little low.

=====  ======================================================  ========  =======  ======  =========
run    change                                                  area um²  setup    hold    wire um
=====  ======================================================  ========  =======  ======  =========
1.1.1  release 1.1.1                                           4,021.0   +56.9    +10.9   228,794
e1     ``scan_en`` held low                                    4,004.8   +54.1    +12.6   222,940
e2     e1, no repair kept by timing-driven placement           3,852.0   +45.8    +13.0   224,368
e3     e2, no east band region                                 3,786.4   +42.8    +12.8   217,696
e4     e3, power recovery at every stage                       3,726.4   -2.5     +12.7   218,737
e5     e3, no setup repair at placement                        3,841.2   +31.0    +12.4   218,071
e6     e3, area per period 0.5, spare slack to area            3,818.9   +47.5    +13.0   213,905
e7     e3, power recovery at tree and global route, 30 ps      3,768.0   +41.8    +12.4   217,420
e9     e3, sizing only at placement                            3,805.9   +56.1    +12.5   218,121
e10    e3, hold margin 8 ps                                    3,817.0   +37.3    +11.6   218,624
e11    e3, spare slack to area                                 3,768.6   +49.9    +12.5   211,587
e12    e3, placement density 0.75                              3,759.1   +33.1    +13.0   206,635
e13    e3, placement density 0.85                              4,015.4   +20.2    +13.8   243,598
e14    e12, spare slack to area                                3,761.8   +51.0    +12.3   202,113
e17    e14, ``scan_en`` freed for the electrical repair        3,784.5   +33.2    +11.8   201,101
e18    e17, power recovery at tree and global route            3,909.8   +27.9    +10.7   204,304
e19    e17, hold repair of missed ends only                    3,710.6   +37.3    +10.1   199,003
e22    e19, clock leaves of 30 pins at most                    3,678.8   +42.5    +10.1   199,559
=====  ======================================================  ========  =======  ======  =========

Run e7's recovery with a 30 ps setup margin changed no cell, and e7 differs
from e3 by the draw alone. Run e12 went through the sign-off's placement,
slack and electrical checks: 3,759.1 um², slack passed at every corner
(setup +43.3 ps, hold +12.4 ps) and electrical failed on the ``scan_en``
tree, which led to e17. The order of the changes and the single draw of
each make the smaller steps uncertain: the bank's area moves by up to
150 um² from one placement draw to another (below).

After e22 the scan stitching was fixed (below), which changed the netlist
at placement by eight buffers and a tie, and the draw with it. The final
settings were then laid out from four placement seeds:

=====  ========  =======  ======  ============  ==========  ==========  =========
seed   area um²  setup    hold    hold cells    repeaters   clock bufs  wire um
=====  ========  =======  ======  ============  ==========  ==========  =========
1      3,853.8   +50.7    +10.8   124.7 um²     441.5 um²   102.5 um²   203,120
2      3,744.8   +43.1    +10.2   73.4 um²      395.6 um²   102.0 um²   203,634
3      3,707.4   +37.8    +10.2   53.7 um²      368.6 um²   110.9 um²   208,973
4      3,716.2   +28.4    +10.1   62.6 um²      379.5 um²   99.2 um²    214,966
=====  ========  =======  ======  ============  ==========  ==========  =========

In the draw of seed 1 the tree stage's setup repair began at -38.7 ps on an
address pin of a tag SRAM and put in 4,488 buffers, against 1,208 in run
e22. Seed 3 is the release's. The area of a typical draw is about 3,730 um².

The scan output fix
~~~~~~~~~~~~~~~~~~~

The synthesized bank ties each ``scan_out`` low through a buffer. Until
release 1.1.1 the timing-driven placement removed those buffers. Without
its repair they stayed, and the stitching, which removed only a tie that
drove the port's net, left each buffer driving a net that kept the port's
name. The sign-off's structure check then saw ``scan_out[0]`` to
``scan_out[7]`` driven twice. The stitching now removes the tie and any
buffer behind it that drive nothing.

Top runs
--------

The top's runs used the bank views of release 1.1.1.

=====  ======================================================  ========  =======  ======  =========
run    change                                                  area um²  setup    hold    wire um
=====  ======================================================  ========  =======  ======  =========
1.1.1  release 1.1.1                                           7,540.0   +54.7    +8.5    531,125
t1     ``scan_en`` held low, no repair kept by placement       7,231.9   +46.9    +7.6    527,772
t2     t1, no maximum wire length                              7,268.9   +23.7    +7.8    531,270
t3     t1, maximum wire length 200 um                          7,338.3   +43.9    +7.7    528,799
t6     t1, ``scan_en`` freed for the electrical repair         7,332.1   +44.2    +7.1    523,265
t7     t6, spare slack to area                                 7,234.5   +37.7    +7.3    529,196
t8     t7, hold repair of missed ends only                     7,163.9   +20.5    +2.6    528,877
=====  ======================================================  ========  =======  ======  =========

Run t8 left 2.6 ps of hold after
the ECO, under the 5 ps target, so the top keeps its hold padding. The top's
settings are those of t7.

The top of the release was then laid out on the release's bank views. Its
synthesis times the bank pins by those views, so its netlist moved from
28,599 to 28,491 cells with the same RTL and script. The sign-off read
7,272.8 um², setup +44.9 ps and hold +9.5 ps.

Clock trees
-----------

From the tree stage's reports (latency and wire as the tree builder
estimates them) and the sign-off's clocks check (insertion at ``SS_aged``):

==========================  ==============  ==============  ==============  ==============
figure                      bank 1.1.1      bank 1.2        top 1.1.1       top 1.2
==========================  ==============  ==============  ==============  ==============
clock buffers               518             621             1,227           1,103
leaf buffers                385             454             967             919
levels                      9               8               15              12
tree wire                   15,074 um       15,788 um       28,758 um       28,035 um
latency at the tree stage   340 to 374 ps   327 to 348 ps   218 to 581 ps   184 to 541 ps
insertion at ``SS_aged``    325.6 ps        319.9 ps        553.6 ps        520.0 ps
clock skew                  35.1 ps         34.5 ps         26.6 ps         28.3 ps
clock network power         1.590 mW        1.629 mW        2.981 mW        2.688 mW
==========================  ==============  ==============  ==============  ==============

The bank's leaves of at most 30 pins took one level off its tree and more
buffers at its leaves, and its clock power rose 2%. At the top the tree lost
three levels and 124 buffers with the placement's repair gone, and its clock
power fell 10%. The clock gates were left where placement puts them; placing
them by their flip-flops was not tried. The trunk share is in the own checks
of the release run.

Not checked here
----------------

Each setting was judged on one placement draw, but the seeds. The runs of
the top used the bank views of release 1.1.1 until the last one. No run
tried the derived port budgets (run record Bank port budgets), a smaller
bank outline, or changes of synthesis.

Release run
-----------

``make -k signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
b2c84a3 took 2 h 44 min and gave the figures of the recording runs. Both
levels ended in SIGNOFF FAIL, on the four open goals and, at the top, on the
levels check, which needs the bank's run to pass. Every other check of the
sign-off command passed at both levels, DRC at the top among them. The own
checks passed but one: the top's timing by the bank views read 48.5 ps of
setup through the bank pins at ``SS_aged`` where flat timing read 59.7 ps,
11.2 ps apart against the check's 10 ps (release 1.1.1: 4.5 ps), on a path
from a response output of ``u_bank1`` to ``u_ingress.outstanding[5]``. Its
cause was not traced. The lines are in ``release_*.txt``.
