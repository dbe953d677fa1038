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

Development runs
----------------

No sign-off run of the routed top was there when the checks were written.
``make own-flat-estimate`` writes a stage of the top out as a netlist with
its own parasitics (``scripts/flat_estimate.tcl``), the same at every
corner, and runs the flat and clock checks on it against the bank's sign-off
run ``so_final3`` in ``build/own/flat_estimate``. These figures are
estimates and do not stand for the final figure.

The top's first routed stage (``4_route.def``), with parasitics extracted by
OpenROAD (``OWN_ESTIMATE_EXTRACT=1``), gave the figures below with the
scripts of commit 0fbdb3d. The extraction writes 502 nets with
an empty connection section, which the timer refuses, so they are left out.
Every one of them touches a bank pin (135, 134, 124 and 109 of the roughly
340 nets at banks 0 to 3), and 446 of them drive a load, so paths across the
bank boundary are timed there without wire parasitics.

==========  ==========  =========  ========  =================================
mode        corner      setup, ps  hold, ps  across the bank, setup / hold, ps
==========  ==========  =========  ========  =================================
func        SS          -43.0      23.4      -43.0 / 84.3
func        SS_aged     -107.8     24.6      -107.8 / 90.0
func        TT          174.9      13.6      314.1 / 43.4
func        FF          260.7      6.3       502.1 / 16.9
func        FF_aged     248.5      7.2       472.0 / 19.7
shift       SS          399.5      29.0      5220.7 / 84.3
shift       SS_aged     357.9      31.6      5178.5 / 90.0
shift       TT          638.9      13.6      5462.1 / 46.5
shift       FF          768.9      6.3       5595.7 / 22.2
shift       FF_aged     749.6      7.2       5575.8 / 24.8
==========  ==========  =========  ========  =================================

The worst setup paths leave a bank's response register and end in the top's
ingress, whose registers are clocked about 160 ps earlier than the bank's::

    Startpoint: u_bank1/u_pipeline.rsp_seq[0]$_DFF_P_
    Endpoint: u_ingress.outstanding[6]$_SDFF_PP0_
                          570.4  570.4   clock network delay (propagated)
                                1596.8   data arrival time
                          411.8 1522.8   clock network delay (propagated)
                                -107.8   slack (VIOLATED)

=========  ==================  =============  =========
corner     clk insertion, ps   clk skew, ps   hclk skew
=========  ==================  =============  =========
SS         508.0               96.3           7.6
SS_aged    536.4               101.0 (FAIL)   7.7
TT         369.4               76.5           7.4
FF         292.4               66.9           6.8
FF_aged    305.9               68.7           6.9
=========  ==================  =============  =========

Each corner counts 29,336 registers on ``clk`` and 86 on ``hclk``. The
latest register on ``clk`` is inside a bank at every corner, and the
earliest at the top.

The top's clock tree stage (``3_cts.def``) with parasitics estimated from
placement had given setup of -140.8 ps at SS_aged, from the bank's
``rsp_probe`` register to the clock gates of the top's probe scheduler,
hold of -33.0 ps at FF inside the top, and skew of 122.4 ps at SS_aged.

The SLVT share is 0.4% in the bank's ``so_final3`` netlist (112 of 27,168
cells) and 0% in the top's routed netlist ``4_route.v`` (0 of 44,044). The bank's trunk is 95.5% on M5 and M6 in
its floorplan check. The top's first routed stage (``4_route.def``, before
its final folder was written) has 5,948 um of non-leaf clock wire, 94.3% of
it on M6 and M7. Counted with the nets into clock gates as trunk, as the
first version of the script did, it was 88.5%, because those nets drop to
M2 to M4 to reach the gates' pins. The
scan shift passed at both levels: 8 chains and 5,196 flip-flops in the bank,
39 chains and 29,408 flip-flops at the top (``4_route.v`` with the bank's
``so_final3``), where 14 synchronizer flip-flops have no scan. The top's own
clk chains hold 1,424 or 1,425 flip-flops there, over the specification's
1,000 (its floorplan check lists the same).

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

No figure above is final. No sign-off run of the routed top was there, so
flat timing, skew and insertion rest on the project's own extraction of the
top's first routed stage, without parasitics on 446 loaded nets at the bank
pins, and the top's trunk share, SLVT share and scan shift come from that
stage rather than from its final DEF and netlist.
