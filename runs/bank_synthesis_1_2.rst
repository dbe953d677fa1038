Bank synthesis with the scan enable held
========================================

The bank's layout and sign-off hold ``scan_en`` low in the functional mode
(``constraints/tsf_bank_scan_quiet.sdc``), but until now its synthesis read
``constraints/tsf_bank.sdc`` alone and timed the enable as an input with
half the period of delay. In the synthesized netlist ``scan_en`` drives
only the test enables of the 127 clock gates, since the scan flip-flops go
in after the floorplan. Synthesis now reads both files of the functional
mode, in the order that the layout reads them. This record compares the
netlist and the bank's layout through the clock tree stage with those of
release 1.2, and then tries once to place each clock gate at the centroid
of the registers that it clocks.

Runs
----

Every run is the bank's flow at 3 threads with the settings of release 1.2
(placement density 0.75, placement seed 3) in this work tree, unless a row
names another seed. Areas are the placed cells by ``scripts/cell_split.py``
without the taps, which is what the sign-off counts. Slacks are the
flow's own, setup at ``SS_aged`` and hold at FF, on wires estimated from
the placement.

====  ===================================================================  ===============================
run   change                                                               databases
====  ===================================================================  ===============================
s0    none: release 1.2 rebuilt from synthesis to the clock tree           ``build/base_bank``
s1    synthesis reads both constraint files of the functional mode         ``build/synth_bank``
s2    s1, each clock gate moved to its registers' centroid at placement    ``build/gate_bank``
s1-N  s1 with placement seed N (1, 2 and 4), through the ECO stage         ``build/synth_seedN``
====  ===================================================================  ===============================

Run s0 gave the netlist of release 1.2 byte for byte (digest 72a643e8) and
the same floorplan, global, placement and clock tree DEFs as the release
build (clean checkout of b2c84a3), so the thread count changes nothing up
to the tree stage. The release build's route and ECO databases stand for
s0 after it, and were not rebuilt at 3 threads. Run s1 went on through
routing and the ECO stage.

Synthesis
---------

The netlist of s1 is proved equal to the RTL after global placement (``make
equiv-bank``, functional mode with ``scan_en`` at 0). Its log shows no
constraint line that failed. A copy of the synthesis script with a path
report from ``scan_en`` in place of the netlist, run once on each set of
files, shows the enable timed before and untimed now::

    main constraints alone:
    Endpoint u_pipeline.u_response_gate.u_icg/SE, slack 257.9844
      555.5000   555.5000   input delay and latency
      157.4277   712.9277 ^    127    90.3303   347.0832  scan_en (port) scan_en
    both files:
    no path is found

The floorplan DEF holds the synthesized netlist with its taps:

==================  ======  ========  ==========  ==========
class               s0      s1        s0 um²      s1 um²
==================  ======  ========  ==========  ==========
logic               11,706  11,707    1,288.06    1,289.78
flip-flops          4,934   4,934     1,439.34    1,439.47
clock gates         127     127       33.33       33.33
tie cells           1       1         0.04        0.04
all but taps        16,768  16,769    2,760.77    2,762.62
==================  ======  ========  ==========  ==========

The counts hardly move, but the cells do: synthesis chose other gates
almost everywhere (for example 2,587 against 2,310 ``INVx1`` cells of the
regular flavour, and 172 against 232 ``AO221x1``), although the enable's
own paths met by 258 ps while it was free. The cause inside synthesis was
not traced. Its own estimate by ideal clocks fell
from -245.6 to -331.0 ps of worst slack before any repair, and by its
estimate of the layout the clock is met with 2 ps to spare against 3 ps.
The latest path moved from the grant table's place bits
(``u_grants.g_entry[0].stored_location[0]`` to ``u_pool.nom_addr[7]``) to
the read stage (``u_pipeline.rd_near`` to
``u_pipeline.cmp_victim_presence[3]``).

The floorplan sizes the bank from the netlist's area at 52% utilization,
so the 1.85 um² more make the core one site wider: 127.224 x 132.030 um
against 127.170 x 132.030 um in s0.

Placement and clock tree
------------------------

=============================  ==============  ==============  ==============  ==============
figure                         s0 placement    s1 placement    s0 tree stage   s1 tree stage
=============================  ==============  ==============  ==============  ==============
cell area                      3,490.0 um²     3,517.2 um²     3,661.3 um²     3,627.4 um²
cells                          19,887          19,675          21,741          21,177
repeaters                      2,729 (310.8)   2,586 (327.0)   3,504 (340.4)   3,266 (327.8)
hold cells                     0               0               576 (37.9)      393 (26.6)
clock buffers                  0               0               621 (110.9)     522 (98.7)
setup at ``SS_aged``           +40.5 ps        +40.1 ps        +34.8 ps        +38.9 ps
hold at FF                                                     +10.1 ps        +10.0 ps
=============================  ==============  ==============  ==============  ==============

Areas of the classes in um² are in brackets. At the tree stage s1 holds
33.9 um² less than s0, with 99 fewer clock buffers and 183 fewer hold
cells. After routing and the ECO stage the order turns:

=============================  ==============  ==============
figure after the ECO stage     s0 (release)    s1
=============================  ==============  ==============
cell area                      3,707.4 um²     3,743.5 um²
repeaters                      3,726 (368.6)   4,066 (394.5)
hold cells                     846 (53.7)      1,171 (72.1)
clock buffers                  621 (110.9)     522 (98.7)
setup at ``SS_aged``           +37.8 ps        +54.7 ps
hold at FF                     +10.2 ps        +10.1 ps
=============================  ==============  ==============

