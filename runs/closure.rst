Closure runs
============

The RTL frozen again at commit 6d69133 was taken through ``make signoff``
from a clean checkout of commit 9d28ebd, with an empty build folder: both
levels from synthesis to GDS, the whole sign-off run of each, the own checks
and the hand-off. The bank's whole run gives SIGNOFF PASS and the top's
SIGNOFF OPEN, with one goal open::

    SIGNOFF PASS tsf_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_lookup_rate_pct: 98.99 (at least 99) [open: listed in tb/pending]
    SIGNOFF OPEN torrent_sf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv``, which the whole
runs of the same tree in another work tree had written with ``--record``, and
every figure repeated (``record``, 22 and 23 items).

==========================================  ===============  ===============
figure                                      tsf_bank         torrent_sf
==========================================  ===============  ===============
setup slack, worst corner (``SS_aged``)     +82.7 ps         +25.1 ps
hold slack, worst corner                    +12.4 ps         +6.1 ps
worst data slew (limit 110 ps)              95.6 ps          82.5 ps
synthesized cells                           13,776           27,560
placed cells                                21,881           44,933
die area (goal)                             16,456 (16,500)  97,925 (98,000)
static IR drop (limit)                      0.22% (0.6%)     0.75% (1.4%)
power at the workload                       41.3 mW          189.4 mW
mutants caught, all / control               29 of 30, 19     29 of 30, 18
                                            of 20            of 20
line and branch coverage                    100%, 99.0%      99.6%, 98.3%
==========================================  ===============  ===============

The workload run measures a sustained lookup rate of 98.99% against the
locked 99%, and 0.037% of 5,474 fills waited on a recall. The interleave run
measures 99.09%. The rate was attempted three ways, each measured with the
bench's home node acknowledging every read 4 to 30 cycles after the later of
its response and its ``hn_cmp``:

=====================================================  ========  ==========
attempt                                                workload  interleave
=====================================================  ========  ==========
eight line-matched waiting grants a bank               95.3%     95.1%
sixteen tag-indexed grants that follow their line,     98.24%    98.66%
20 pool entries
``hn_cmp`` at the read's own response, not two epochs  98.99%    99.09%
=====================================================  ========  ==========

The remaining stalls are reads that find their bank without a free grant,
because probing reads hold theirs until ``hn_cmp`` and the acknowledgement,
and order-window slots held by fills that wait on the pool of 20 entries. A
larger table or pool does not fit the outline goals of both levels (about
50 um² of bank cells were left, and the grants took 86). The goal stays open
in ``tb/pending`` under the three-attempt rule. The figures of other seeds
varied by about half a point (99.27% and 98.41% for the third attempt).

The own checks of the same layouts pass (``runs/own_checks.rst``). Not
repeated here: the protocol models (``make model``, 727 s, last run on the
model branch) and the bad-input cases of the own and hand-off checks.

Second closure run
------------------

After the bench round of ``runs/bench_mutants.rst`` (new tests for top
mutants 5 and 106, the gap check's bad input, and five more IR feed points on
the top's new edge strip), ``make signoff`` ran again from a fresh clone of
commit be18d6b with an empty build folder, in 59 minutes (13:28 to 14:27 UTC,
both levels to GDS, both whole sign-off runs, the own checks, the hand-off
and its checks; ``make`` exited 0)::

    SIGNOFF PASS tsf_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN torrent_sf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``, 22
and 23 items) and every figure repeated. The layouts are the same as those of
the first closure run: setup +82.7 / +25.1 ps, hold +12.4 / +6.1 ps, placed
cells 21,881 / 44,933. What moved is the top's mutants, now 30 of 30 and 19
of 20 (top 96 survives, listed), and the top's static drop, 0.748% with the
new feed points (0.75% before, to the digits reported). The bank's mutants
are 29 of 30 and 19 of 20 as before (27 and 96, listed).

The own checks repeated: flat setup +30.1 ps at ``SS_aged``, flat hold
+6.1 ps at ``FF``, views against flat -5.0 / +6.2 ps (``SS_aged``) and
-1.6 / +2.6 ps (``FF_aged``), flat skew 62.7 ps and insertion 572.5 ps at
``SS_aged``, every scan chain of both levels shifts, SLVT
1.6% and 0%, trunk 95.9% at the top. The hand-off checks passed.

The CI command ran from another fresh clone of be18d6b with an empty HOME:
``ci: 4 passed, 0 failed`` in 11.5 minutes.
