Top ECO: data slew after routing
================================

The top's whole sign-off run on the denser M7 to M9 grid failed
``electrical`` on two pins, at ``SS`` and ``SS_aged`` in both modes, while
every slack passed::

    fail slew/func/SS_aged: 2 pins over; worst rebuffer5663/A 0.1205 ns (at most 0.11),
      load_slew13655/A 0.1195 ns (at most 0.11)

Both nets lie where the arm meets the spine, between the two southern banks
and the northern row, and both were made by the repair of the place stage.

``rebuffer5663/A`` is a load of ``net14133``, which ``load_slew14133``
(``BUFx6f_ASAP7_75t_R``, at 169.0, 138.8 um) drives to two buffers, one to
the north at 181.1, 169.8 um and ``rebuffer5663`` 55 um east. The router
laid it in 104 um over M2 to M7, 26 um of it on M2, with 23.9 fF of wire. The edge leaves the
driver at 79 ps and reaches the far pin at 130.5 ps in the flow's extraction,
so the wire's own resistance makes the miss, not the driver's strength.

``load_slew13655/A`` is the one load of ``net11154``, driven by
``rebuffer11154`` (``BUFx3_ASAP7_75t_R``, at 186.2, 107.5 um) 35 um to the
south. Global routing planned the net on M2 and M3 with 7.8 fF of wire. The
router took it 73 um up to M7 and back down, with 17.6 fF, which leaves the
BUFx3 undersized, with 111.7 ps at its output and 123.0 ps at the load.

Cause and where it was fixed
----------------------------

The route stage's repair saw both nets on the global routes, at 74.5 and
58.6 ps, under the 93.5 ps that its 15% margin aims for. Neither an earlier
setting nor a wider margin would have caught them. Rerun from ``3_cts.odb``
with a maximum wire length of 80 or 60 um, or with a 30% slew margin, the
route stage's repair left both nets as they were. A 25% margin had already
cost 71 router violations at the arm's mouth (``top_route_margin25``), and
repeaters every 50 um at placement had missed setup (``top_placement.rst``).
The misses come from the router's detours in the spine, which only an
extraction shows, so they are repaired by the ECO stage on the routed
database.

The route stage had one fault of its own. Its closing reports followed
``extract_parasitics`` directly, but the timer takes an extraction only from
a SPEF, so they were timed on the global-route estimates and named neither
pin. ``flow/top/route.tcl`` now writes the database first, then writes the
SPEF and reads it back at both corners before the reports, which list both
pins at 130.5 and 123.0 ps. The rerun stage gave a byte-identical
``4_route.odb``.

ECO stage
---------

``flow/top/eco.tcl`` (``make eco-top``) starts from ``4_route.odb`` alone.
Setup and slew are timed at ``SS_aged`` and hold at fresh ``FF``, the
corners that bind in sign-off (hold at ``FF_aged`` had 1.6 ps more). The
wires are extracted with the kit's rules and read back with
``read_spef -corner`` at both corners. Each round then runs
``global_route -start_incremental``, ``repair_design`` with 5% slew and
capacitance margins, ``repair_timing -setup -hold``, and
``detailed_placement`` with every cell that kept its master locked. The
wires of each net whose cells, masters or places changed are destroyed, and
``global_route -end_incremental`` and ``detailed_route`` on M2 to M7 follow
before the next extraction. Rounds stop when one changes nothing, at three
at most. Fill, ``global_connect`` and ``check_placement`` close the stage,
which writes ``5_eco.odb``, ``.def`` and ``.v``. ``make gds-top`` now
streams ``5_eco.def``.

A single round was not enough. It fixed both pins, but a new BUFx3 on the
five loads of ``net3351``, which had stood at 111 ps, was routed with
16.2 fF and gave 125.0 ps. The second round's extraction saw it and
repaired it. The hold margin is set just below zero, so the repair acts
only on endpoints that fail hold, and none did. At 5 ps, as in the route
stage, the repair padded 1,593 endpoints that already met hold with
1,242 buffers. At 0 it padded some in every round, the rounds did not
settle, and the third round's reroute left 0.2 ps of setup and two pins over
the limit.

=============================  ==============  ============  =================  =============
trial                          rounds          hold buffers  data pins over     setup SS_aged
=============================  ==============  ============  =================  =============
one round, hold margin 5 ps    1               1,242         6, worst 125.0 ps  not recorded
rounds, hold margin 0          3, unsettled    79            2, worst 116.5 ps  0.2 ps
rounds, margin below 0 (kept)  2, then none    0             0                  39.5 ps
=============================  ==============  ============  =================  =============

Pins and setup in this table are the flow's own figures. Its extraction
reads the two pins' slews 3 to 8% above the sign-off's. The kept stage ran
in 216 s on 4 threads. Its first round found 8 slew violations, resized
9 cells and added 7 buffers (19 nets rerouted), and the second found 3,
resized 3 and added 4 (8 nets). ``load_slew14133``, now a BUFx2, drives a
new BUFx6f at 180.8, 139.1 um, which takes the north load and a new BUFx3 at
198.4, 139.1 um before ``rebuffer5663/A`` (52.5 ps). A new BUFx2 at 186.0,
130.4 um, near the end of ``net11154``, brings ``load_slew13655/A`` to
39.8 ps. No unchanged cell moved.

Results
-------

The ECO's layout was judged with
``signoff run signoff/torrent_sf.toml --only electrical,timing,routing``
(``--out build/so_eco``, and ``--only placement`` for the cell count),
against the whole run before it. Slacks are in the functional mode; the shift mode's did not change.

=====================================  =================  =================
figure                                 before             after the ECO
=====================================  =================  =================
data slew, worst at ``SS_aged``        120.5 ps           99.1 ps
data slew, worst at ``SS``             118.4 ps           95.6 ps
pins over 110 ps                       2                  0
setup at ``SS`` / ``SS_aged``          107.9 / 64.6 ps    88.8 / 61.6 ps
setup at ``TT``                        242.5 ps           229.4 ps
setup at ``FF`` / ``FF_aged``          311.4 / 301.6 ps   306.7 / 297.2 ps
hold at ``SS`` / ``SS_aged``           24.8 / 26.6 ps     24.8 / 26.6 ps
hold at ``TT``                         13.8 ps            13.8 ps
hold at ``FF`` / ``FF_aged``           7.3 / 8.9 ps       7.1 / 8.7 ps
router markers                         0                  0
signal wire                            489,646 um         489,608 um
vias                                   485,592            486,139
placed cells                           44,483             44,494
cell area                              6,916.1 um2        6,916.8 um2
=====================================  =================  =================

The worst setup path at ``SS`` and ``SS_aged`` is now the mesh input
``mesh_rsp_data[34]`` into ``u_mesh_link.beat_data[34]``, which gained two
of the new buffers. ``routing``, ``slack``, ``corners``, ``parasitics``,
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed.
``electrical`` passed every item and failed only its pending row, which the
sign-off asks to remove once nothing fails under it. The row is off
``tb/pending``.

The flow's own report still lists clock pins over the 60 ps clock limit
(``clkbuf_3_2__f_clk/A`` at 71.8 ps), which the sign-off's electrical and
clock checks do not flag. The ECO repairs no clock net, so they are left to
the clock tree. The drc, lvs, power, ir, equivalence and netlist checks and
the project's flat timing were not run on the ECO's layout, which adds
eleven buffers to the netlist; a whole run has to repeat them.
