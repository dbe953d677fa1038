Bank port budgets in release 1.2
================================

Until release 1.2 the bank's functional constraints gave every port 50% of
the period outside the bank, while on the layouts the top takes up to 68.9%
behind some bank pins. A bank closed alone therefore did not cover the top's
side, and only flat timing did. This record derives each group's budget on
the release 1.2 layouts, applies it in the bank's constraints and in its
sign-off configuration, and closes the bank to it.

Derivation
----------

``make port-budgets`` ran on the release build of release 1.2 (clean
checkout of b2c84a3, both levels routed and signed off but for their goals):

.. code-block:: sh

   R=/var/cache/torrent-sf/rel12-build
   make port-budgets BUILD=$R BUDGET_GRADE_DIR=$R/grade OWN_GRADE_DIR=$R/grade \
     BUDGET_OUT=build/own/budgets_rel12

The method is that of the run record Bank port budgets. Lines of
``groups.txt``, with the bank's constraints and this script as release 1.2
had them (50% everywhere):

.. code-block:: text

   SS_aged: bank reference register u_ingress.g_queue[6].entry_tag[10]$_DFF_P_/CLK, 286.7 / 342.2 ps early / late from the clock pin
   group          interface           pin time   clock  inside   share  budget  50% is          bank    then  pin
   from the top   lookup                1169.2   180.9   342.2   58.2%     64%  too loose 14%   252.8    97.3  u_bank1/lk_addr[8] rise (input)
   to the top     response               841.8   192.7   286.7   64.2%     70%  too loose 20%   178.2   -44.0  u_bank3/rsp_seq[0] fall (output)
   to the top     status                 780.3   182.8   286.7   68.9%     74%  too loose 24%   158.4  -108.2  u_bank2/rcl_answer fall (output)
   scan           scan enable           1316.9   166.6   342.2   72.7%     78%  too loose 28%       -       -  u_bank3/scan_en fall (input)

The full table of shares, budgets and minimums is in the specification,
section Bank port budgets. Against release 1.1.1 the budgets moved by up to
4% but for two groups. The status share rose from 59.6% to 68.9% behind
``rcl_answer``, whose top path ends at the recall tracker's busy count. The
scan enable rose from 44.3% to 72.7% because the top's release 1.2 flow
repairs the enable's tree for slew alone, and neither level times it in the
functional mode.

The top's constraints put their 5% cell derate on the bank view cell too,
whose arcs already hold the bank's derate. The shares do not depend on this,
because the top's session reads the arrival at an input pin and the
required time at an output pin, both on the top's side of the view. A
second run read one more constraint file after the top's,

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */tsf_bank]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */tsf_bank]

and the top's slack at the output pins moved by up to
30.7 ps, the pin times by less than 0.001 ps, and ``groups.txt`` stayed the
same line for line.

Applied budgets
---------------

The bank's functional constraints give each group its budget and its
minimum, where the minimum is positive, by interface. ``pool_count``, which
the top does not read, and ``scan_en``, a constant in this mode, keep 50%.
The sign-off configuration holds every group to its budget and minimum under
``[[timing.port]]``, each group's entry ahead of a catch-all ``"*"`` that
carries the loosest group (the reset).

The first sign-off timing run on the new layout failed hold in the shift
mode at the functional inputs:

.. code-block:: text

   fail hold/shift/FF: -0.027616 ns (at least 0), rcl_addr[18] to u_pool.rcl_addr_q[18]$_DFF_P_/D; 110 of 10594 endpoints miss, by 1.523 ns in all
   fail hold/shift/SS: -0.036844 ns (at least 0), rcl_txn[1] to u_pool.rcl_txn_q[1]$_DFF_P_/D; 87 of 10594 endpoints miss, by 1.477 ns in all

The layout's hold repair works in the functional mode, where those inputs
now have minimums of 29 to 127 ps, while the shift mode still had 0. The
same registers and wires of the top drive these pins while shifting, so the
shift constraints now take the same minimums, and the sign-off
configuration holds them there too.

Closing the bank
----------------

