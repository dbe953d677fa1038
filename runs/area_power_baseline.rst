Area and power of release 1.1.1
===============================

This record is the baseline for the rework of the physical flow for
standard-cell area and power. It counts the placed cells of both levels by
class after every stage, splits the sign-off's power into groups, and finds
where the repeaters and hold cells sit and what keeps them. Every figure
comes from the release 1.1.1 build (clean checkout of a49eef9, SIGNOFF PASS
at both levels): the stage DEFs and databases of the bank
(``build/bank/{floorplan,global,place,cts,route,final}``) and of the top
(``build/top/pnr/{1_floorplan,2_place,3_cts,4_route}.def`` and
``build/top/final/torrent_sf.def``, which is ``5_eco.def``), and the
sign-off outputs of that build (``build/signoff/NAME/report.json`` and
``power/instances.tsv``). Power rests on the typical-only SRAM views and is
an estimate.

Repeaters and hold cells take 4,610 um² of the 23,624 um² of standard cells
in the four banks and the top (19.5%). Most of them are put in by the
electrical repair of the placement stages, for slew and load, and not by the
timing repair. The SRAMs take 162.2 of the 192.7 mW of the top's sign-off
power, and the standard cells of all five partitions 30.5 mW, of which the
repeaters and hold cells take 5.9 mW.

Placed cells by stage
---------------------

