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

Eleven of the twelve run logs are identical line for line to those before
the change, apart from the simulator's closing lines of wall time. The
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

The four-state runs were repeated after the size change (twelve of twelve
pass) but not after the tests of ``ack_window``. The netlist simulations of
the sign-off (gatesim) were not run on this bench. The per-core SnpInvalid
check has not run with ``JOINED_READS`` at 1, because no RTL joins reads
yet. The tracker fill of ``recall_races`` is fragile at some pool sizes, as
above, and was not changed.
