Bench on the design's sizes
===========================

The bench now takes every size that the specification lets the
implementation choose from the design's package: pool entries, the
high-water mark's limit and reset value, waiting grants, the grant tag's
width, the order number, window slots, the demand queue and the scan chains.
It checks their relations from the specification's formulas at the start of
every run and stops on a broken one. The RTL takes the same sizes from the
package, and at release 1.0's values its bank and top netlists are
byte-identical to those before the change (``tools/compare_rtl.py``,
reference e18b40b, both levels, and the equivalence checker proved both
equal as well).

Changes of the bench
--------------------

* Sizes from the package, with ``grant_tag_t`` of ``GRANT_TAG_BITS``. The
  link-down check of ``core_reset`` makes ``POOL_ENTRIES + 4`` sets urgent
  and must see a fill wait on a full pool.
* Size rules at the start of every run. ``make size-fault`` breaks one rule
  at a time in a copy of the package and passes only if the run stops on
  that rule. All eleven cases stopped with their rule's message.
* The stand-in top of the unknown-value check gained the ports that it
  lacked (``hn_rsp_error``, the grant tag and acknowledgement), so
  ``make xcheck-fault`` builds again. It had failed to build since the grant
  acknowledgement.
* ``pool_races`` pins the grant hold-off in each bank from an
  acknowledgement that the ports show (specification, section Grant). On a
  scratch copy of the RTL with bank mutant 96's change it failed in all four
  banks ("the lookup accepted at edge m + 20 ... was answered after 8
  cycles, expected 11"), and it passes on the RTL.
* ``ack_window`` holds waiting grant 8 at pool entry 16 in every bank under
  normal grants, and puts probing reads on the top four waiting grants with
  reads on the lowest four in the order window, in both orders (design
  review, case C3). The SnpInvalid check holds per core when the package
  says that the design joins reads (case C2), and per line as before when it
  does not.

Tests of release 1.1
--------------------

The bench also holds the tests that the plan of release 1.1 names
(specification, section Release 1.1 plan, Tests):

* A reference model of joined reads, active where the package sets
  ``JOINED_READS``. A read of a core outside an issued recall's presence may
  answer with ``hit``, that presence and ``hn_rsp_probe``. The line then
  holds the miss state of that core, the recall goes on, and the read's
  ``hn_cmp`` must follow every response and writeback of the recall. FILLS
  counts a joined read.
* ``recall_races``, where the design joins reads: a read of a holder that
  waits, two joins of a held recall (a line shared by two cores, and one
  held modified, with its writeback), each answered within 7 cycles, a
  lookup of another bank one cycle behind it within 7 cycles, FILLS and
  FILL_WAITS over the join, an Evict or WriteBack by an old holder with both
  presences, with the copy in the tags and moved into the pool, and a read
  of a holder after the join that waits. The recall's response is then let
  go at each offset from 10 cycles before to 30 after a read's acceptance,
  and every read answered with ``hn_rsp_probe`` must get ``hn_cmp`` within
  200 cycles of the completion.
* ``dirty_stall``, where the design joins reads: twenty reads join dirty
  recalls of bank 1 while the slice stalls, ``hn_req_ready`` stays low with
  its twenty waiting grants held, and every ``hn_cmp`` follows its
  writeback once the slice moves.
* ``ack_window``: in each bank, acknowledgements of entries ``ACK_ENTRIES``
  and ``2 ** ACK_BITS - 1`` must set ``STATUS.ack_error``, where the tag can
  name them. At release 1.0's sizes it sends none and says so.
* The pool may take up to 64 entries above the waiting grants, and
  ``make size-fault`` breaks that rule at 65.
* ``+rate_check`` holds the workload run to the rate and fill-wait goals, as
  the interleave run always is, and ``make sim-seeds`` runs both on seeds 1
  to 9 with it.

Two checks of release 1.0 were changed, because a design that joins reads
showed them racing the design rather than checking it. RECALLS is compared
with the recalls that the bench had seen when the snapshot was taken, not
when the nine counters had been read, since the sweep recalled eight lines
of ``hot_sets`` between the two (729 against 737). The tracker fill of
``recall_races`` keeps the sweep off until the mesh holds its responses,
because the sweep had recalled the filled sets during the quiet wait and
left 61 transactions open against the check's 100.

The new tests ran on the RTL of release 1.0 with the bench of commit 5bcaa58
(the four-state row with that of 667e7f3, which has the range test):

==============================  ==========================================
package                         result
==============================  ==========================================
release 1.0 (16, 20, 16)        12 of 12 runs pass. ``make sim-seeds``:
                                7 of 18 pass, as the candidate table of
                                the plan gives
20, 24, 16                      12 of 12 pass, workload 99.54%, interleave
                                99.62%
20, 24, 16, ``JOINED_READS``    10 of 12 pass. ``recall_races`` fails with
                                17 errors and ``dirty_stall`` with 21, on
                                the joined tests only
20, 24, 16, four-state          ``ack_window`` fails with an unknown
                                ``hn_req_ready`` six cycles after the
                                range test's acknowledgements
==============================  ==========================================

The failing lines are listed in ``tb/pending`` (rows bench_joined_reads,
bench_ack_tag_range and bench_rate_nine_seeds) until the RTL of release 1.1
passes them. A scratch implementation of the joined reads at 20 waiting
grants and 24 pool entries, kept outside the repository for the build part,
passes all twelve runs on the same bench and every one of the eighteen seed
runs, at 99.57 to 99.98% (workload) and 99.74 to 100.00% (interleave). On
its first runs it showed the two races above and an Evict of a copy in the
pool that left out the recall's presence, which the specification now
covers.

Release 1.0's figures
---------------------

The sign-off's function checks ran at both levels on commit ef2d3ca
(``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``),
against the second closure run (clean checkout of be18d6b):

==============================  =========================  =========================
figure                          second closure run         bench on the sizes
==============================  =========================  =========================
workload lookup rate            98.99%                     98.99%
workload fill wait              0.037% of 5,474 fills      0.037% of 5,474 fills
dirty responses, occupancy      20.4%, 76.1%               20.4%, 76.1%
interleave lookup rate          99.09%                     99.09%
interleave fill wait            0.028% of 3,618 fills      0.028% of 3,618 fills
runs                            12 of 12 BENCH PASS        12 of 12 BENCH PASS
bank mutants, all and control   29 of 30, 19 of 20         29 of 30, 20 of 20
top mutants, all and control    30 of 30, 19 of 20         30 of 30, 19 of 20
bank lines, branches            100%, 99.02% (203 of 205)  100%, 99.51% (204 of 205)
top lines, branches             99.57% (1,374 of 1,380),   99.57% (1,375 of 1,381),
                                98.27% (568 of 578)        98.44% (569 of 578)
==============================  =========================  =========================

The function checks ran again on commit 5bcaa58, with the tests of release
1.1, and gave every figure, verdict, mutant count and coverage figure of
the right-hand column. Against the logs of commit fd0d0dc, which has the
joined-read tests but not the change of the tracker fill, eleven of the
twelve logs are unchanged, and ``recall_races`` differs in the tracker
fill's count (124 open transactions against 108), one nomination and one
recall fewer after it, and its length (45,807 cycles against 45,963).

On commit ef2d3ca, eleven of the twelve run logs were identical line for
line to those before the size change, apart from the simulator's closing lines of wall time. The
``pool_races`` and ``ack_window`` logs differ only in the tests appended at
their end and in their closing summaries. Bank mutant 96 is now caught. The
RTL change moved the draw at the top, where mutant 6 (the OR of waiting
grant 8 into ``held[16]`` of bank 2) survived on a first run of the changed
RTL with 29 of 30. The test of waiting grant 8 at pool entry 16 catches it
("SnpInvalid of line a202009840 to core 20 while core 20's ReadShared of it
... awaits its acknowledgement"). Top mutant 96 and bank mutant 27 survive
as before and stay listed.

Other sizes
-----------

The twelve runs were built and run with scratch packages. At 20 waiting
grants and 24 pool entries every run passes, with a workload rate of 99.54%
and an interleave rate of 99.62%. At 24 pool entries alone every run passes.
At 32 and at 17 pool entries, at 12 waiting grants and at 8 window slots the
interleave run's own 99% check fails, on the design's rate, and at 17 pool
entries and 12 grants the tracker fill of ``recall_races`` reaches 66 and 83
open transactions against its 100. The workload and interleave runs of the
six candidate sizes ran on nine seeds each with the stall monitor (run record
of the lookup stalls, section Candidate sizes), with no error but the runs'
own rate checks.

Not run
-------

The four-state runs of all twelve tests pass at release 1.0's sizes,
``recall_races`` with the bench of 5bcaa58 and the other eleven with that of
fd0d0dc, whose tests of those runs are the same. The joined-read
tests have not run in the four-state simulator with ``JOINED_READS`` at 1.
The netlist simulations of the sign-off (gatesim) were not run on this
bench. The progress bound of 200 cycles for a joined read's ``hn_cmp`` and
the waits of 30 and 60 cycles in the joined tests are the bench's own
choices, since the specification gives no bound. The join sweep assumes
that the mesh drives a released response in the next cycle, which holds
while nothing else is in flight. A reserved opcode on a joined line is
checked by the model against the copy's presence alone, and no test
reaches it.