The route stage of s1 found 156 slew violations (s0: 96), and its setup
repair put in 982 buffers against 11 in s0. Its hold cells rose from 393
to 1,162 while the hold repair put in 84, so most of the rise is delay
cells that the setup repair used as buffers, which the split counts as
hold cells. To see how much of this is the draw,
s1 was laid out from the other three placement seeds and set beside
release 1.2's own four draws (run record Release 1.2 layout, section Bank
runs), which ran the same settings on the old netlist:

====  ===============================  ===============================
seed  release 1.2, area / setup        s1, area / setup
====  ===============================  ===============================
1     3,853.8 um² / +50.7 ps           3,918.0 um² / +48.4 ps
2     3,744.8 um² / +43.1 ps           3,684.4 um² / +37.1 ps
3     3,707.4 um² / +37.8 ps           3,743.5 um² / +54.7 ps
4     3,716.2 um² / +28.4 ps           3,756.5 um² / +28.5 ps
mean  3,755.6 um²                      3,775.6 um²
====  ===============================  ===============================

Every draw of s1 meets setup and the 10 ps hold margin after the ECO. The
netlist moves the bank's area by -60 to +64 um² a draw, +20 um² on the
mean, against a spread of 234 um² among the draws of s1 alone, so the
change of synthesis neither gains nor loses area that four draws can
show. It is kept because synthesis now times the mode that is laid out and
signed off. Seed 2 gives the smallest bank of the eight draws (3,684.4 um²,
still 65 um² over the goal of 3,619 um²), but the seed was left at 3 here.

Clock gates by their registers
------------------------------

``scripts/clock_gate_spread.py`` (``make clock-gates-bank``) follows each
clock gate's output through the tree's buffers to the registers that it
clocks and gives the distance from the gate's centre to their centroid,
the mean distance of the registers from that centroid (their spread) and
the gate's distance to its own loads. The 127 gates clock 3,636 of the
bank's 4,943 clock sinks (registers and SRAMs). In s1 placement leaves the gates a median
7.9 um from their registers' centroid and up to 69.3 um
(``u_pipeline.u_response_gate``), and the tree builder then moves them to
a median of 1.9 um:

==============  =====================================  ===============  ============
layout          to the centroid, median / mean / most  register spread  to own loads
==============  =====================================  ===============  ============
s1 placement    7.9 / 17.2 / 69.3 um                   12.4 um          19.9 um
s1 tree stage   1.9 / 5.7 / 24.8 um                    12.4 um          1.6 um
s2 placement    0.3 / 4.0 / 19.8 um                    12.4 um          12.4 um
s2 tree stage   1.7 / 5.5 / 29.0 um                    12.5 um          1.8 um
==============  =====================================  ===============  ============

Run s2 moved every gate to the centroid of its registers after the
electrical repair of the placement stage, before legalization, so that
the setup repair saw the new places. After legalization and that repair
the pool entries' data gates stood up to 19.8 um away, and the 65
registers of each lie a mean of 42 to 47 um from their centroid. The tree stage then placed the
gates by their loads in both runs, and the tree of s2 came out larger:

================================  ==============  ==============
clock tree (tree stage)           s1              s2
================================  ==============  ==============
clock buffers                     522             538
leaf buffers                      394             408
levels                            8               8
tree wire                         15,392 um       15,912 um
latency                           313.3 to 342.8  322.4 to 353.1
tree skew                         29.5 ps         30.8 ps
registers apart by the timer      85.3 ps         92.2 ps
gate ahead of the last register   202.7 ps        248.4 ps
cell area                         3,627.4 um²     3,640.8 um²
hold cells                        393 (26.6)      501 (33.4)
setup at ``SS_aged``              +38.9 ps        +38.8 ps
================================  ==============  ==============

The latency, skew and wire are the tree builder's own figures at the tree
stage. "Registers apart" is the spread of clock arrival at the registers
over every corner and edge with the derates, and "gate ahead of the last
register" is how much earlier the clock reaches the gates than the last
register. The
move cost 16 clock buffers, 520 um of tree wire and 9 to 10 ps of latency,
and gave nothing back, so it was not kept and placement leaves the gates
where it puts them.

Commands
--------

In this work tree, with the release's settings and ``TOOL_THREADS=3``::

    make synth-bank cts-bank equiv-bank TOOL_THREADS=3
    make eco-bank clock-gates-bank clock-gates-bad TOOL_THREADS=3
    python3 scripts/cell_split.py --level tsf_bank --lef KIT_LEFS --stage place=build/bank/place/place.def \
      --stage cts=build/bank/cts/cts.def --stage final=build/bank/final/tsf_bank.def

Run s0 is the same at the parent commit, and s2 added the move to
``flow/bank/place.tcl`` for that run alone. The seeds were set in
``flow/bank/settings.tcl`` for their runs alone. ``make clock-gates-bad``
gives the gate report a placed bank whose gates are all renamed to
flip-flops, which it must refuse. It did, with "no clock gates in the
layout".

Not checked
-----------

No sign-off ran on the new netlist. The top was not laid out on the new
bank, whose core is 0.054 um wider, so the top's floorplan check (channels
of at most 12 um, of which 11.76 um are used) and its timing by the new
bank views were not run. The move of the gates was tried once, on one
draw, and the clock power was not measured. The comparisons of area and
slack rest on the flow's own estimated wires up to the tree stage and on
its extraction after the ECO, not on the sign-off's.