The classes are those of ``scripts/cell_split.py``. Areas are the LEF size
of each master in the kit (the bank's from its own LEF at the top). A class
is counted at every stage, so a stage's additions are the step from the
column before it. The floorplan columns hold the synthesized netlist with
its taps. The global stage of the bank swaps in the scan flip-flops and the
top does so in its placement stage.

Bank (``tsf_bank``), count:

==================  =========  ======  ======  ======  ======  ======
cells               floorplan  global  place   cts     route   final
==================  =========  ======  ======  ======  ======  ======
logic               11,706     11,421  11,421  11,471  11,471  11,471
flip-flops          4,934      0       0       0       0       0
scan flip-flops     0          4,934   4,934   4,934   4,934   4,934
clock buffers       0          0       0       518     518     518
clock gates         127        127     127     127     127     127
hold cells          0          0       0       1,188   1,875   2,147
repeaters           0          8,787   9,067   8,259   8,364   8,363
port buffers        0          0       355     297     256     256
taps                2,288      2,288   2,288   2,288   2,288   2,288
tie cells           1          1       35      35      35      35
placed cells        19,056     27,558  28,227  29,117  29,868  30,139
macros              9          9       9       9       9       9
fillers and decaps  0          0       0       0       41,332  41,332
==================  =========  ======  ======  ======  ======  ======

Bank, area in um²:

==================  =========  =======  =======  =======  =======  =======
area                floorplan  global   place    cts      route    final
==================  =========  =======  =======  =======  =======  =======
logic               1288.06    1282.84  1296.48  1295.70  1297.79  1297.79
flip-flops          1439.34    0.00     0.00     0.00     0.00     0.00
scan flip-flops     0.00       1799.03  1799.03  1799.03  1799.03  1799.03
clock buffers       0.00       0.00     0.00     100.57   100.57   100.57
clock gates         33.33      33.33    33.33    33.33    33.33    33.33
hold cells          0.00       0.00     0.00     76.92    116.87   132.74
repeaters           0.00       608.47   686.06   625.50   633.87   633.79
port buffers        0.00       0.00     29.61    25.37    22.25    22.25
taps                66.72      66.72    66.72    66.72    66.72    66.72
tie cells           0.04       0.04     1.53     1.53     1.53     1.53
placed cells        2827.48    3790.42  3912.76  4024.66  4071.96  4087.75
macros              5969.04    5969.04  5969.04  5969.04  5969.04  5969.04
fillers and decaps  0.00       0.00     0.00     0.00     5751.97  5736.18
==================  =========  =======  =======  =======  =======  =======

Top (``torrent_sf``, its own cells), count:

==================  ===========  =======  ======  =======  ======
cells               1_floorplan  2_place  3_cts   4_route  5_eco
==================  ===========  =======  ======  =======  ======
logic               18,464       18,623   18,617  18,617   18,617
flip-flops          9,732        16       16      16       16
scan flip-flops     0            9,716    9,716   9,716    9,716
clock buffers       0            0        1,227   1,227    1,227
clock gates         401          401      401     401      401
hold cells          0            0        798     1,510    1,510
repeaters           0            13,298   13,306  13,446   13,446
port buffers        0            809      809     809      809
taps                3,921        3,921    3,921   3,921    3,921
tie cells           2            17       17      17       17
placed cells        32,520       46,801   48,828  49,680   49,680
macros              3            3        3       3        3
partitions          4            4        4       4        4
fillers and decaps  0            0        0       85,407   85,407
==================  ===========  =======  ======  =======  ======

Top, area in um²:

==================  ===========  ========  ========  ========  ========
area                1_floorplan  2_place   3_cts     4_route   5_eco
==================  ===========  ========  ========  ========  ========
logic               1945.48      1966.29   1972.34   1995.11   1995.11
flip-flops          2838.29      4.68      4.68      4.68      4.68
scan flip-flops     0.00         3541.92   3541.92   3541.92   3541.92
clock buffers       0.00         0.00      264.04    264.04    264.04
clock gates         105.24       105.24    105.24    105.24    105.24
hold cells          0.00         0.00      63.92     123.20    123.20
repeaters           0.00         1270.25   1275.25   1421.11   1421.11
port buffers        0.00         75.54     75.92     83.92     83.92
taps                114.34       114.34    114.34    114.34    114.34
tie cells           0.09         0.74      0.74      0.74      0.74
placed cells        5003.43      7079.00   7418.39   7654.31   7654.31
macros              3473.35      3473.35   3473.35   3473.35   3473.35
partitions          69419.17     69419.17  69419.17  69419.17  69419.17
fillers and decaps  0.00         0.00      0.00      15258.14  15258.14
==================  ===========  ========  ========  ========  ========

The sign-off's ``placed_cells`` and ``cell_area_um2`` count every placed
cell except taps, fillers, decaps, SRAMs and banks. Without the taps the
classes above give exactly its figures at both levels, which ``make
cell-split`` checks (it fails when they differ by one cell or 0.01 um²):

==============  ==============  ==============  =================  =================
level           sign-off cells  sum of classes  sign-off area um²  sum of areas um²
==============  ==============  ==============  =================  =================
``tsf_bank``    27,851          27,851          4,021.033          4,021.033
``torrent_sf``  45,759          45,759          7,539.974          7,539.974
==============  ==============  ==============  =================  =================

The taps (66.72 um² in the bank and 114.34 um² at the top) are the only
difference between these sums and the placed-cell rows of the tables.

Scan flip-flops are the largest class at both levels (1,799 um² in the bank
and 3,542 um² at the top, 45% and 47% of the cell area), then the
combinational logic (1,298 and 1,995 um²). Repeaters and hold cells take
766.5 um² in the bank (19.1%) and 1,544.3 um² at the top (20.5%), 59% and 77%
of the logic's area. The bank's global stage adds 8,787 repeaters (608 um²)
before any clock or hold repair. After the clock tree stage the bank holds
808 fewer repeaters than after placement, and the reason was not traced.
The top's ECO stage changes no cell.

Power by group
--------------

The groups come from the sign-off's per-instance power table (``mode
func``, corner ``TT``, activity of the bench's workload run). The clock
network is the clock buffers and clock gates, the registers are the
flip-flops, and repeaters, hold cells and port buffers are kept apart from
the combinational logic. The sign-off's own figures agree with these groups:
its ``clock_power_mw`` is the clock network, its ``sequential_power_mw`` the
registers, and its ``combinational_power_mw`` the sum of the combinational
logic, repeaters, hold cells and port buffers (1.381 mW in the bank and
3.582 mW at the top).

Bank:

===================  ======  ========  =========  =======  ======
group (mW)           cells   internal  switching  leakage  total
===================  ======  ========  =========  =======  ======
clock network        645     0.609     0.981      0.000    1.590
registers            4,934   2.140     0.064      0.002    2.207
combinational logic  11,471  0.280     0.241      0.016    0.537
repeaters            8,363   0.194     0.537      0.022    0.753
hold cells           2,147   0.034     0.033      0.000    0.067
port buffers         256     0.006     0.017      0.000    0.023
taps and tie cells   2,323   0.000     0.000      0.000    0.000
fillers and decaps   41,332  0.000     0.000      0.000    0.000
SRAM macros          9       21.871    0.204      1.160    23.235
partitions           0       0.000     0.000      0.000    0.000
===================  ======  ========  =========  =======  ======

Top:

===================  ======  ========  =========  =======  =====
group (mW)           cells   internal  switching  leakage  total
===================  ======  ========  =========  =======  =====
clock network        1,628   1.385     1.595      0.001    2.981
registers            9,732   3.166     0.073      0.003    3.242
combinational logic  18,617  0.334     0.398      0.005    0.737
repeaters            13,446  0.872     1.668      0.006    2.546
hold cells           1,510   0.073     0.023      0.000    0.096
port buffers         809     0.065     0.137      0.000    0.202
taps and tie cells   3,938   0.000     0.000      0.000    0.000
fillers and decaps   85,407  0.000     0.000      0.000    0.000
SRAM macros          3       7.278     0.085      0.387    7.750
partitions           4       0.000     0.000      0.000    0.000
===================  ======  ========  =========  =======  =====

The table's total is not the sign-off's ``power_mw``. The sign-off adds the
SRAM power that the limits give in their ``[power]`` table
(``macro_mw``) to what the SRAM Liberty gives (about 2.6 mW a macro in the
table, almost all of it internal). Its notes say that the SRAM power is what
Liberty and the limits state, and at the top that each ``tsf_bank`` counts
with the power of its own run, while the table gives the four bank instances
zero:

==========================================================  ==========
term                                                        mW
==========================================================  ==========
bank instance table                                         28.413
8 x ``fakeram_256x64`` at 1.5 mW                            12.000
1 x ``fakeram7_256x32`` at 1.5 mW                           1.500
bank ``power_mw``                                           **41.913**
top instance table (banks at 0)                             17.555
1 x ``fakeram7_128x64`` at 1.5 mW                           1.500
2 x ``fakeram7_64x256`` at 3.0 mW                           6.000
4 x ``tsf_bank`` at 41.913 mW                               167.651
top ``power_mw``                                            **192.706**
==========================================================  ==========

The bank's ``macro_power_mw`` of 36.735 mW is the table's 23.235 mW of
SRAMs and the 13.5 mW added, and the top's 182.901 mW is its 7.750 mW of
SRAMs, the 7.5 mW added and the four banks. ``make cell-split`` rebuilds
both totals in this way and fails when they differ from ``power_mw`` by
more than 1 uW.

Of the top's 192.7 mW, the SRAMs take 162.2 mW (table and limits) and the
standard cells of the four banks and the top 30.5 mW. At the top the
repeaters use 2.55 mW, more than its combinational logic (0.74 mW) and
close to its registers (3.24 mW). In the bank they use 0.75 mW against
0.54 mW of logic.

Where the repeaters and hold cells sit
--------------------------------------

Each repeater and hold cell of the final layout is traced back past
repeaters, hold cells and port buffers to the first other driver, and
forward to the sinks that it reaches through such cells.
``scripts/repeater_census.py`` then takes the first class that fits:

=======================  ====================================================================
class                    rule
=======================  ====================================================================
scan_en tree             the driver is the port ``scan_en``
scan chain               the driver is a ``scan_in`` port (or a bank's ``scan_out`` pin), or
                         every sink is an ``SI`` pin, a ``scan_out`` port or a bank's
                         ``scan_in`` pin
SRAM read bus            the driver is an SRAM output pin
SRAM inputs              a sink is an SRAM pin
lookup address fanout    the driver is an ``lk_addr`` port or a flip-flop whose D input these
                         ports drive through buffers (bank only)
bank buses               the driver or a sink is a bank pin (top only)
other port nets          the driver is an input port or a sink is an output port
clock-gate enables       a sink is the ``ENA`` or ``SE`` pin of a clock gate
long nets                the driver and all sinks of its tree span 100 um or more, half the
                         perimeter of their box (top only, the length from which the top's
                         placement repair buffers a wire)
other logic              the rest
=======================  ====================================================================

The stage is the first stage DEF that holds the instance, since the flow
keeps instance names from stage to stage. Power is each cell's total in the
sign-off's table.

Bank:

=====================  =========  ==========  ========  ========  ================  =============  ============  ==========  ============  ============
net class              repeaters  hold cells  area um2  power mW  new in floorplan  new in global  new in place  new in cts  new in route  new in final
=====================  =========  ==========  ========  ========  ================  =============  ============  ==========  ============  ============
scan_en tree           573        16          63.90     0.007     0                 573            4             3           9             0
scan chain             40         730         46.26     0.007     0                 0              6             232         375           157
SRAM inputs            749        240         93.15     0.257     0                 708            69            111         61            40
lookup address fanout  28         120         10.50     0.014     0                 28             31            62          22            5
other port nets        184        527         46.69     0.029     0                 398            65            161         73            14
clock-gate enables     30         0           2.43      0.001     0                 27             0             0           3             0
other logic            6,759      514         503.59    0.505     0                 6,748          202           60          208           55
all                    8,363      2,147       766.53    0.820     0                 8,482          377           629         751           271
=====================  =========  ==========  ========  ========  ================  =============  ============  ==========  ============  ============

Top:

==================  =========  ==========  ========  ========  ==================  ==============  ============  ==============  ============
net class           repeaters  hold cells  area um2  power mW  new in 1_floorplan  new in 2_place  new in 3_cts  new in 4_route  new in 5_eco
==================  =========  ==========  ========  ========  ==================  ==============  ============  ==============  ============
scan_en tree        1,006      7           131.07    0.001     0                   1,001           6             6               0
scan chain          432        785         107.64    0.014     0                   211             550           456             0
SRAM inputs         1,594      188         155.66    0.406     0                   1,594           113           75              0
bank buses          3,709      9           387.13    0.666     0                   3,669           0             49              0
other port nets     1,510      352         217.10    0.543     0                   1,465           274           123             0
clock-gate enables  4          0           0.76      0.004     0                   0               4             0               0
long nets           304        0           35.20     0.088     0                   304             0             0               0
other logic         4,887      169         509.76    0.921     0                   4,879           34            143             0
all                 13,446     1,510       1544.31   2.642     0                   13,123          981           852             0
==================  =========  ==========  ========  ========  ==================  ==============  ============  ==============  ============

No repeater or hold cell sits on an SRAM read bus at either level. Each
``rd_out`` pin drives its read-data register and the parity logic
directly. At the top no ``lk_addr`` port exists, and the lookup address
reaches the banks within the bank buses.

The other logic class, by the module prefix of its driver (the instance
name up to the first dot). Synthesis names most combinational cells without
a module path. Such a driver is counted under the prefix that most of its
sinks share, marked "by its sinks", and where those have none either, under
"no module path".

Bank:

=========================  =====  ========  =================
module prefix              cells  area um2  behind a register
=========================  =====  ========  =================
u_pool                     2,551  148.75    2,551
(no module path)           2,063  153.57    2
u_pipeline                 1,306  92.17     1,306
u_pool (by its sinks)      425    46.36     4
u_pipeline (by its sinks)  354    24.82     0
u_grants                   321    20.25     321
u_park (by its sinks)      75     5.09      0
u_park                     72     3.44      72
u_grants (by its sinks)    38     4.75      0
u_ingress                  31     1.87      31
=========================  =====  ========  =================

Top:

==========================  =====  ========  =================
module prefix               cells  area um2  behind a register
==========================  =====  ========  =================
(no module path)            2,253  278.54    1
u_tracker                   710    54.50     710
u_scheduler                 476    38.16     476
u_order_window              417    34.77     417
u_mesh_link                 342    27.51     342
u_tracker (by its sinks)    218    24.33     0
u_writeback (by its sinks)  156    12.48     0
u_writeback                 117    8.56      117
u_counters                  76     5.58      76
u_ingress                   72     5.50      72
==========================  =====  ========  =================

In the bank the pool entries' registers lead (1,289 cells behind
``u_pool.g_entry[*].stored_presence``, 689 behind ``stored_key``), then the
read-data registers ``u_pipeline.rd_way_presence`` (383) and
``rd_way_tag`` (348). The median tree of this class holds one cell over a
span of 12 um, so these are buffers of fanout and load, not of wire length.
4,177 of its 6,759 repeaters are inverters.

The pictures bin the final layout's repeaters (left) and hold cells (right)
by their area in 3 um bins (bank) and 4 um bins (top), white for none and
darkest from 25% of a bin's area, with the SRAMs outlined in blue and the
banks in green (north up):

.. image:: bank_repeater_density.png

.. image:: top_repeater_density.png

In the bank the repeaters fill the two datapath strips and the band below
the tag columns, and the east band region holds few. Its hold cells gather
at the port edge (north in the bank's own frame, at the ends of the
strips), with 653 of the 2,147 within 14 um of it. At the top
the repeaters follow the spine, the south arm and the pocket by the dirty
buffer, and its hold cells sit at the west pins and around the recall
tracker.

What puts them in
-----------------

The stage logs name the repair step in each stage. In the bank's global
stage the timing-driven global placement runs its own repair of slew, load
and fanout and keeps its buffers, 535.8 um² (+18.9%) of buffers and sizing
in its first pass. That step, and not a setup repair, put in the 8,482
cells (8,034 repeaters and 448 delay cells used as buffers) that first
appear in the global DEF. The bank's placement stage adds its port buffers
and 280 buffers for slew. At the top the placement stage holds all three
(port buffers, the placement's own repair, and the electrical repair with
a 100 um wire limit, run twice), and 13,123 of its 14,956 repeaters and hold cells
first appear there.

The hold repair puts in 629 cells in the bank's tree stage (467 endpoints
failed hold), 646 in its route stage (35 endpoints failed) and 271 in its
ECO stage, where no endpoint failed and the cells only pad endpoints that
meet hold within the 10 ps margin (``runs/bank_hold_margin.rst``). At the
top it puts in 798 in the tree stage (226 endpoints failed) and 712 in the
route stage, where 9 endpoints failed by at most 1.9 ps.