Re-timed with the applied budgets, the release 1.2 bank misses the response
group by 44.0 ps and the status group by 94.0 ps (``make port-budgets`` on
the release build with this branch's constraints). The worst registers lie
far from their pins, deep in the datapath strips by the logic that feeds
them:

=======================  ===============  ===================  ============
output                   register at      pin at               slack at 50%
=======================  ===============  ===================  ============
``rcl_answer_core[2]``   (41.3, 52.9)     (41.2, 134.1)        +172.6 ps
``rsp_valid``            (91.0, 61.8)     (99.0, 134.1)        +178.2 ps
``bank_ready``           (62.7, 43.7)     (45.7, 134.1)        +178.2 ps
=======================  ===============  ===================  ============

Every output is a register, an inverter after its QN and the port buffer,
so there is no logic to move before the register. On ``rsp_valid`` the
path from the clock pin takes 109.2 ps in the flip-flop, 36.6 ps in the
inverter, 53.8 ps in a slew buffer on the wire across the strip and 73.8 ps
in the port buffer. At 70% the path must reach the pin 317.6 ps after the
reference register's clock edge (uncertainty and pessimism credit counted),
and the launching register's own clock comes 72.1 ps after that edge.

Three bank flows ran from synthesis to the ECO stage with the derived
budgets (placement seed 3, four threads, about 2 minutes each). Slacks are
from a session on the ECO stage's own extraction at ``SS_aged`` and ``FF``,
and cell areas from the final netlist:

=================  ================  ======================  ==============
group              registers by      all output registers    response and
                   their logic       by their pins           status by pins
=================  ================  ======================  ==============
response           +50.6 / 15.1      +114.5 / 21.6           +96.7 / 20.6
nomination         +78.4 / 17.2      +149.8 / 24.5           +95.9 / 25.3
status             +48.3 / 31.0      +79.4 / 20.6            +85.9 / 21.8
events             +145.6 / 22.4     +121.6 / 34.2           +125.9 / 33.6
lookup             +107.0 / 34.0     +147.6 / 21.1           +170.1 / 18.2
worst setup        +27.9 ps          +44.6 ps                +55.7 ps
worst hold         +10.3 ps          +10.2 ps                +10.4 ps
cell area          3,862 um²         3,927 um²               3,878 um²
=================  ================  ======================  ==============

The group entries are setup / hold in ps. With the budgets alone the timing-driven placement and the
repair already close every group, because the tighter output budgets pull
the registers toward the edge. Packing the response and status registers
under their pins (``flow/bank/global.tcl``, after the pins are placed, held
through timing-driven placement and then freed for legal placement)
doubles the margin on those groups for 16 um² more cells. Pinning the
nomination registers as well moves them away from the grant multiplexer
that feeds them. The worst path then ends at their D pins, and the run
costs 49 um² more and 11 ps of the worst slack for a group that closes
without it, so the flow pins response and status alone. The flow's log:

.. code-block:: text

   placement: 138 output registers and their buffers (276 cells) placed by their pins, moved 28 um on average

Final layout
------------

The last flow (commit f355618, layout in ``build/bank/final``; the flow of
the branch's head gives the same DEF to the byte) was timed with
``make port-budgets``, the top of the release build and this layout's own
views:

.. code-block:: sh

   make port-budgets BUILD=$R BUDGET_GRADE_DIR=$R/grade OWN_GRADE_DIR=$R/grade \
     BUDGET_BANK_DB=build/bank/final/tsf_bank.odb BUDGET_BANK_VIEWS=build/bank/views \
     BUDGET_OUT=build/own/budgets_final

The bank's own worst slack in each group, on the views' extraction, before
(the release 1.2 bank re-timed with the applied budgets) and after:

=================  =======  ==============  ==============  ==============
group              budget   setup, before   setup, after    hold FF / FF_aged, after
=================  =======  ==============  ==============  ==============
lookup             64%      +97.3           +172.3          +19.6 / +18.6
grant              61%      +148.8          +137.1          +20.5 / +19.7
recall completion  53%      +233.6          +266.6          +35.5 / +33.5
configuration      62%      +134.3          +245.5          +29.7 / +27.9
response           70%      -44.0           +98.6           +28.9 / +22.4
nomination         65%      +11.3           +97.9           +37.0 / +27.6
status             74%      -94.0           +87.9           +33.5 / +23.6
events             59%      +78.0           +118.8          +45.3 / +36.3
reset              49%      +74.2           +108.4          +126.4 / +126.6
pool count         50%      +158.4          +280.0          +50.8 / +42.1
scan chains        64%      +20.3           +102.6          +15.8 / +16.7
=================  =======  ==============  ==============  ==============

Slacks are in ps at ``SS_aged`` for setup. Hold at the inputs is counted
with the applied minimums, and at the outputs with a minimum of 0.

This layout's reference register is clocked 13 ps earlier than that of
release 1.2 (274.5 / 328.8 ps early / late from the clock pin against
286.7 / 342.2), so the shares re-derived against it move by up to 1.3%:
grant 57.2%, response 63.1%, status 67.7%, reset 44.4%. Every applied
budget stays at least 3.8% of the period above the share (grant), and the
bank still meets the re-derived budgets, by +97.3 ps or more. The script
still exits 1, on the negative output minimums, which the top's own hold
check covers (+31.0 ps or more at those pins, ``u_bank2/rsp_presence[6]``
at ``FF``).

Sign-off timing
---------------

The sign-off's timing group ran on the final layout after the shift
constraints took the minimums:

.. code-block:: sh

   taskset -c 0-3 signoff run signoff/tsf_bank.toml --only timing --out build/so_timing

.. code-block:: text

   PASS  slack        60 of 60 items passed, 458 s
   PASS  sdc          22 of 22 items passed, 1122 s
   figures: period_ns=1.111 setup_slack_ns=0.065393 hold_slack_ns=0.009298 timed_endpoints=21656 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL tsf_bank (not signed off): 8 passed; not run: lock, design, bench, ...

Electrical, parasitics, corners, exceptions, constrained and clocks passed
as well. The worst setup path, +65.4 ps at ``SS_aged``, runs from a waiting
grant's location into ``u_pool.nom_presence[4]``, and the worst hold is
+9.3 ps at ``FF`` (+10.7 ps at ``FF_aged``), both inside the bank; release
1.2 had +52.1 and +7.4 ps. The ``sdc`` check holds each port's delays to the first ``[[timing.port]]``
entry that names the port and the mode. In the configuration of this run
the catch-all of each mode came first, so it bound every port and the
groups' entries were never reached. A copy of the project whose constraints
gave the response group 69% instead of 70% showed it, run through that check
alone:

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 1419 s

The groups' entries now come ahead of the catch-all of their mode. The same
bad copy and this branch were then run through the ``sdc`` check again:

.. code-block:: text

   bad copy:     FAIL  sdc          21 of 22 items passed, 1720 s
                 fail output_delay/func: ack_free, lk_credit, rsp_ack_entry[0] and 120 more: [0, 0.7666] ns against the mean clock arrival at SS (min at most 0, max at least 0.7777)
   this branch:  PASS  sdc          22 of 22 items passed, 1676 s

The check now fails on exactly the 123 response outputs of the bad copy and
passes on the branch. The rest of the timing group was not run again after
the reordering, which changes only the configuration of the port check.

Cells
-----

By the final netlist, the bank has 3,878 um² of cells against 3,707 um² in
release 1.2 (25,336 cells against 22,234), and most of the growth comes with
the budgets alone (3,862 um²). The clock tree stage's setup repair inserted
4,688 buffers with the derived budgets against 1,433 in release 1.2, and the
delay cells that this stage may use grew from 568 to about 2,000. The
placement draws of release 1.2 spread over 146 um², and no other draw was
tried here. Synthesis reads the budgets as well, so its netlist has 27
fewer cells at the same area (2,761 um²). The equivalence check of the
bank flow (``make equiv-bank``) proved the netlist after global placement
equal to the RTL, with the scan enable held at 0.

Not run
-------

* The RTL did not change, so the bench was not run.
* The top was not laid out again on this bank's views, and flat timing and
  the views against flat timing were not run.
* Hold minimums were derived at ``FF`` and ``FF_aged`` only. Hold at ``SS``
  and ``SS_aged`` rests on the sign-off run above.
* Only the sign-off's timing group ran; the full sign-off, the bank's
  power and the goals were not run.
* The figures through the SRAMs rest on their typical-only views and are
  estimates.
