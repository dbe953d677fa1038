Own checks
==========

The project's own checks measure the targets that the sign-off command does
not: timing of both levels flat, clock skew and insertion delay over the
registers of both levels, the share of the clock trunk on its layers, the
SLVT share of each level and a scan shift through every chain. They read the
newest sign-off run of each level that holds a final netlist and parasitics
at every corner (``layout/final.v`` and ``parasitics/CORNER.spef``), and the
routed DEF that each level's sign-off configuration names. Each exits 1 on a
miss and 2 when it cannot run.

=============================  ===========  ==========================================
target                         make target  script
=============================  ===========  ==========================================
setup and hold, flat           own-flat     scripts/flat_timing.tcl, one session a mode and corner
skew 100 ps, insertion 600 ps  own-clock    scripts/clock_report.py latency
trunk share 90%                own-trunk    scripts/check_floorplan.py (bank), scripts/clock_report.py trunk (top)
SLVT share 25%                 own-vt       scripts/vt_share.py
scan shift                     own-scan     scripts/scan_shift.py
=============================  ===========  ==========================================

``make -k -j4 own-checks`` runs them all. Make variables such as
``OWN_BANK_RUN``, ``OWN_TOP_NETLIST`` and ``OWN_TOP_SPEF_DIR`` name other
inputs.

Definitions
-----------

Flat timing links the top's final netlist with the bank's, reads the bank's
parasitics once for each of the four copies (``read_spef -path``) and the
top's for the rest, and reads the committed constraints of the mode with
propagated clocks. The top's constraints derate only the SRAMs of the top,
so the session gives the bank's tag macros the same 10% as the bank's own
constraints do. A path across the bank boundary is one through any bank pin
but the clock. A loaded driver without parasitics stops the session.

A register's clock latency is taken midway between its early and late
arrival, as the sign-off command takes it for one level. Insertion delay is
the largest latency of a clock, and skew the spread of latency over every
standard-cell register of that clock in both levels. The line also gives the
spread from the earliest early to the latest late arrival, which includes
the 5% derates.

The bank's floorplan check already measures its non-leaf clock wire on M5
and M6 from the routed DEF, so ``own-trunk`` runs that check for the bank
and measures only the top (M6 and M7). A non-leaf clock net is one that
reaches no flip-flop, clock gate or SRAM clock pin, since a clock gate is a
sink of the tree above it as a register is (the tree builder names the nets
into clock gates as leaves). At the top the nets into the banks' clock pins
count as trunk, since the trunk runs to those pins.

The scan check traces each chain back from its scan output through scan
flip-flops, buffers and inverters (and through a bank's own chains at the
top), which gives its length and polarity. The testbench holds ``scan_en``
high, runs every clock at 10 ns, and shifts a random pattern into every scan
input at once for twice the longest chain and 64 cycles more. Each output
must repeat its own input, delayed by the chain's length and inverted where
the chain inverts. The kit's standard-cell models are used, with copies
under the LVT and SLVT names. Its flip-flops, latches and clock gates are
modelled afresh at run time with nonblocking updates. With the kit's UDP
flip-flops the simulator shifted some chains two places in one edge, so
every output followed its input through about 330 of its 649 flip-flops.

Sign-off runs
-------------

The first run on sign-off outputs took the top's run ``so_layout`` (the
layout in ``build/top/final`` of that time, since rerun) and the bank's
``so_final3``, with the scripts of commit 74ab35d.

``make own-flat`` could not run. The top's extraction has no parasitics on
433 loaded nets, and every one checked joins a bank pin (for example
``_10599_``, from ``_27734_/Y`` to ``u_bank0`` pin ``cfg_high_water[3]``, is
named in the SPEF but has no ``*D_NET``)::

    Error: flat_timing.tcl, 96 flat timing: 433 loaded drivers have no parasitics, such as _27734_/Y _27737_/Y _27743_/Y _27746_/Y _27777_/Y

With ``OWN_FLAT_ESTIMATE=1`` the same inputs give the figures below, with
those nets timed without wire parasitics. They are not the final figure.

==========  ==========  =========  ========  =================================
mode        corner      setup, ps  hold, ps  across the bank, setup / hold, ps
==========  ==========  =========  ========  =================================
func        SS          0.1        23.4      0.1 / 86.4
func        SS_aged     -60.0      24.6      -60.0 / 92.4
func        TT          197.5      12.2      322.0 / 43.4
func        FF          270.0      6.0       500.4 / 16.4
func        FF_aged     259.0      7.1       470.9 / 19.2
shift       SS          244.8      27.6      5266.5 / 86.4
shift       SS_aged     194.5      30.0      5225.4 / 92.4
shift       TT          528.1      12.2      5493.1 / 46.4
shift       FF          682.3      6.0       5620.0 / 21.6
shift       FF_aged     658.3      7.1       5601.4 / 24.4
==========  ==========  =========  ========  =================================

The worst setup paths leave a bank's response register and end in the top's
order window or ingress, whose registers are clocked about 160 ps earlier
than the bank's::

    Startpoint: u_bank1/u_pipeline.rsp_seq[0]$_DFF_P_
    Endpoint: u_order_window.hn_rsp_presence[1]$_SDFFE_PP0P_
                          572.6  572.6   clock network delay (propagated)
                                1546.9   data arrival time
                          409.8 1520.8   clock network delay (propagated)
                                 -60.0   slack (VIOLATED)