To see what keeps them, ``make repeater-timing`` times each level's final
database in the layout tool with the libraries and constraints of its ECO
stage (bank at ``SS_aged`` and ``FF``, top at ``SS_aged`` and ``FF`` with
the bank views), on wires estimated from the placement. It takes a sample
of 20 cells (random, seed 1) from every pair of class and kind (repeater or
hold cell) with at least 100 cells, and reports the worst setup and hold
slack through each cell's output, the slew at its input and at the output
of its first driver. Then, in one session per group, it takes out every
buffer and delay cell of that group (inverters cannot be taken out alone and
stay) and times the level again.

Bank, sample:

=================================  =====  =======  ===========================================  ===========================  ==========================  =========================  ==============================
net class                          cells  sampled  stages                                       setup slack, median / least  hold slack, median / least  input slew, median / most  slew at the first driver, most
=================================  =====  =======  ===========================================  ===========================  ==========================  =========================  ==============================
SRAM inputs, hold cells            240    20       cts 8, final 4, global 2, route 6            476.7 / 82.0                 40.6 / 29.6                 42.5 / 61.7                54.2
SRAM inputs, repeaters             749    20       global 15, place 5                           492.1 / 97.0                 54.3 / 25.2                 47.0 / 60.5                73.7
lookup address fanout, hold cells  120    20       cts 11, final 1, place 5, route 3            221.0 / 209.3                38.5 / 36.0                 26.1 / 59.3                16.0
other logic, hold cells            514    20       cts 1, final 2, global 10, route 7           285.0 / 163.9                54.2 / 30.6                 37.9 / 89.2                89.2
other logic, repeaters             6,759  20       global 20                                    280.6 / 82.0                 97.0 / 43.8                 41.5 / 71.5                71.5
other port nets, hold cells        527    20       cts 3, final 2, global 10, place 1, route 4  220.5 / 170.9                53.5 / 31.5                 28.6 / 54.4                69.0
other port nets, repeaters         184    20       global 19, place 1                           222.6 / 122.5                69.1 / 32.1                 31.9 / 98.3                98.3
scan chain, hold cells             730    20       cts 9, final 5, route 6                      825.7 / 264.6                32.9 / 25.4                 39.5 / 74.6                83.2
scan_en tree, repeaters            573    20       global 20                                    115.8 / 56.0                 67.8 / 43.0                 34.4 / 56.9                17.7
=================================  =====  =======  ===========================================  ===========================  ==========================  =========================  ==============================

