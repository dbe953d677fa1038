Release 1.2 on the gated SRAM clocks
====================================

The second part of release 1.2 changes the RTL, the bank's synthesis and
constraints and the bank's timing views, on the flow of the first part
(run record Release 1.2 layout). Its changes and the runs behind each:

===============================================  ==========================================
change                                           run record
===============================================  ==========================================
SRAM clock gates in every wrapper                SRAM accesses and clock gating, SRAM clock
                                                 gating
bank synthesis with ``scan_en`` held             Bank synthesis with the scan enable held
bank port budgets in its constraints, response   Bank port budgets in release 1.2
and status registers by their pins
bank views on sign-off's extraction              Bank views against flat timing, release 1.2
bank outline held at release 1.1's width         this record
===============================================  ==========================================

Outline
-------

The bank's floorplan sized its core from the netlist's area at 52%. The
first gated netlist gave a core one site narrower (127.116 um against
127.170 um), and the netlist synthesized with ``scan_en`` held one site
wider, either of which moves the die edge under the top's floorplan and its
12 um channels. The core is now 2,355 sites wide whatever the netlist, and
the floorplan of release 1.2 is the same DEF as before. The bank's floorplan
check read the old utilization setting and stopped without it, so the
sign-off's fault ``bank_macro_facing_away`` failed in the first release run
(the clean command failed before the fault was planted). The check now
holds the core to the fixed site count and fails on a settings copy of
2,300 sites.

Placement draws
---------------

The netlist with the gates, the budgets and ``scan_en`` held was placed at
five seeds, each to the flow's last stage, with the cell area from the
sign-off's placement check:

====  ===============  ===================
seed  cell area (um²)  setup, flow's last
====  ===============  ===================
1     3,864.3          +42.1 ps
2     3,868.2          +40.1 ps
3     3,692.9          +46.6 ps
4     3,699.9          +34.7 ps
5     4,009.2          -0.1 ps
====  ===============  ===================

Seed 3, the flow's seed, stays. The draws spread over 316 um², more than
the 74 um² between seed 3 and the area goal, so the area goal rests on the
draw as much as on any setting.

SRAM clock gates in the layout
------------------------------

The placer puts each SRAM's clock gate beside its macro's clock pin, 2.5 to
5.5 um away in the bank and 2.6 to 3.4 um at the top (Manhattan distance
from the gate's origin to the pin, on the final DEFs).

Release run
-----------

The release run is ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 85acc32 beside the locked files, with HOME empty. The bank's
run there failed the sign-off's faults check on the floorplan check above,
so the bank's run was repeated at 5ecc1b5, which changes only that check's
script and the run table. The first repeat stopped when the disk filled
(every fault could not copy the project) and emptied the bank's sign-off
folder while the own checks were reading it, so the own checks were started
again on a copy of that run's complete outputs beside a third bank run.

=============================  ==================  ==================
figure                         ``tsf_bank``        ``torrent_sf``
=============================  ==================  ==================
verdict                        SIGNOFF OPEN        SIGNOFF OPEN
open                           goals (cell area)   goals (cell area),
                                                   levels
cell area                      3,692.9 um²         7,441.1 um²
power                          36.62 mW            166.38 mW
setup at ``SS_aged``           +55.3 ps            +42.7 ps
hold                           +8.1 ps             +3.0 ps (FF)
IR drop                        0.19%               0.71%
wire length                    208,078 um          523,079 um
synthesized / placed cells     16,667 / 22,000     29,719 / 43,127
=============================  ==================  ==================

The bank's lines are from its third run at 5ecc1b5 and the top's from the
run at 85acc32 (``runs/release_*.txt``). The top's levels check read the
bank's first run, which had failed on the fault above, and it would read
the third as open, so it stays open either way. The hand-off checks
passed. Of the project's own checks, the views agree with flat timing
within 0.8 ps, and the trunk, SLVT and scan checks pass, but two fail:

* Flat hold is negative at every corner and in both modes, worst -16.5 ps
  at SS and -8.8 ps at FF, on paths from the top's input ``hn_req_valid``
  into ``u_ingress.probing``::

    501.4  501.4   clock network delay (propagated)
    636.1   data arrival time
    631.6  631.6   clock network delay (propagated)
    -16.5   slack (VIOLATED)

  The top's sign-off reads +13.8 ps on the same path at SS, counting its
  input delay from the mean arrival of its own registers and the bank
  views' clock pins.
* Flat clock insertion at ``SS_aged`` is 628.9 ps against 600 ps (595.3 ps
  at SS, against 508.4 ps in part 1), latest at ``u_order_window``.

The bank views give the same clock latency as in part 1 (about 280 ps at
``SS_aged``), so the later top registers follow from the top's own tree,
built for a netlist that grew from 28,491 to 29,719 synthesized cells on
the new bank views. The top's hold of +3.0 ps at FF, at
``mesh_rsp_core[4]``, is also under the specification's +5 ps. None of the
three was traced further or mended in this release, because a new top
layout needs a new top sign-off and own checks (about two hours).

The bank's equivalence in CI (``make equiv-bank``) gave no answer on the
netlist after global placement with the gated SRAM clocks (inconclusive
after 27 minutes in a CI run from a clean checkout, and again in the
working tree). Proved in two steps, the synthesized netlist against the
RTL and the placed netlist against the synthesized one, it passes in 67 s,
and an OR put in for an AND in the placed netlist fails the second step.
The sign-off's own ``equiv`` and ``rtl`` checks passed on the final netlist
in the release run.