=========  ==================  =============  =========
corner     clk insertion, ps   clk skew, ps   hclk skew
=========  ==================  =============  =========
SS         514.4               99.3           1.2
SS_aged    543.3               103.9 (FAIL)   1.2
TT         372.5               78.4           1.2
FF         293.8               67.7           1.4
FF_aged    307.4               69.6           1.4
=========  ==================  =============  =========

Each corner counts 29,617 registers on ``clk`` and 86 on ``hclk``. The
latest register on ``clk`` is inside a bank at every corner, and the
earliest at the top.

``make own-trunk`` passed: the bank's floorplan check gave 96.9% of 6,317 um
on M5 and M6, and the top's final DEF 94.8% of 7,776 um on M6 and M7 (90.1%
with the nets into clock gates counted as trunk). ``make own-vt`` passed:
0.4% SLVT in the bank (112 of 27,168 cells) and 0% at the top (0 of
44,936). ``make own-scan`` passed at both levels, on the top's run
``so_layout2`` (the newest complete run while ``so_layout`` was being
rerun): 8 chains and 5,196 flip-flops in the bank, and 43 chains and 29,408
flip-flops at the top, whose own clk chains now hold 854 or 855 flip-flops.
The top's 14 synchronizer flip-flops have no scan.

Development runs
----------------

Before the top's sign-off run, ``make own-flat-estimate`` timed stages of
the top written out as netlists with their own parasitics
(``scripts/flat_estimate.tcl``), against the bank's ``so_final3``, in
``build/own/flat_estimate``. On the clock tree stage with parasitics
estimated from placement, setup was -140.8 ps at SS_aged (from the bank's
``rsp_probe`` register to the clock gates of the top's probe scheduler),
hold -33.0 ps at FF inside the top and skew 122.4 ps at SS_aged. On the
first routed stage with parasitics extracted by OpenROAD
(``OWN_ESTIMATE_EXTRACT=1``, scripts of commit 0fbdb3d), setup was
-107.8 ps at SS_aged on the same kind of path as in the sign-off run, hold
was met, and skew was 101.0 ps at SS_aged. That extraction wrote 502 nets
with an empty connection section, which the timer refuses, every one at a
bank pin, so the script leaves such nets out.

Seen to fail
------------

Each check was run once on a bad input and failed.

=========  ======================================================  ======================================================================
check      bad input                                               result
=========  ======================================================  ======================================================================
own-flat   the functional constraints with ``clk`` at 900 ps        ``setup -350.4 ps ... FAIL``, exit 1
own-flat   a sign-off run without extraction (``so_bench``)         ``FLAT_BANK_SPEF names ... which cannot be read``, exit 1
own-flat   the estimated top parasitics without the estimate flag  ``439 loaded drivers have no parasitics``, exit 1
own-flat   shift mode, before it was exempted from the endpoint    ``unclocked or unconstrained points`` (24,248 data inputs), exit 1
           check
own-clock  a bank latency table with one register 150 ps late      ``FAIL clock SS clk: skew 160.8 ps``, exit 1
own-clock  a table without its columns                             ``not a latency table``, exit 2
own-trunk  the routed bank with its clock wires moved to M3         ``0.0% on M5 and M6 ... FAIL``, exit 1
own-trunk  the top's clock tree stage, not yet routed               ``no routed non-leaf clock wire``, exit 2
own-vt     the bank netlist with every third RVT cell made SLVT    ``FAIL vt tsf_bank: SLVT share 32.8% is over 25%``, exit 1
own-vt     a missing netlist, and a module that is not in it        ``cannot measure``, exit 2
own-scan   the bank netlist with the scan inputs of flip-flop 300  ``chain 0: 399 of 813 bits wrong``, exit 1 (below)
           of chain 0 and flip-flop 400 of chain 1 swapped
=========  ======================================================  ======================================================================

On the swapped chains the trace and the simulation both failed::

    FAIL scan tsf_bank chain 0: scan_out[0] traces back to scan_in[1]
    FAIL scan tsf_bank chain 1: scan_out[1] traces back to scan_in[0]
    FAIL scan tsf_bank chain 0: 399 of 813 bits wrong, first at cycle 751, the output follows scan_in[1] through 749 flip-flops, inverted
    FAIL scan tsf_bank chain 1: 500 of 1013 bits wrong, first at cycle 551, the output follows scan_in[0] through 549 flip-flops, inverted

The bad inputs were made under ``build/own/bad`` from the bank's
``so_final1`` netlist and the bank's routed DEF: the 900 ps constraints by
``sed 's/^set clk_period 1111$/set clk_period 900/'``, the swapped chains by
exchanging the two ``.SI`` connections in a copy of the netlist, and the M3
trunk by renaming ``M5`` and ``M6`` in the routing of every ``USE CLOCK``
net.

Not checked
-----------

Flat timing has no final figure: the top's sign-off extraction leaves 433
loaded nets at the bank pins without parasitics, so ``own-flat`` cannot run,
and the figures above time those nets without wires. Skew and insertion come
from the same sessions. The top's layout was still changing, so the flat,
trunk and scan figures do not all rest on one top run.
