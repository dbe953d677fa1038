Bench on the RTL of release 1.1
===============================

The RTL of release 1.1 (20 waiting grants, 24 pool entries, 7-bit grant
tags and joined reads, ``JOINED_READS`` = 1) ran on the locked bench of
release 1.1 at commit b615663. The RTL has not changed since, so the figures
hold for the later commits.

Runs
----

==============================  =============================================
run                             result
==============================  =============================================
``make sim``, two-state         12 of 12 BENCH PASS, workload 99.57%, fill
                                wait 0.038% of 5,323 fills, interleave
                                99.98%, fill wait 0% of 3,599 fills
``make sim-poppy``, four-state  12 of 12 BENCH PASS, with the same figures
``make sim-seeds``              18 of 18 pass
joined reads                    114 in ``recall_races`` (every offset from
                                -10 to 0 joins, 1 to 30 fill), 26 in
                                ``dirty_stall``, whose 20 joins got their
                                ``hn_cmp`` within 109 cycles of the slice
                                taking writebacks again
acknowledgement range test      entries 20 and 31 of each bank queued and
                                dropped with ``STATUS.ack_error``
==============================  =============================================

The rows ``bench_joined_reads``, ``bench_ack_tag_range`` and
``bench_rate_nine_seeds`` left ``tb/pending`` with these runs, and so did the
lookup rate goal of release 1.0.

Rate on nine seeds
------------------

``make sim-seeds`` and the stall script (``scripts/lookup_stalls.py``, run
record of the lookup stalls) on the same RTL:

====  ==================  ==================  ==================  ==================
seed  workload rate (%)   workload fill       interleave rate     interleave fill
                          wait (%)            (%)                 wait (%)
====  ==================  ==================  ==================  ==================
1     99.57               0.038               99.98               0.000
2     99.70               0.036               99.94               0.000
3     99.73               0.038               99.89               0.000
4     99.87               0.018               99.96               0.054
5     99.98               0.000               99.74               0.027
6     99.94               0.000               99.74               0.028
7     99.82               0.019               100.00              0.000
8     99.95               0.000               99.91               0.027
9     99.98               0.000               99.77               0.028
====  ==================  ==================  ==================  ==================

The stalled cycles over the nine seeds, by the ingress term that failed
(failed / failed alone):

==========  =========  ======  =========  ==========  =====  =======  =====
run         grant      credit  window     bank_ready  total  demand   link
==========  =========  ======  =========  ==========  =====  =======  =====
workload    190 / 190  0 / 0   144 / 144  0 / 0       0 / 0  16 / 16  0 / 0
interleave  80 / 78    0 / 0   72 / 70    0 / 0       0 / 0  19 / 19  0 / 0
==========  =========  ======  =========  ==========  =====  =======  =====

Against release 1.0 (2,051 and 2,059 stalled cycles), the stalls fell to 350
and 169. The grant count fails in 190 and 80 cycles, below the 284 and 229
that 20 grants gave without joins, and the window term keeps 144 and 72
cycles, which the head waits of reads of a recall's own cores leave. The
most grants in use at once in a bank is 20, reached on three of the nine
workload seeds.

The stall monitor counted a joined read's response as a plain one, since
the bank's ``rsp_probe`` is clear for it, and reported its timeline as
broken on 14 of the 18 runs. The monitor's binding now takes
``rsp_probe | rsp_joined``, as the order window does.

Function checks
---------------

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` at both
levels on commit b615663, against release 1.0:

=============================  ==========================  ==========================
figure                         release 1.0                 release 1.1
=============================  ==========================  ==========================
bank mutants, all and control  29 of 30, 20 of 20          26 of 30, 19 of 20
top mutants, all and control   30 of 30, 19 of 20          27 of 30, 18 of 20 (one
                                                           set aside)
bank lines, branches           100%, 99.51% (204 of 205)   100%, 99.54% (217 of 218)
top lines, branches            99.57%, 98.44%              99.59% (1,448 of 1,454),
                                                           98.67% (593 of 601)
=============================  ==========================  ==========================

Coverage is at least release 1.0's. The mutants are below it. The new logic
moved the draw, and four of the survivors lie in the joined-read logic
(bank 14, 103, top 98) or in the pool count (bank 19). Each survivor is
listed in ``tb/pending`` with its line and the reason that the bench misses
it, found by reading the RTL, not by tracing the runs. The bench is locked
for this release, so none got a better test. Bank mutant 27 and top mutant
100 (96 before the draw moved) are release 1.0's survivors.

The branch that no run reaches in the bank is the clamp of ``HIGH_WATER`` to
its limit of 20 (``tsf_victim_pool.sv``, line 469), since the bench writes
no larger value.

Not run
-------

The bank's and top's netlist simulations (gatesim) ran only inside the whole
sign-off runs. The message model's joined configurations are recorded in
the specification, section Protocol models.
