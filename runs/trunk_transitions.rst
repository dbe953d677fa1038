Trunk transitions
=================

The specification allows the clock paths 60 ps of transition (section
Budgets), and the constraints state it as ``set_max_transition -clock_path
60``. On the routed top of 0411bfb six pins of the top's clock trunk were
over it at ``SS_aged``, the clock pins of the trunk's middle buffer and of
the four buffers at the bank clock pins and the middle buffer's output, at
up to 89.7 ps on the layout tool's own extraction. This record gives the cause,
the change, and the run of the top with its new trunk. The RTL, the bank's
layout and the top's stages up to placement did not change.

Cause
-----

Read on the routed top of 0411bfb with the layout tool's own extraction.
The trunk ran from the root buffer at the west clock pin (x = 0.4 um) over
about 150 um of M6 to one ``BUFx16f`` at the mean of the four bank pins
(x = 152 um), which drove 280 um of wire to the four ``BUFx12f`` at the
pins, the farthest 131 um away. The wire's resistance, not the drivers,
set the transitions: with the root and the middle buffer made ``BUFx24``,
the worst pin fell only from 89.7 to 83.1 ps at ``SS_aged``.

The tree stage's and the ECO stage's own reports (``3_cts_electrical.txt``,
``5_eco_electrical.txt``) listed the six pins, and nothing read them. The
sign-off's electrical check held every pin to the data limit of 110 ps and
passed. The timer of the project's flat timing (OpenSTA 3.1.0) leaves
``set_max_transition -clock_path`` out of its report: on the same layout it
listed none of the six pins, and listed the five above 70 ps once a
design-wide limit of 70 ps was set.

Change
------

``flow/top/cts.tcl``: the trunk runs from the root buffer to a buffer
midway between the four pins, from there to a buffer amid each side's two
pins, and from that to a buffer at each pin. A leg longer than 90 um gets
repeaters evenly along it, so that no wire between two of the trunk's
buffers is longer; the root's leg (157 um) takes one. The trunk's buffers
are LVT (``BUFx16f``, and ``BUFx12f`` at the pins). With RVT the pins were
reached about 40 ps later at the tree stage (228 to 239 ps at ``SS_aged``
on estimated wires, against 190 to 198 ps with LVT), and the top's
registers would wait as long for the banks. With a reach of 80 um each
side's leg also took a repeater, and the pins were 204 to 211 ps late.

``flow/top/eco.tcl``: the ECO stage stops the flow with an error when its
final report lists any pin over a slew, capacitance or fanout limit. The
layout tool applies the clock-path limit. On the routed database of 0411bfb
the stage stopped with ``eco: 6 pins over a slew, capacitance or fanout
limit on the routed top``. The stage also repairs setup to a margin of 25
ps: with the new trunk its worst setup came out at +19.6 ps on its own
extraction, and the margin took it to +28.2 ps by a change of threshold of
one cell.

``scripts/flat_timing.tcl``: each flat session reads the timer's report of
pins over a limit line by line, and holds every pin that a clock reaches to
60 ps itself (own checks record, Definitions). On the routed top of
0411bfb, with the layout tool's extraction at every corner, the two
sessions that were run failed: the functional one at ``SS_aged`` with six
pins over (the worst ``clkspine_u_bank1/A``, 89.6 ps) and the shift one at
FF with three.

Run
---

``make gds-top``, then ``make -k signoff-top SIGNOFF_FLAGS=--record`` with
``make -k -j4 own-checks`` beside it and ``make handoff check-handoff``
after it, from a clean checkout of 2e7c20a beside the locked files with
HOME empty. The build was seeded with one in which the bank's flow and
sign-off run (``make -k signoff-bank SIGNOFF_FLAGS=--record`` on this
machine, the figures of the repairs' run to the last digit) and the top's
stages up to placement had run from the same inputs; their content stamps
kept them. ``make -k -j4 own-flat own-clock`` ran again at a1e9e4c, which
only adds the largest clock transition to each session's line. Excerpts
are in ``trunk_transitions_torrent_sf.txt`` and
``trunk_transitions_handoff.txt``.

The trunk's pins at ``SS_aged``, on the sign-off's parasitics in a session
of the top alone:

===========================  ===============  =======================
pin                          transition, ps   stage
===========================  ===============  =======================
``clkspine_root_1/A``        36.2             repeater on the root's
                                              leg, at x = 79 um
``clkspine_mid/A``           31.2             midway, x = 157 um
``clkspine_west/A``          42.4             amid the west pins
``clkspine_east/A``          46.4             amid the east pins
``clkspine_u_bank0/A`` to    18.3 to 26.0     at the bank pins
``clkspine_u_bank3/A``
``u_bank0/clk`` to           11.0 to 11.6     bank clock pins
``u_bank3/clk``
===========================  ===============  =======================

The bank pins are reached at 188.5 to 197.0 ps late at ``SS_aged`` in that
session (193 to 202 ps in the run of 0411bfb). Without derates, in the
hand-off's sessions, they are reached at 164.1 to 170.5 ps.

The flat sessions find no pin over a limit at any corner in either mode.
The largest transition at a clock pin is 58.3 ps at ``SS_aged``, at the
input of a leaf buffer of the bank's own tree
(``u_bank0/clkbuf_leaf_2__05553_/A``), and 56.7 ps at SS.

The top's sign-off ends in SIGNOFF OPEN on its cell area goal and its
levels check, as before, with every other check passed. The own checks and
the hand-off checks pass.

==================================  =========================  =========================
figure                              0411bfb                    2e7c20a
==================================  =========================  =========================
trunk pins over 60 ps, ``SS_aged``  6, up to 89.7 ps (layout    none, at most 46.4 ps
                                    tool's extraction)         (sign-off's parasitics)
flat insertion, ``SS_aged`` / SS    528.9 / 499.4 ps           525.5 / 496.5 ps
flat skew, ``SS_aged``              58.8 ps                    61.8 ps
setup at ``SS_aged`` (sign-off)     +41.8 ps                   +34.3 ps
                                                               (``hn_req_addr[7]`` into
                                                               ``u_ingress.hn_req_ready``)
hold, worst corner (sign-off)       +6.5 ps at FF              +5.8 ps at FF (``scan_in[42]``
                                                               into ``u_ahb_slave``
                                                               ``ahb_hrdata[8]``)
flat setup / hold                   +42.2 / +6.5 ps            +37.8 / +5.8 ps
views against flat                  within 0.4 ps              within 0.9 ps
trunk share on M6 and M7            94.9%                      94.9%
top cell area                       7,340.7 um²                7,311.2 um²
placed cells                        45,420                     45,572
power, all levels                   165.77 mW                  165.74 mW
static IR drop                      0.70%                      0.70%
top wire length                     523,738 um                 523,948 um
mutants, all / control              30 of 30, 19 of 20         30 of 30, 19 of 20
coverage, lines / branches          99.7% / 98.9%              99.7% / 98.9%
==================================  =========================  =========================

Sign-off's worst hold is now the scan input of chain 42 into
``u_ahb_slave.ahb_hrdata[8]`` at FF (+5.78 ps), 0.78 ps above the
specification's 5 ps, where the worst was +6.48 ps on ``ahb_hwdata[20]``.
The flat sessions give the same path at +5.8 ps. The worst clock transition
of the flat sessions lies in the bank's own tree, whose layout did not
change, 1.7 ps under the limit at ``SS_aged``.