Bank, one group taken out at a time:

================================  ======  ====  =========  =============  ========  ============  ============  ===========
group taken out                   listed  kept  setup WNS  setup failing  hold WNS  hold failing  slew failing  cap failing
================================  ======  ====  =========  =============  ========  ============  ============  ===========
none                              0       0     30.6       0              11.0      0             4             0
lookup address fanout hold cells  120     0     30.6       0              -79.4     32            4             0
other logic hold cells            514     0     30.6       0              -23.4     21            45            0
other logic repeaters             2568    0     -602.4     1333           12.6      0             12577         12
other port nets hold cells        527     0     30.6       0              -88.2     88            4             0
other port nets repeaters         100     0     11.1       0              10.4      0             61            0
scan chain hold cells             730     0     30.6       0              -92.7     35            22            0
scan en tree repeaters            456     0     -6309.7    4707           11.0      0             5005          11
sram inputs hold cells            240     0     30.6       0              -22.9     36            13            0
sram inputs repeaters             512     0     -441.3     75             11.0      0             889           32
================================  ======  ====  =========  =============  ========  ============  ============  ===========

Top, sample:

===========================  =====  =======  ==============================  ===========================  ==========================  =========================  ==============================
net class                    cells  sampled  stages                          setup slack, median / least  hold slack, median / least  input slew, median / most  slew at the first driver, most
===========================  =====  =======  ==============================  ===========================  ==========================  =========================  ==============================
SRAM inputs, hold cells      188    20       3_cts 11, 4_route 9             566.9 / 489.9                60.0 / 21.4                 15.0 / 40.7                61.2
SRAM inputs, repeaters       1,594  20       2_place 20                      568.2 / 134.8                71.6 / 52.9                 33.5 / 60.4                57.8
bank buses, repeaters        3,709  20       2_place 20                      393.4 / 94.1                 151.7 / 81.2                40.8 / 56.7                53.9
long nets, repeaters         304    20       2_place 20                      240.6 / 123.1                156.2 / 65.5                42.9 / 63.6                53.0
other logic, hold cells      169    20       3_cts 4, 4_route 16             174.9 / 46.0                 44.9 / 27.1                 15.8 / 47.3                46.9
other logic, repeaters       4,887  20       2_place 20                      246.3 / 130.4                126.3 / 51.1                42.5 / 80.5                80.5
other port nets, hold cells  352    20       3_cts 15, 4_route 5             248.2 / 176.3                47.0 / 28.2                 15.8 / 74.6                37.1
other port nets, repeaters   1,510  20       2_place 20                      179.6 / 136.5                54.5 / 40.6                 33.8 / 58.2                47.3
scan chain, hold cells       785    20       3_cts 14, 4_route 6             853.3 / 769.9                25.1 / 19.4                 57.1 / 77.7                77.7
scan chain, repeaters        432    20       2_place 7, 3_cts 10, 4_route 3  601.4 / 284.1                75.0 / 25.4                 45.6 / 62.3                62.3
scan_en tree, repeaters      1,006  20       2_place 20                      293.9 / 101.4                149.9 / 92.6                49.6 / 55.6                15.9
===========================  =====  =======  ==============================  ===========================  ==========================  =========================  ==============================

