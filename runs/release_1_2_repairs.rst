Release 1.2 repairs
===================

Three faults of the RTL of release 1.2 were seen at the top's ports. Each
has a bench test that fails on the RTL of release 1.2 (9109225) and passes
on the repaired RTL, and the top was laid out again. The bank's RTL did not
change.

=====================================  ================================  ==================
fault                                  repair                            bench test
=====================================  ================================  ==================
a read that joined a recall waits      a recall held back by demand      ``hot_sets``, flood
for ``hn_cmp`` while demand probes     probes for 256 counted cycles     phase
keep coming                            holds the ingress until its last
                                       flit has left
a snoop reserve at or above the        the reserves hold back grant      ``dirty_stall``,
mesh's credits strands a granted       requests only                     reserve phases
recall
an AHB read that meets the start of    the crossing's acknowledge and    ``ahb_limits``
a core reset ends OKAY with 0          read data stay through a core
                                       reset until the request falls
=====================================  ================================  ==================

Recalls behind demand probes
----------------------------

A recall flit was held while any demand probe was queued or allocated, also
in the cycles in which that probe could not send because its tracker record
was still being written. A joined read holds no slot of the order window,
so a stream of probing reads held the recall, and the joined read's
``hn_cmp``, for good. The rule itself stays, because it keeps a SnpShared
ahead of a later SnpInvalid of the same line at its core. The scheduler now
counts the cycles in which a recall is ready, a credit is free and a
waiting demand probe holds it back, and after 256 of them lowers
``hn_req_ready`` until the recall's last flit has left.

The count was chosen on the workload and interleave runs of seeds 1 to 9,
with a monitor of the hold bound into the scheduler (a scratch build, not
kept):

=================  ==========================  ============================  ===================
count              workload, lowest rate       interleave, lowest rate       cycles held, all 18
=================  ==========================  ============================  ===================
64                 99.32%                      99.13%                        1,151
128                99.58%                      99.79%                        31
256                99.58%                      99.79%                        0
no hold            99.58%                      99.79%                        0
=================  ==========================  ============================  ===================

At 128 the ingress was held for 31 cycles on one workload seed, and at 64
for 722 cycles over the nine workload seeds and 429 over the interleave
seeds, which took the lowest lookup rate from 99.58% to 99.13%. Before the
repair the lowest rates were 99.57% and 99.74%. Recalls that no
longer wait on the reserves (section Reserves) raised them, and a count of
64 lost more than that gain again.

The flood phase, which ends the ``hot_sets`` run, drives 32 cores on 88 lines (eleven in each of two sets of
every bank) with a lookup offered every cycle and the high-water mark at 0,
first with a snoop credit every cycle and answers after 10 to 40 cycles,
then with credits in 44% of cycles and answers after 40 to 120. Every
probing read, joined reads included, must see ``hn_cmp`` within 2,500
cycles, and every holder of a recalled line its SnpInvalid. As a run of
its own on 9109225 it failed on all sixteen seeds tried, for example::

  ERROR cycle 3008: no hn_cmp for line e10107ad40 core 2 answered at 454

On the repaired RTL it passes on all sixteen, with ``hn_cmp`` at most 913
cycles after its answer. A scoreboard check added with it fails any
SnpInvalid that leaves ahead of an unsent demand probe of the same line to
the same core, in every run.

The reference model had to follow recalls that now wait several hundred
cycles. It keeps the state before every recent Evict or WriteBack of a
line, not only the oldest, and accepts an Evict accepted before its joined
recall's ``hn_cmp`` and answered after it with both presences. In
the flood phase alone the window for a first SnpInvalid after a line's last
Evict grows by the run's bound. Before these changes the run failed on two
of sixteen seeds on the repaired RTL with model errors only.

Reserves
--------

Every recall flit that was not urgent required more snoop credits than the
snoop reserve. The credit count never exceeds what the mesh grants, so a
reserve written at or above that level after a grant left the rest of the
recall unsent. The dirty-buffer reserve had the same effect on a granted
dirty recall, which waited for its buffer line above the reserve. The
reserves now apply to grant requests alone, and a granted recall sends its
flits and takes its buffer line whenever one is free. The tracker reserve
was already spent at the request, when the entry is set aside.

The reserve phases, which end the ``dirty_stall`` run, grant a line with 30 holders while the mesh holds eight
credits at most, raises the snoop reserve to 8 at the first SnpInvalid and
lets core 31 join. On 9109225::

  7 of the 30 SnpInvalid flits of line e200002140 left, 0 of them within 1500 cycles of a snoop reserve of 8 written after its grant

The second phase writes a dirty-buffer reserve of 63 from 6 cycles before to
9 after the fill that makes a modified victim. On 9109225 the victims at
offsets -1 to +3 get no snoop. Both parts pass on the repaired RTL. That a
bank gets at most one grant after a ``RESERVE`` write is not checked.

Configuration crossing at a core reset
--------------------------------------

The ``clk`` side cleared its acknowledge and read data on a core reset
while the ``hclk`` side still held the request. An acknowledge of one or two
``clk`` cycles could still pass the synchronizer, and the slave took it
ahead of the reset and returned the cleared data. The acknowledge and read
data now stay through a core reset until the request falls, which the
``hclk`` side does as soon as it sees the reset. A fabric reset still
clears the acknowledge at once, so the minimum reset lengths of the
specification hold unchanged.

