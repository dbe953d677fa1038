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
setup and hold, flat           own-flat     scripts/flat_timing.tcl, one session a mode and corner, on the
                                            parasitics that scripts/spef_stitch.py joins
transition 110 ps, clock 60    own-flat     the same sessions: every pin of both levels against its
ps; capacitance; fanout                     slew, capacitance and fanout limits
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
but the clock. A top net with a load must have its own ``*D_NET`` in the
top's SPEF, and a loaded net without wire capacitance stops the session.
Nets of tie cells carry constants and are left out. A net that crosses a
bank boundary is extracted in two parts, one at each level, of which the
timer keeps only the top's. ``scripts/spef_stitch.py`` therefore joins the
top's part and the part of every connected bank into one ``*D_NET`` under
the top's net name, with coupling grounded, and the session reads that file
last. Every net with leaf pins on both sides of a bank boundary must then be
joined, and the wire capacitance at its driver must be the sum of its parts
within 0.005 fF and 0.2%, or the session stops. Each session
writes its worst paths to ``build/own/flat/MODE_CORNER_setup.rpt`` and
``_hold.rpt``.

Each session also reads the timer's report of pins over a slew,
capacitance or fanout limit, from Liberty and the mode's constraints, line
by line; a line that is neither a heading nor a pin over its limit stops
the session. That report holds the clock network to the data limit of 110
ps alone and leaves out the constraints' ``set_max_transition -clock_path``
of 60 ps, so the session also holds every leaf pin that a clock reaches as
a clock (the ``clocks`` property of the pin, about 38,000 pins) to
``OWN_CLOCK_SLEW_PS``, 60 ps, the clock transition of the specification
(section Budgets). A pin over either limit fails the session, and its line
names the count and the worst pin, and also the largest transition at a
clock pin. The timer's own report is kept in
``build/own/flat/MODE_CORNER_electrical.rpt``.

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

Release 1.1
-----------

``make own-checks`` ran on the sign-off runs of both levels built from
commit 9b89e44 (``build/signoff/tsf_bank`` and ``build/signoff/torrent_sf``,
whose figures the clean-checkout sign-off of release 1.1 repeated). The
stitch joined 1,413 nets across the bank boundary at every corner. Every
check passed.

==========  ==========  =========  ========  =================================
mode        corner      setup, ps  hold, ps  across the bank, setup / hold, ps
==========  ==========  =========  ========  =================================
func        SS          97.0       28.2      149.2 / 65.9
func        SS_aged     66.8       29.1      97.5 / 69.4
func        TT          238.1      17.3      430.4 / 45.4
func        FF          300.6      8.9       585.2 / 34.1
func        FF_aged     291.3      10.3      559.4 / 35.8
shift       SS          369.3      30.8      5244.1 / 115.2
shift       SS_aged     326.3      33.4      5202.9 / 122.4
shift       TT          620.6      17.3      5483.6 / 72.6
shift       FF          755.7      9.7       5617.8 / 45.5
shift       FF_aged     735.6      11.1      5598.7 / 49.5
==========  ==========  =========  ========  =================================

Flat setup is +66.8 ps at ``SS_aged`` and hold +8.9 ps at ``FF``, against
+30.1 and +6.1 ps in release 1.0, so neither margin fell.

=================================  ===================  ===================
figure                             release 1.0          release 1.1
=================================  ===================  ===================
``clk`` skew, ``SS_aged``          62.7 ps              59.7 ps
``clk`` insertion, ``SS_aged``     572.5 ps             570.2 ps
views against flat, ``SS_aged``    setup -5.0, hold     setup -4.5, hold
                                   +6.2 ps              +4.7 ps
views against flat, ``FF_aged``    setup -1.6, hold     setup -1.0, hold
                                   +2.6 ps              +1.3 ps
trunk share, bank                  95.3% (M5, M6)       92.7% (M5, M6)
trunk share, top                   95.9% (M6, M7)       94.5% (M6, M7)
SLVT share, bank / top             1.6% / 0%            7.4% / 0%
scan shift                         every chain          every chain (43 at
                                                        the top, 29,452
                                                        flip-flops)
=================================  ===================  ===================

The ``clk`` tree reaches 29,380 registers over both levels. The latest
arrival is in the writeback port's data register, the earliest in bank 3.

Sign-off runs
-------------

The latest run took the sign-off runs ``build/signoff/torrent_sf`` (its
netlist and extraction were written while the rest of that run went on) and
``build/signoff/tsf_bank``, with the scripts of commit ab9f7b0. The stitch
joined 1,261 nets across the bank boundary at every corner, and each session
found both parts on every one of them (the flat stitch record).

``make own-flat`` fails on setup at SS and SS_aged:

==========  ==========  =========  ========  =================================
mode        corner      setup, ps  hold, ps  across the bank, setup / hold, ps
==========  ==========  =========  ========  =================================
func        SS          -57.8      24.8      -57.8 / 46.8
func        SS_aged     -123.3     26.6      -123.3 / 51.8
func        TT          200.9      13.8      297.7 / 29.4
func        FF          281.7      7.3       479.3 / 13.4
func        FF_aged     271.0      8.9       447.7 / 15.2
shift       SS          326.7      24.8      5231.8 / 74.4
shift       SS_aged     280.1      26.6      5188.2 / 79.1
shift       TT          586.6      13.8      5469.7 / 43.6
shift       FF          728.5      8.2       5600.5 / 23.1
shift       FF_aged     706.9      9.0       5581.0 / 25.6
==========  ==========  =========  ========  =================================

The worst setup paths leave a bank's response registers and end in the top's
ingress, whose registers are clocked about 150 ps earlier than the bank's::

    Startpoint: u_bank2/u_pipeline.rsp_seq[1]$_DFF_P_
    Endpoint: u_ingress.outstanding[5]$_SDFF_PP0_
                          609.5  609.5   clock network delay (propagated)
                                1648.7   data arrival time
                          456.5 1567.5   clock network delay (propagated)
                                -123.3   slack (VIOLATED)

The worst hold path at FF (7.3 ps) stays inside the top's probe scheduler.
The top's previous run, timed by itself with the banks as Liberty views,
had reported +43.4 ps of setup. Flat, that run had read -131.8 ps at
SS_aged, on a path from ``u_bank0/u_pipeline.rsp_valid`` into the scheduler.

``make own-clock`` fails on skew at SS and SS_aged:

=========  ==================  =============  =========
corner     clk insertion, ps   clk skew, ps   hclk skew
=========  ==================  =============  =========
SS         550.9               100.5          0.8
SS_aged    582.3               104.8          0.8
TT         396.6               84.6           0.8
FF         312.8               77.7           0.9
FF_aged    327.4               79.5           0.9
=========  ==================  =============  =========

Each corner counts 26,145 registers on ``clk`` and 86 on ``hclk``. The
latest register on ``clk`` is inside a bank at every corner
(``u_bank0/u_pool.g_entry[9].stored_presence[20]$_DFF_P_`` at SS_aged), and
the earliest at the top (``u_tracker.g_entry[124].stored[3]$_DFF_P_``). The
banks' clock roots now see the whole clock net, bank part included, which
makes the bank registers later: the latest by 8.3 ps of insertion at
SS_aged, and the launch of the worst setup path by 24.1 ps.

``make own-trunk`` passed: the bank's floorplan check gave 96.9% of 6,317 um
on M5 and M6, and the top's final DEF 94.8% of 5,769 um on M6 and M7. On
the top's previous DEF, counting the nets into clock gates as trunk gave
87.6% against 93.0% with them as leaves. ``make own-vt`` passed: 0.7% SLVT in
the bank (152 of 21,870 cells) and 0% at the top (0 of 44,483). ``make
own-scan`` passed at both levels: 8 chains and 4,328 flip-flops in the bank,
and 43 chains and 26,217 flip-flops at the top, whose own clk chains hold
882 or 883 flip-flops. The top's 14 synchronizer flip-flops have no scan.

Earlier runs
------------

With the scripts of commit 3fc64ca, the same sign-off runs read -83.9 ps of
setup at SS_aged and -20.3 ps at SS, and a skew of 96.4 ps at SS_aged.
Those sessions had only the top's part of every net across the bank
boundary. Ten nets (twelve at FF and FF_aged) that end only on bank pins
were given the total of both parts as a lumped load, the bank outputs had
no wire at all, and the clock nets into the banks lacked the banks' part.

