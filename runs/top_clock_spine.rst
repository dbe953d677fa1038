Top clock spine
===============

The flat clock insertion at ``SS_aged`` was 631.8 ps in the run of the
release 1.2 repairs (3bde203), against the limit of 600 ps: the top's
registers lay at 601.8 to 631.8 ps, the latest at
``u_scheduler.slot_presence[0][21]``, and the banks' at 561.1 to 609.2 ps.
This record gives the cause, the trial layouts and the run of the top with
its new clock network. The bank's RTL and layout did not change. The trunk
of this run had six pins over the clock transition limit of 60 ps, on which no
check of that run failed; run record Trunk transitions gives the trunk that
replaced it.

Cause
-----

Read on the routed top of 3bde203, in scratch sessions of the layout tool
(not kept). The tree builder took the four bank clock pins as sinks, each
with the insertion delay of the bank's view. Its first levels ran from the
root buffer at the west clock pin to a buffer at (88, 157) um and on to one
at (180, 163) um, the middle of the die, and from there back west to the
west banks' pins at x = 76 um. The pins were reached five levels down, at
286 to 295 ps late at ``SS_aged`` (269 to 276 ps midway between early and
late). A bank's registers lie 290 to 336 ps behind its pin, and the tree
balanced the top's registers, 14 levels down, to the banks' latest ones.
The insertion was therefore the pins' arrival plus the bank's own depth.

Method
------

A session of the top alone with only the ``SS_aged`` libraries loaded,
reading the sign-off's parasitics, gave every top register's latency within
0.25 ps of the flat table of the own checks. On the layout tool's own
extraction it read 0.5 to 12.5 ps early, and the trials below use that
extraction, with each bank register at its pin's latency plus its offset
behind the pin in the flat table of 3bde203. On the routed top of 3bde203
this estimate gives 625.4 ps where the flat table gives 631.8 ps.

Trials
------

Resizing the tree's first two levels from ``BUFx8`` to ``BUFx16f`` on the
routed top of 3bde203 (timing only, not laid out) brought the pins 28 ps
earlier, which would leave the insertion at about 604 ps.

The two layouts below run the top's flow from the tree stage with the bank
pins left out of the tree builder's work. The trunk goes from the root
buffer to a ``BUFx16f`` midway between the pins, and the tree waits for the
banks behind ``BUFx12f`` buffers at the root until the top's registers are
clocked on average with the banks' latest registers (the view's
``max_clock_tree_path`` at the pin's transition). Both took five such
buffers.

======================  ===============================  =============================
figure                  one ``BUFx16f`` between each     one ``BUFx12f`` at each pin
                        pair of pins                     (the flow as committed)
======================  ===============================  =============================
bank pin transition     33 to 50 ps                      16 to 17 ps
bank's latest register  349 to 354 ps behind the pin     343 ps behind the pin
insertion, estimated    529.5 ps                         527.1 ps
skew, estimated         72.5 ps                          62.1 ps
top cell area           7,391.6 um²                      7,340.7 um²
clock buffers           1,127                            1,129
hold buffers            1,885                            1,702
flow's last setup       +44.9 ps                         +37.3 ps
======================  ===============================  =============================

The first trial's east buffer drove two pins 43 um apart in x and 50 um in
y, and its transitions came close to the 60 ps limit of the clock. With a
buffer at each pin the transitions are as sharp as the old tree's leaves
gave (about 17 ps), the bank's own tree is 6 to 11 ps shorter, and the
layout came out 51 um² smaller. On the same netlist and placement the old
tree had 1,176 clock and 2,697 hold buffers (7,375.6 um²).

Run
---

``make -k gds-top``, then ``make -k signoff-top SIGNOFF_FLAGS=--record``
with ``make -k -j4 own-checks`` beside it and ``make -k handoff
check-handoff`` after it, from a clean checkout of 0411bfb beside the
locked files with HOME empty. The stages up to placement and the bank's
flow and sign-off run were kept from the build of 3bde203, whose inputs
their content stamps show unchanged; the tree stage and all after it ran
anew. Excerpts are in ``clock_spine_torrent_sf.txt`` and
``clock_spine_handoff.txt``.

The pins are reached at 193 to 202 ps late at ``SS_aged`` (168 to 176 ps
early), about 90 ps earlier than before.

The top's sign-off ends in SIGNOFF OPEN on its cell area goal and its
levels check, as before, with every other check passed. The own checks and
the hand-off checks pass.

==================================  =========================  =========================
figure                              3bde203 (repairs' run)     0411bfb
==================================  =========================  =========================
flat insertion, ``SS_aged`` / SS    631.8 / 597.5 ps           528.9 / 499.4 ps
flat skew, ``SS_aged``              70.7 ps                    58.8 ps
latest register, ``SS_aged``        ``u_scheduler``            ``u_scheduler``
                                    ``slot_presence[0][21]``   ``g_allocated[0].word[38]``
setup at ``SS_aged`` (sign-off)     +25.0 ps                   +41.8 ps
hold, worst corner (sign-off)       +6.5 ps at FF              +6.5 ps at FF
flat setup / hold                   +25.0 / +6.5 ps            +42.2 / +6.5 ps
across the bank boundary, flat      +58.8 ps setup             +42.2 ps setup
                                    (``SS_aged``), +20.8 ps    (``SS_aged``), +26.1 ps
                                    hold (FF)                  hold (FF)
views against flat                  within 3.1 ps              within 0.4 ps
trunk share on M6 and M7            94.6%                      94.9%
top cell area                       7,375.6 um²                7,340.7 um²
placed cells                        46,469                     45,420
power, all levels                   165.96 mW                  165.77 mW
static IR drop                      0.70%                      0.70%
top wire length                     534,430 um                 523,738 um
mutants, all / control              30 of 30, 19 of 20         30 of 30, 19 of 20
coverage, lines / branches          99.7% / 98.9%              99.7% / 98.9%
==================================  =========================  =========================

The worst hold at FF is now the AHB input ``ahb_hwdata[20]`` into
``u_ahb_slave.cross_data[20]`` (+6.48 ps, in both modes), a register of
``hclk``; it was +6.51 ps on a scan input before. The
banks' registers take the earliest latencies, from 470.1 ps at ``SS_aged``,
and the top's the latest; at FF and ``FF_aged`` the banks' latest registers
are the latest of all.