Top, one group taken out at a time:

==========================  ======  ====  =========  =============  ========  ============  ============  ===========
group taken out             listed  kept  setup WNS  setup failing  hold WNS  hold failing  slew failing  cap failing
==========================  ======  ====  =========  =============  ========  ============  ============  ===========
none                        0       0     34.2       0              8.8       0             0             0
bank buses repeaters        3709    0     -397.8     170            8.8       0             8485          78
long nets repeaters         304     0     -1108.6    1505           8.8       0             2029          16
other logic hold cells      169     0     35.7       0              -31.2     3             0             0
other logic repeaters       4887    0     -648.0     3330           7.3       0             23523         42
other port nets hold cells  352     0     34.4       0              -68.5     56            0             0
other port nets repeaters   1510    0     20.8       0              8.7       0             838           0
scan chain hold cells       785     0     34.2       0              -49.8     25            0             0
scan chain repeaters        432     0     -126.9     5              8.8       0             305           1
scan en tree repeaters      1006    0     -55448.8   10121          8.8       0             10134         2
sram inputs hold cells      188     0     34.2       0              -17.1     32            0             0
sram inputs repeaters       1594    0     -212.1     13             2.9       0             934           1
==========================  ======  ====  =========  =============  ========  ============  ============  ===========

The sampled repeaters meet setup with medians of 116 to 601 ps and at
least 56 ps, and their input slews reach at most 98 ps against the 110 ps
limit, so few of them sit on setup-critical paths. Taken out, they leave thousands of pins over the slew
limit and setup fails through the slow edges, except on the other port
nets, where setup still holds. Slew and load keep them, which is what the
repair that put them in works to. The scan_en trees are the extreme case: a
single port drives every scan flip-flop's ``SE`` pin without them. They
cost 387 um² over the four banks and the top, and almost no power, since
``scan_en`` stays constant in the workload.

