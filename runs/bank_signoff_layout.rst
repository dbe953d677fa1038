Bank: sign-off of the routed layout
===================================

The bank was taken from synthesis to GDS with the clock tree, routing and
one ECO round on extracted wires, and its layout, timing and logic checks
were run by sign-off, group by group (``--only``), on the routed DEF and
then on the DEF after the ECO round.

The first run on the routed DEF failed one item::

    FAIL  electrical   20 of 21 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_high_water[1], cfg_sweep_enable

The placement stage had no port buffers, and two inputs drove logic
directly. The stage now runs ``buffer_ports`` before its repair, and the
item passes. Every other check of the run passed, with setup slack of
33.7 ps at ``SS_aged`` and hold slack of 6.4 ps at FF.

On the DEF after the ECO round, 17 checks passed: placement, macros, grid,
routing, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, corners, size, structure, equiv, rtl and crossings::

    figures: synth_cells=15699 die_area_um2=17239 core_area_um2=16676 cell_area_um2=3937.3
             setup_slack_ns=0.060031 hold_slack_ns=0.006353

DRC and LVS passed on the GDS of the same flow (DRC on 37 of the die's 182
windows), and power and IR on a run of the workload: 42.0 mW, of which
36.6 mW is the SRAMs' own, and 0.22% static drop, against the bank's 0.6%.
The power and IR run used a copy of the bench settings that named the bank
instance ``dut.g_bank[0].u_bank``, as the top's RTL named it at the time.
The top's RTL has since taken the specification's ``u_bank0``, and the
committed settings pass lock, design and bench with it.

=====================  ===========  ============
figure                 routed       after ECO
=====================  ===========  ============
setup slack (ps)       33.7         60.0
hold slack (ps)        6.4          6.4
clock latency (ps)     315          302
clock skew (ps)        39.6         36.7
port register skew     22.8         19.3
(ps)
placed cells           26,809       25,812
cell area (um²)        4,012        3,937
utilization            59.6%        59.8%
router markers         0            0
=====================  ===========  ============

The two columns come from two runs of the flow on RTL that changed between
them, so they do not isolate the ECO round's own gain. Figures on paths
through the SRAMs rest on their typical-only views and are estimates. Not
run here: bench, coverage, mutants and gate simulation (the bench's own
checks), and a whole sign-off run.

With the pool at 24 entries, the flow was run from a fresh clone of the
repository (``make gds-bank views-bank``), and sign-off was run on it with
every check but lock, mutants and the project group. 25 checks passed and
antenna was not applicable::

    figures: synth_cells=12739 die_area_um2=16290 core_area_um2=15742 cell_area_um2=3257.1
             power_mw=41.46 setup_slack_ns=0.073685 hold_slack_ns=0.009858

The bank then measures 121.4 x 134.2 um (core 119.2 x 132.0 um) with 21,870
placed cells, 308 ps of clock latency at ``SS_aged``, 32 ps of skew, 0.22%
static drop and 96.9% of the non-leaf clock wire on M5 and M6.

Two more DRC draws at 24 entries (``--seed 3`` and ``--seed 4``, 37
windows each) passed as well. Windows that no draw took were not checked.