The first run on sign-off outputs (the top's ``so_layout`` of an earlier
layout and the bank's ``so_final3``) stopped on 433 drivers. That count also
took in every top net that enters a bank, since the session then took a net
as unannotated wherever the annotation report listed it. The one net looked
at in that top SPEF (``_10599_`` into ``cfg_high_water[3]`` of ``u_bank0``)
had no ``*D_NET`` at all. The next extraction of the top had a ``*D_NET``
for every net with a load. Since commit 3fc64ca the session also requires a
``*D_NET`` in the top's SPEF for every top net with a load, because a
bank's part of a net gave it wire capacitance where the top's part was
missing.

The same run showed that the endpoint check of the functional mode had
passed without running since commit 088836f. OpenSTA's
``with_output_to_variable`` runs its command in a scope of its own and drops
any error, so ``check_setup {*}$checks`` failed on an unknown variable and
read as a clean report. Commit 24ad8d1 captures the text with errors kept,
and the check was seen to fail again (below).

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
own-flat   the functional constraints without the output delays    ``There are 76 unconstrained endpoints``, exit 1
           of the ``hn_`` ports (after commit 24ad8d1)
own-flat   the first routed top with the 502 nets that its         ``508 loaded nets or drivers have no parasitics``, exit 1
           extraction wrote without connections left out
own-flat   the bank's SPEF without the net of ``rsp_seq[1]``        ``no *D_NET for port rsp_seq[1] ...``, exit 2 (``make own-stitch-bad``)
own-flat   the bank's SPEF without the name of ``output8811``       ``unknown name index *70178``, exit 2 (``make own-stitch-bad``)
own-flat   the joined SPEF without ``_09120_`` and                  ``2 of 1261 nets across the bank boundary lack a part``, exit 1
           ``clknet_leaf_0_clk``
own-flat   the routed top of 0411bfb, with the layout tool's own      ``6 pins over a slew, capacitance or fanout limit, worst
           extraction at every corner (``OWN_FLAT_ESTIMATE=1``)    clkspine_u_bank1/A clock slew 89.6 (at most 60.0)``
                                                                   at ``SS_aged``, 3 pins at FF, ``FAIL``, exit 1
own-flat   the clock paths held to 10 ps (``make                    ``worst ... clock slew ... (at most 10.0), FAIL``
           own-electrical-bad``)                                   (run Trunk transitions)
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

Coupling across the bank boundary is grounded, as it is for every net of
the flat session, and each bank copy is read with the one bank extraction,
which does not see the top's wires over the bank. The estimate target was
not run since the stitch was added. The trunk figures come from each
level's final DEF, which may be newer than its sign-off run.

Final runs
----------

The final figures come from the sign-off runs ``build/so_bank_phys`` and
``build/so_top_phys`` of the tree at commit 14d17ac..6d7e65b (RTL 6d69133) in
the integration worktree. The stitch joined 1,342 nets across the bank
boundary at every corner. Every check passed, so the flat setup misses and
the skew misses of the runs recorded above are closed.

``make own-flat``:

==========  ==========  =========  ========  =================================
mode        corner      setup, ps  hold, ps  across the bank, setup / hold, ps
==========  ==========  =========  ========  =================================
func        SS          76.5       28.1      85.7 / 47.7
func        SS_aged     30.1       30.6      30.1 / 50.0
func        TT          223.3      13.1      401.9 / 37.9
func        FF          300.0      6.1       570.0 / 25.0
func        FF_aged     289.9      7.2       543.4 / 27.8
shift       SS          364.8      28.1      5301.4 / 83.3
shift       SS_aged     320.7      30.6      5263.8 / 88.0
shift       TT          612.2      13.1      5520.1 / 47.6
shift       FF          744.3      6.1       5639.2 / 25.4
shift       FF_aged     723.5      7.2       5621.7 / 27.3
==========  ==========  =========  ========  =================================

``make own-clock`` counted 26,422 registers on ``clk`` and 88 on ``hclk`` at
every corner:

=========  =================  ============  ===================  ==========
corner     clk insertion, ps  clk skew, ps  hclk insertion, ps   hclk skew
=========  =================  ============  ===================  ==========
SS         540.9              58.3          80.1                 0.9
SS_aged    572.5              62.7          84.8                 0.9
TT         386.0              38.4          56.1                 1.0
FF         298.7              29.3          43.2                 1.1
FF_aged    313.6              30.8          45.5                 1.1
=========  =================  ============  ===================  ==========

The latest ``clk`` register is now at the top (in the order window at SS and
SS_aged, in the scheduler at the other corners) and the earliest in
``u_bank3``. The spread from the earliest early to the latest late arrival
is 146.5 ps at SS_aged.

The flat timing across the bank boundary agrees with the top timed on the
bank's views within the 10 ps limit::

    view agreement func SS_aged setup: flat 30.1 ps, views 25.1 ps, difference -5.0 ps (limit 10) ok
    view agreement func SS_aged hold: flat 50.0 ps, views 56.2 ps, difference +6.2 ps (limit 10) ok
    view agreement func FF_aged setup: flat 543.4 ps, views 541.8 ps, difference -1.6 ps (limit 10) ok
    view agreement func FF_aged hold: flat 27.8 ps, views 30.4 ps, difference +2.6 ps (limit 10) ok

``make own-trunk`` passed: the bank's floorplan check gave 95.3% of 6,043 um
on M5 and M6, and the top's final DEF 95.9% of 9,981 um on M6 and M7, with
793 leaf nets left out. ``make own-vt`` passed: 1.6% SLVT in the bank (356
of 21,881 cells) and 0% at the top (0 of 44,933). ``make own-scan`` passed at
both levels::

    scan tsf_bank: 8 chains, 4253 flip-flops, every chain shifts as predicted; 0 flip-flops without scan
    scan torrent_sf: 43 chains, 26494 flip-flops, every chain shifts as predicted; 16 flip-flops without scan

The bank's chains hold 531 or 532 flip-flops, the top's own ``clk`` chains
940 or 941 and the ``hclk`` chain 76. The trunk figures again come from
each level's final DEF, and the bad inputs of the section Seen to fail were
not run again on these runs.