Hold is the reverse. The sampled hold cells meet setup by 46 ps or more and
hold with medians of 25 to 60 ps (least 19 ps) through their own outputs. Taking all of a group's
hold cells out makes between 3 and 88 endpoints fail hold, far fewer than
the cells removed: all 730 of the bank's scan chain hold cells give 35
failing endpoints (worst -92.7 ps) and the top's 785 give 25. Part of them
pads endpoints to the 10 ps (bank) and 5 ps (top) repair margins, and part
stands in chains where one endpoint needs several cells.

Commands
--------

The figures above were made with these commands on the release 1.1.1
build, in this worktree::

    make cell-split CENSUS_FROM=/var/cache/torrent-sf/rel111/build
    make repeater-census CENSUS_FROM=/var/cache/torrent-sf/rel111/build
    make repeater-timing CENSUS_FROM=/var/cache/torrent-sf/rel111/build
    make cell-density CENSUS_FROM=/var/cache/torrent-sf/rel111/build CENSUS_PICTURES=runs
    make census-bad CENSUS_FROM=/var/cache/torrent-sf/rel111/build

Without ``CENSUS_FROM`` they read the layouts and sign-off outputs under
``build/``, and they write their tables and the cell list of each level
under ``build/census``. The two pictures in this folder are written by
``make cell-density`` as above.

``make census-bad`` gives the scripts bad inputs made from the bank's
layout and expects each to be refused with its reason. All seven were: a
DEF without components (cell split and census), a master that no LEF holds
(``BUFx2_ASAP7_75t_Q`` in place of one ``BUFx2_ASAP7_75t_R``, cell split and
census), a sign-off report whose cell area is 1 um² larger, limits that
give the tag SRAMs 1.0 mW (37.913 against 41.913 mW), and a cell list drawn
on the wrong level's layout.

Not checked
-----------

The timing of the samples and the removals rests on wires estimated from
the placement, not on the extraction that sign-off reads, and the setup and
hold worst slacks of the untouched layouts differ from the sign-off's
accordingly (+30.6 and +11.0 ps in the bank, +34.2 and +8.8 ps at the top).
The removals take out whole groups at once and leave inverter repeaters in
place, so they show what keeps a group, not how many of its cells could
go. The timing scripts were not run on a bad input. The bank's drop of 808
repeaters in its tree stage was not traced, and the "no module path" rows
(2,063 cells in the bank and 2,253 at the top) were not traced further back
than their first driver. The power rests on one corner and one workload, and
the SRAM power on the limits' figures.