``ahb_limits`` now sweeps ``rst_n`` every 100 ps from 0 to 20 ns after the
address phase of a read of HIGH_WATER (201 reads, written 5 before) and
every 1 ns over a snapshot (21). A read must end ERROR or OKAY with 5, a
snapshot must leave the idle block's 24 credits in STATUS[8:3], and reads,
writes and snapshots must end ERROR where the reset fell within 0.5 ns of
the address phase. On 9109225 57 of the 201 reads end OKAY with 0 (reset
6.3 to 13.5 ns after the address phase) and 6 of the 21 snapshots leave 0
credits::

  read of HIGH_WATER with rst_n falling 6.30 ns after its address phase ended OKAY with 00000000

A write that the core served before the reset cannot be told at the ports
from one that it did not, since the reset clears the register either way,
so writes are judged by the early ERROR and the reset value afterwards.

Bench on the repaired RTL
-------------------------

The flood and reserve tests were first runs of their own (``probe_flood``
and ``reserve_raise``). The sign-off takes at most twelve bench runs a
level, and the first release run of the repairs failed the top's design
check on fourteen, so they now end the ``hot_sets`` and ``dirty_stall``
runs. On 9109225 those two runs and ``ahb_limits`` fail with the lines
above, and on the repaired RTL they pass. The same release run failed the
coverage check at both levels, because the simulator's line-coverage build
did not compile: its code splitting put the join of the fork in the bench's
``both_resets`` into another function than the fork. The fabric reset of
``both_resets`` now runs in a process of its own, and the coverage build
compiles.

The sign-off's design, bench and coverage checks pass on the repaired RTL
(a scratch checkout of a7c93ec's contents). As runs of their own on the
repaired RTL the flood took 7,012 cycles (1.1 s) and the reserve phases
6,360 (1.0 s), and ``ahb_limits`` grew from 37,467 to 56,923 cycles (4.9 to
8.1 s). The sign-off notes 76 s for all twelve runs. The workload run gives
a lookup rate of 100.00% with no fill wait, and the interleave run 99.79%
with 0.028%. On seeds 1 to 9 with ``+rate_check`` (``make sim-seeds`` at 8bc7b02) all
18 runs pass, the lowest lookup rates being 99.58% (workload) and 99.79%
(interleave) and the highest fill wait 0.038%.

Layout
------

Only the top's RTL changed, so the bank's layout and views are those of
release 1.2 and the top was run again from synthesis to GDS. The first
repaired netlist (count 64) and the final one (count 256) were each read by
the sign-off's slack and electrical checks:

==================  =====================  ==========================  ================
top netlist         flow, setup / hold     sign-off setup / hold       electrical
==================  =====================  ==========================  ================
count 64            +32.4 / +9.3 ps        +41.5 / +7.6 ps             pass
count 256           +7.4 / +6.3 ps         +25.0 / +6.5 ps             pass
==================  =====================  ==========================  ================

The flow's worst setup path in the final layout runs from
``u_dirty_buffer.head`` to ``u_tracker.wb_read_bank``, which the repairs do
not touch.

Release run
-----------

The run is ``make -k signoff-bank SIGNOFF_FLAGS=--record``, then ``make -k
gds-top``, then ``make -k signoff-top SIGNOFF_FLAGS=--record`` with ``make
-k -j4 own-checks`` started beside it once the top's run had written its
netlist and parasitics, then ``make -k handoff check-handoff``, from a clean
checkout of 3bde203 beside the locked files, with HOME empty. It took 52
minutes, with CI running on four other cores. A first run at 9df0348 was
stopped after the bank's run failed the coverage check and the top's its
design check (section Bench on the repaired RTL).

=============================  ==================  ==================
figure                         ``tsf_bank``        ``torrent_sf``
=============================  ==================  ==================
verdict                        SIGNOFF OPEN        SIGNOFF OPEN
open                           goals (cell area)   goals (cell area),
                                                   levels
cell area                      3,692.9 um²         7,375.6 um²
power                          36.54 mW            165.96 mW
setup at ``SS_aged``           +55.3 ps            +25.0 ps
hold                           +8.1 ps             +6.5 ps (FF)
IR drop                        0.19%               0.70%
wire length                    208,078 um          534,430 um
synthesized / placed cells     16,667 / 22,000     28,864 / 46,469
mutants, all / control         29 of 30, 20 of 20  30 of 30, 19 of 20
coverage, lines / branches     100% / 99.5%        99.7% / 98.9%
=============================  ==================  ==================

The lines of the runs are in ``repairs_tsf_bank.txt``,
``repairs_torrent_sf.txt`` and ``repairs_handoff.txt``. The mutant
survivors are those of release 1.1.1. Of the project's own checks, flat
timing passes at every corner in both modes (worst hold +6.5 ps at FF,
where release 1.2 read -16.5 ps at SS on the top's input ``hn_req_valid``),
and the views agree with flat timing within 3.1 ps. The flat clock
insertion at ``SS_aged`` still fails, at 631.8 ps against 600 ps (skew 70.7
ps), latest at ``u_scheduler.slot_presence``. It was not worked on, because
the repairs add no other work. The hand-off checks pass, the top's view
arcs within 1.60 ps of its session and the bank's within 0.87 ps.

CI (``.ci/run`` with HOME empty, on a clean checkout of 3bde203, pinned to
four cores beside the release run) passed all four pieces in 1,819 s, with
the coverage check now in both function lanes. The bank's function checks
ended 1,092 s after their start and the top's 1,808 s, coverage passing
after 390 s and 425 s, beside the bench and the mutants. Alone and
unpinned, CI of a clean checkout of 92e92b6 passed all four pieces in
719 s.
