Lookup stalls in the workload and interleave runs
=================================================

The home node's lookup port takes a request only in a cycle in which
``hn_req_ready`` is high. The ingress registers that bit from seven terms of
the cycle before (specification, section Lookup ingress and order window):
each bank's grant count, each bank's lookup credit, each bank's window
slots, the window total, the demand-queue rule, ``bank_ready`` and the link.
Release 1.0 measured 98.99% in the workload run on the sign-off seed against
the 99% goal. This record gives, for seeds 1 to 9 of the workload and
interleave runs, which term held the port low, how full the resources behind
the terms were, and how long a read holds its waiting grant. The RTL and the
bench are those of e18b40b, which is release 1.0 with the sizes gathered in
the package and their values unchanged.

Method
------

The monitor ``tests/stalls/tsf_stall_monitor.sv`` is bound into
``torrent_sf`` by ``tests/stalls/tsf_stall_bind.sv`` in a scratch build
only, and takes every size from the design's package. It counts only while
the bench's ``counting`` flag is set, which marks the bench's own measuring
window, and it samples at the rising edge as the bench's driver does. A
cycle is stalled exactly when the driver counts it offered and not accepted
(``hn_req_valid`` high, ``hn_req_ready`` low). The stall is classed by the
terms registered one cycle earlier, from which ``hn_req_ready`` was
registered. A term is counted as failed in every stalled cycle in which it
was low, and as alone where it was the only low term of every term and bank.
The monitor also counts the cycles in which ``hn_req_ready`` differs from the
registered ``ready_next``. There were none in any run.

A waiting grant is followed from the edge at which its valid bit is set (the
update that applies the read) to the edge at which it is cleared (the free).
Its response is the ``hn_rsp_valid`` that carries its tag with the order
window's read flag, its completion is the ``hn_cmp_valid`` of its line and
core, and its acknowledgement is ``hn_ack_valid`` with its tag at the port.
Only reads taken inside the window are counted, and each is followed to its
free after the window closes. The bank's response is registered at the same
edge as the update, so the update-to-response time is the read's time in the
order window.

The script ``scripts/lookup_stalls.py`` writes the bench's file list with
make, appends the monitor, builds the bench with the bench's own build step
into ``build/stalls/``, runs both runs on every seed four at a time, and
prints its tables in reStructuredText. ``--package FILE`` builds with another
package in place of the design's own, and ``--out`` keeps such a build apart.
The figures below come from this command at d3414bc::

    scripts/lookup_stalls.py --goal-miss-ok > build/stalls/report.rst

The interleave run checks its own 99% goal, and seven of the nine seeds fail
that check with ``BENCH FAIL`` and the single error ``lookup rate ... is below
99%``. Without ``--goal-miss-ok`` the script fails on those runs. With it, a
run whose only errors are the bench's own rate and fill-wait checks is
reported and marked, and a run with any other error still fails.

Percentiles are nearest rank, so p99 is the smallest value that at least 99%
of the samples do not exceed. Occupancies are sampled once a cycle over the
window (23,999 cycles in the workload run and 15,999 in the interleave run
on each seed).

Checks of the script
--------------------

For every log the script requires ``BENCH PASS`` as the last line of the
bench, every expected line of the monitor and of the bench, the monitor's
offered and accepted cycles equal to the bench's ``window N cycles: offered
X, accepted Y`` line, its stalled cycles equal to ``X - Y``, the stall
stretches and head waits adding up to their totals, every occupancy counted
in every cycle, the order window's retirements adding up (below), and every
waiting grant followed through update, response, acknowledgement and free.
It was seen to fail once on each of the bad inputs below. All but the last
are copies of the logs in ``build/stalls_bad/``, read with ``--logs-only``.

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - ``interleave_seed4.log`` removed
     - ``interleave_seed4.log: [Errno 2] No such file or directory``
   * - ``stalled 252`` made ``stalled 251`` in the monitor's totals line
     - ``workload_seed2.log: 251 stalled cycles against offered less accepted 252``
   * - ``failed`` misspelt in one cause line
     - ``workload_seed1.log: line not understood: 'stalls cause window bank 3 faild 40 ...'``
   * - one hold histogram line deleted
     - ``workload_seed9.log: missing lines: interval hold bank 2 probe 1``
   * - a second, other error added to a run that fails its goal
     - ``interleave_seed5.log: the run fails on more than its own goal checks``
   * - the real logs without ``--goal-miss-ok``
     - ``interleave_seed8.log: the run does not end with BENCH PASS``
   * - a package with a syntax error, given to ``--package``
     - ``the build failed: %Error: .../tsf_pkg.sv:37:32: syntax error, unexpected ';'``

Every case exits with status 1. The unchanged copies pass.

Lookup rate and stalled cycles
------------------------------

Each entry of a term gives the stalled cycles in which the term failed,
then those in which it failed alone. The lookup credits, the window total,
``bank_ready`` and the link never failed in a stalled cycle of any run.
Head waits are explained under Order window head.

Workload run:

====  ========  =========  =======  ===========  =========  =======  ===================
seed  rate (%)  fill wait  stalled  grant        window     demand   head waits > 16
                (%)                                                  cycles (cycles)
====  ========  =========  =======  ===========  =========  =======  ===================
1     98.99     0.037      242      209 / 200    40 / 32    2 / 1    103
2     98.95     0.037      252      220 / 220    31 / 31    1 / 1    78
3     99.45     0.018      131      131 / 131    0 / 0      0 / 0    0
4     99.35     0.000      157      155 / 155    0 / 0      2 / 2    0
5     98.22     0.095      426      309 / 280    146 / 117  0 / 0    324
6     99.45     0.000      131      130 / 130    0 / 0      1 / 1    0
7     99.37     0.019      151      113 / 113    38 / 38    0 / 0    75
8     98.49     0.074      363      285 / 285    78 / 78    0 / 0    204
9     99.17     0.019      198      157 / 150    48 / 41    0 / 0    73
all   99.05                2,051    1709 / 1664  381 / 337  6 / 5    857
====  ========  =========  =======  ===========  =========  =======  ===================

Interleave run (``FAIL`` marks the seeds on which the bench's own 99% check
failed):

====  ========  =========  =======  ===========  =========  =======  ===================  =====
seed  rate (%)  fill wait  stalled  grant        window     demand   head waits > 16      bench
                (%)                                                  cycles (cycles)
====  ========  =========  =======  ===========  =========  =======  ===================  =====
1     99.09     0.028      145      124 / 124    21 / 21    0 / 0    45                   PASS
2     98.46     0.055      246      139 / 139    107 / 107  0 / 0    171                  FAIL
3     98.86     0.055      182      159 / 158    24 / 23    0 / 0    60                   FAIL
4     98.94     0.028      170      167 / 153    14 / 0     3 / 3    60                   FAIL
5     97.59     0.111      386      258 / 257    127 / 126  2 / 2    290                  FAIL
6     98.32     0.086      268      154 / 154    114 / 114  0 / 0    196                  FAIL
7     98.17     0.085      292      174 / 174    117 / 117  1 / 1    181                  FAIL
8     98.46     0.028      247      176 / 176    71 / 71    0 / 0    99                   FAIL
9     99.23     0.027      123      123 / 123    0 / 0      0 / 0    26                   PASS
all   98.57                2,059    1474 / 1458  595 / 579  6 / 6    1,128
====  ========  =========  =======  ===========  =========  =======  ===================  =====

In every run the monitor's stalled cycles equal the bench's offered less
accepted cycles. Over all seeds the bench offered a lookup in every cycle of
the window. The fill wait of every run is below 1%.

Stalled cycles by bank and term over all seeds, failed / alone:

==========  ======  =========  =========  =========  =========
run         term    bank 0     bank 1     bank 2     bank 3
==========  ======  =========  =========  =========  =========
workload    grant   393 / 364  344 / 344  531 / 531  441 / 425
workload    window  182 / 153  76 / 76    69 / 69    54 / 39
interleave  grant   383 / 382  445 / 431  391 / 390  255 / 255
interleave  window  156 / 155  207 / 193  187 / 186  45 / 45
==========  ======  =========  =========  =========  =========

Stalls come in short stretches. Over all seeds of the workload run there were
611 stretches, of which 495 lasted four cycles or less and 6 more than 32
cycles (the longest 60). The interleave run had 493, with 375 of four cycles
or less and 9 longer than 32 (the longest 72).

Occupancy
---------

Mean / p99 / maximum over the window, all seeds of each run. The grant count
in use is ``ACK_ENTRIES`` less the ingress's grant count, so it also holds
the reads accepted and not yet applied.

=====================  ====  ==========  =================  =================  =================  =================
quantity               size  run         bank 0             bank 1             bank 2             bank 3
=====================  ====  ==========  =================  =================  =================  =================
waiting grants valid   16    workload    6.50 / 13 / 16     6.60 / 12 / 16     6.66 / 13 / 16     6.60 / 13 / 16
                             interleave  6.65 / 13 / 16     6.66 / 13 / 16     6.69 / 13 / 16     6.56 / 12 / 16
grant count in use     16    workload    7.65 / 14 / 16     7.76 / 14 / 16     7.84 / 14 / 16     7.76 / 14 / 16
                             interleave  7.81 / 14 / 16     7.82 / 15 / 16     7.85 / 14 / 16     7.71 / 14 / 16
window slots in use    16    workload    2.67 / 8 / 16      2.70 / 8 / 16      2.70 / 8 / 16      2.68 / 8 / 16
                             interleave  2.77 / 9 / 16      2.76 / 9 / 16      2.77 / 9 / 16      2.73 / 9 / 16
pool entries in use    20    workload    1.59 / 6 / 9       1.67 / 6 / 10      1.68 / 6 / 11      1.67 / 6 / 10
                             interleave  1.61 / 6 / 10      1.54 / 5 / 8       1.53 / 6 / 11      1.52 / 6 / 9
=====================  ====  ==========  =================  =================  =================  =================

For the shared resources:

=====================================  ====  ==================  ==================
quantity                               size  workload            interleave
=====================================  ====  ==================  ==================
window total                           64    10.75 / 27 / 56     11.03 / 36 / 53
demand queue                           12    0.22 / 2 / 7        0.21 / 2 / 6
demand queue plus reads at the banks   11    4.86 / 7 / 11       4.85 / 7 / 11
=====================================  ====  ==================  ==================

The pool never filled (11 of 20 at most), no fill waited on a full pool and
``nom_urgent`` was never raised in any window. A bank's grant count had at
most one grant left in 0.18% to 2.13% of the cycles (by bank and seed, both
runs) and none left in 0.03% to 0.56%. The grant count in use per seed (the
script's own table) ranges over 7.35 to 8.47 in mean and 13 to 15 at p99 by
bank, and reaches 16 on every bank of every seed.

Waiting grant holds and read arrivals
-------------------------------------

Hold in cycles, mean / p99 / maximum:

====  =================  =================  =================  =================
seed  workload, not      workload, probing  interleave, not    interleave,
      probing                               probing            probing
====  =================  =================  =================  =================
1     28.11 / 50 / 116   88.49 / 131 / 178  27.52 / 46 / 84    87.38 / 123 / 151
2     27.38 / 44 / 88    89.47 / 132 / 191  27.69 / 54 / 138   88.36 / 133 / 160
3     27.21 / 42 / 46    88.89 / 129 / 154  27.61 / 44 / 104   87.89 / 126 / 154
4     27.12 / 42 / 46    88.12 / 132 / 175  27.71 / 44 / 98    90.43 / 138 / 160
5     29.20 / 68 / 130   88.11 / 131 / 159  29.71 / 92 / 115   87.26 / 126 / 142
6     27.27 / 42 / 45    88.00 / 128 / 168  29.17 / 68 / 126   87.85 / 126 / 152
7     27.57 / 44 / 113   88.12 / 128 / 158  28.09 / 51 / 137   89.85 / 142 / 165
8     28.01 / 55 / 115   88.33 / 128 / 148  27.59 / 47 / 139   89.58 / 142 / 189
9     27.62 / 44 / 113   89.20 / 142 / 183  27.14 / 42 / 69    88.15 / 132 / 169
all   27.72 / 47 / 130   88.53 / 132 / 191  28.02 / 53 / 139   88.56 / 133 / 189
====  =================  =================  =================  =================

Over all seeds 139,696 reads without probes and 20,572 probing reads (12.8%)
were followed in the workload run, and 92,601 and 13,884 (13.0%) in the
interleave run. The parts of the hold, all seeds:

==============================  ===========  =================  =================
interval                        reads        workload           interleave
==============================  ===========  =================  =================
update to response              not probing  5.58 / 21 / 95     5.93 / 28 / 105
update to response              probing      5.62 / 22 / 95     5.96 / 27 / 105
response to acknowledgement     not probing  19.14 / 33 / 39    19.09 / 33 / 39
response to acknowledgement     probing      79.91 / 124 / 183  79.60 / 124 / 182
response to ``hn_cmp``          probing      61.05 / 102 / 154  60.71 / 103 / 161
``hn_cmp`` to acknowledgement   probing      18.85 / 33 / 40    18.89 / 33 / 38
acknowledgement to free         both         3.00 / 3 / 3       3.00 / 3 / 3
==============================  ===========  =================  =================

The bench's home node acknowledges a read 4 to 30 cycles after the later of
its response and its ``hn_cmp``, one acknowledgement a cycle. A probing read
holds its grant about 60 cycles longer than the others, and that time is the
snoop round trip to ``hn_cmp``. Reads were accepted at 0.183 to 0.187 a cycle
per bank over all seeds (0.175 to 0.198 by bank and seed), about 0.74 a
cycle in all.

Order window head
-----------------

The order window releases one response a cycle in request order, and the
bench offers one lookup a cycle. Each cycle in which the window holds a
response but its head has not come back is lost for good, because the window
can afterwards release no faster than lookups arrive. The script checks the
window's own accounting in every run: retired, empty and head-waiting cycles
add up to the window's cycles, and accepted less retired lookups equal the
change of the window total over the window. With every cycle offered, the
stalled cycles are therefore the head-waiting and empty cycles less the
responses that the window holds more at its end than at its start.

Short head waits, of 1 to 9 cycles and so about as long as the pipeline, are
what stalls of the port leave behind, because the lookups not taken in a
stall are missing from the window a pipeline's length later. Waits longer
than 16 cycles (26 to 99 cycles) each come with a fill that waits on a
recall: the workload runs had 15 such waits and 16 fill waits, the
interleave runs 16 and 18, and no seed had more long waits than fill waits.
Their cycles were 0.40% of the workload window and 0.78% of the interleave
window over all seeds. By seed they were:

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
run         1     2     3     4     5     6     7     8     9
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
workload    0.43  0.33  0.00  0.00  1.35  0.00  0.31  0.85  0.30
interleave  0.28  1.07  0.38  0.38  1.81  1.23  1.13  0.62  0.16
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====

(% of the window's cycles.) Of the window-term stalls, 318 of 381 (workload)
and 523 of 595 (interleave) fell in cycles with a parked lookup in some bank.

Cause
-----

The grant count is the main limit. It failed in 83% of the stalled cycles of
the workload run and in 72% of those of the interleave run, almost always
alone, on every bank in similar shares. Little's law accounts for its mean
exactly. At 0.185 reads a cycle and a mean hold of 35.4 to 36.1 cycles, a
bank has 6.5 to 6.7 grants valid, as measured. The ingress's count adds the
reads accepted and not yet applied and the cycle from free to count, 6.3
cycles a read from the same law, which gives the measured 7.65 to 7.86 in
use. The hold is a mix of reads without probes (27.7 cycles, which is the order
window's 5.6 and the home node's 19.1 and the 3 to the free) and probing
reads (88.5 cycles, 61 of them waiting for ``hn_cmp``).

The tail follows from the same figures. Reads arrive at most one a cycle,
each holding for a draw from the measured hold distribution, so the count in
use is a sum of independent Bernoulli terms, one for each age ``a`` with
probability ``rate x P(hold > a)``. Its mean is Little's ``rate x hold``, and
its spread is a little below that of a Poisson count of the same mean
(variance 6.6 to 7.1 against a mean of 7.65 to 7.86 measured). This model,
built from each run's measured rate and holds alone, matches the measured
tail up to the size:

==========  ====  ====================  ====================  ====================
run         bank  P(>=14) %             P(>=15) %             P(>=16) %
                  measured / model      measured / model      measured / model
==========  ====  ====================  ====================  ====================
workload    0     1.69 / 1.65           0.67 / 0.69           0.18 / 0.27
workload    1     1.74 / 1.86           0.70 / 0.80           0.16 / 0.31
workload    2     2.12 / 2.02           0.88 / 0.87           0.25 / 0.35
workload    3     1.81 / 1.86           0.74 / 0.80           0.20 / 0.32
interleave  0     2.17 / 1.98           0.91 / 0.85           0.27 / 0.34
interleave  1     2.29 / 1.99           1.00 / 0.86           0.31 / 0.34
interleave  2     2.37 / 2.07           0.96 / 0.90           0.27 / 0.36
interleave  3     1.60 / 1.77           0.62 / 0.76           0.18 / 0.30
==========  ====  ====================  ====================  ====================

At 16 the measured count stops, while the model goes on, so the model
overstates the cycles at the size. A copy of the package with
``ACK_ENTRIES`` = 15 was run at the same commit with::

    scripts/lookup_stalls.py --package build/stalls_ack15/tsf_pkg.sv --out build/stalls_ack15 --goal-miss-ok

It measured the grant term in 1.46% and 1.36% of the cycles of the workload
and interleave runs (rates 98.41% and 98.54% over all seeds), against 2.45%
and 2.38% from that run's own model. At 16 the figures are 0.79% and 1.02%
against 1.25% and 1.34%. The model is taken
below as an upper bound for larger counts.

The order window is the second limit. A fill that waits on a recall holds
the head of the order for 26 to 99 cycles, while lookups of every bank go on
entering the window. At 0.25 lookups a bank a cycle and 2.7 slots in use on
average, a bank's 16 slots fill about 53 cycles into the wait, and the window
term then stalls the port until the head returns. The backlog that the wait
leaves drains only in cycles in which no lookup is taken, so a wait costs
about its own length in stalled cycles. Part of that cost is paid in the
window term, and part in grant-term stalls that happen while the backlog is
still in the window. The fill-wait figure stays under 1% on every seed
(0 to 5 fills waited in a window), but each wait is long enough to matter.
Seed 5 of both runs is the worst because it had the most waits, with 324 and
290 cycles of them.

The pool, the demand queue and the lookup credits do not limit. The pool was
never more than 11 of 20 entries full and never held up a fill. The demand
rule failed in 6 cycles in each run over all seeds, and the credits never.

Sizes against the goal
----------------------

The goal allows 1% of the offered cycles to stall, across every term and
bank together. The hold model gives the share of cycles in which some bank's
grant count would be used up, summed over the four banks, at the measured
rates and holds:

=======  ===================  ===================
entries  workload, all seeds  interleave, all
         / worst seed (%)     seeds / worst seed
                              (%)
=======  ===================  ===================
16       1.249 / 1.535        1.342 / 1.746
17       0.457 / 0.576        0.496 / 0.666
18       0.155 / 0.201        0.170 / 0.237
19       0.049 / 0.065        0.054 / 0.079
20       0.014 / 0.020        0.016 / 0.025
21       0.004 / 0.006        0.004 / 0.007
=======  ===================  ===================

So 18 grants a bank keep the grant term under 0.24% of cycles on every seed
of both runs, and 20 under 0.03%. An entry count above 16 needs a fifth bit
of the entry in the grant tag (``GRANT_TAG_BITS`` = 7), which widens
``hn_rsp_tag`` and ``hn_ack_tag`` by one bit. The count must also stay below
the pool's (specification, section Grant acknowledgement), so 20 entries
need at least 21 pool entries.

No window size brings the order window's share under the goal on its own.
While the port is offered a lookup every cycle, the head waits are lost
whatever the window holds, and they alone took more than 1% of the window on
workload seed 5 (1.35%) and on interleave seeds 2, 5, 6 and 7 (1.07% to
1.81%). A deeper window only lets their cost wait for grant-term stalls to
absorb it, and those become too few once the grant count grows, or it carries
the cost past the end of the measuring window. To ride out one wait of ``T`` cycles without a window-term
stall, a bank needs about 2.7 + 0.25 ``T`` slots and the whole window about
``T`` + 11, which is 28 a bank and 110 in all for the longest wait measured
(99 cycles). With 18 grants (or 20) and the head waits as measured, the
stall would stay under 1% only on the seeds whose head-wait share is below
about 0.76% (or 0.97%). These are seven (or eight) of the nine workload seeds
and five of the nine interleave seeds, an estimate that leaves out the short
waits that the remaining grant stalls bring. The long waits are rare (0 to 5
a seed) and move between seeds whenever anything changes the course of a
run. The run with 15 grants had 0.29% of its cycles in them in both runs,
against 0.40% and 0.78% here.

The pool at 20 entries, the demand queue at 12 and the lookup credits at 8
keep their own stalls at or near zero, with the pool's maximum of 11 and the
demand rule's 11 of 11.

Not measured
------------

* Candidate sizes above 16 grants or 16 window slots were not run. The RTL
  takes neither from the package beyond the present values yet (the entry
  index is 4 bits and the order number 6 bits), so their figures above are
  estimates from the model and from Little's law. Only 15 grants were run,
  as a check of the model and of ``--package``.
* How a deeper window would share a head wait's cost between the window and
  grant terms, and how much of it would fall past the end of the measuring
  window, was not simulated.
* The reason each fill waited was not split in these runs. It is split
  under Parked lookups and long head waits below.
* The model takes holds as independent of one another. The waits of the
  order window stretch every response behind them together, which shows as
  the update-to-response tail of 95 to 105 cycles.
* Only the bench's home node, with acknowledgements 4 to 30 cycles late, was
  measured, and only seeds 1 to 9 in the simulator's two-state runs.

Parked lookups and long head waits
----------------------------------

A ReadShared, ReadUnique or CleanUnique that hits an issued pool entry parks
until that recall completes (specification, section Victim pool). A change
under study for the next release would apply such a read at once as a fill
of its line into its set, answer it at once with ``probe`` set, and give its
``hn_cmp`` when the recall completes, after any dirty writeback. It can be
allowed only where the reading core is not in the issued entry's presence. A
core that is a target of the recall holds a snoop of the line from its read's
response until the data (integration notes, section Home node), so it must
not be answered before it has answered its own SnpInvalid, and its read would
still park. Such a core is called a holder below. This section measures, on the 1.0 RTL, how often each kind of
park happens and how much of the order window's long head waits the change
would remove. The runs are those of the sections above, repeated at
ed88d6f with::

    scripts/lookup_stalls.py --goal-miss-ok > build/stalls/report.rst

Every table of the sections above came out the same at ed88d6f as at
d3414bc, byte for byte, and the run took 4 minutes 14 seconds on four
threads.

Following parks and head waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor now follows each bank's park queue. A lookup that parks takes
the queue's lowest free slot, a replay that parks again keeps its slot, and
the slot is freed by the update of the replay that answers the lookup. The
cause is read from the update stage's own terms at the first park:

* a read that hits an issued pool entry, split by the reading core's bit in
  the presence of the matched entry (the core is a holder or not),
* a lookup of a line that an earlier parked lookup holds, which also takes
  the cause of the oldest parked lookup of that line,
* a fill of a full set while no pool entry is free,
* anything else.

A lookup keeps the class of its first park, and a replay that parks again is
counted against that class. Its parked time runs from the update of its first
park to the update that answers it, and only lookups that first parked inside
the measuring window are counted, each followed to its answer.

For every head wait of the order window the monitor notes the head's bank
and slot at the wait's first cycle, and classes the wait by the lookup that
parked with that order number, if any, since it entered the window. A head
wait longer than 16 cycles is removable where its head lookup is a read that
hit an issued entry with its core not a holder, or a lookup parked behind
such a read. The whole wait is then counted as removed.

Checks of the new parts
~~~~~~~~~~~~~~~~~~~~~~~

The monitor requires its own slot records to equal the park queue's valid
bits in every cycle of the window and the head not to change during a wait,
and it reports any difference as a park error. The script requires no park
errors, one parked time for every park, the head waits by cause to add up to
the head wait histogram in count and cycles, the list of long waits to match
the histogram's waits longer than 16 cycles, and the reads that first parked
to equal the bench's ``fill waits`` (the fill-wait counter over the window).
All of these held in every run. Each new check was seen to fail once on a
copy of the logs in ``build/stalls_bad_parks/``, read with ``--logs-only``:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - ``stalls parks errors 0`` made 1
     - ``workload_seed3.log: 1 parks, replays or head waits do not follow the park queue``
   * - the 91-cycle long head wait line deleted
     - ``workload_seed5.log: long head waits [39, 43, 70, 81] against [39, 43, 70, 81, 91] in the head wait histogram``
   * - ``issued_holder`` misspelt in a park line
     - ``interleave_seed2.log: line not understood: 'stalls park issued_holdr parks 1 ...'``
   * - a park count 4 made 5
     - ``workload_seed5.log: 5 parks of cause issued_not_holder against 4 parked lengths``
   * - a head wait cause's cycles changed
     - ``interleave_seed6.log: head waits by cause do not add up to 52 waits of 263 cycles``
   * - the bench's ``fill waits 4`` made 3
     - ``workload_seed8.log: 4 reads parked against the bench's 3 fill waits``
   * - the ``full_pool`` park line deleted
     - ``interleave_seed7.log: missing lines: park full_pool``

Every case exits with status 1, and the unchanged copies pass. A scratch
build whose bind ties the replay flag low, so that every repark looks like a
new park, never prints its park lines, because the monitor waits for parks
that are never answered, and the script fails on seed 5 of both runs with
``missing lines: park_errors, park issued_not_holder, ...``.

Parks by cause
~~~~~~~~~~~~~~

Over all nine seeds (215,991 window cycles in the workload run and 143,991
in the interleave run) every park was a read that hit an issued pool entry.
No lookup parked behind another of its line, none on a full pool and none
for another cause. Parked cycles are mean / p99 / maximum.

=========================================  =====  ========  ===============  =====  ========  ================
cause                                      workload                          interleave
-----------------------------------------  --------------------------------  ---------------------------------
\                                          parks  a 1,000   parked cycles    parks  a 1,000   parked cycles
                                                  cycles                            cycles
=========================================  =====  ========  ===============  =====  ========  ================
read hits an issued entry, not a holder    11     0.051     65.91 / 93 / 93  12     0.083     81.33 / 104 / 104
read hits an issued entry, a holder        5      0.023     42.00 / 78 / 78  6      0.042     39.50 / 77 / 77
behind a parked lookup of its line         0      0         none             0      0         none
fill on a full pool                        0      0         none             0      0         none
other                                      0      0         none             0      0         none
=========================================  =====  ========  ===============  =====  ========  ================

A parked read replays whenever any pool entry frees, and finds its entry
still issued most times. The 16 workload parks replayed and parked again 18
times and the 18 interleave parks 22 times, always for the same cause.

Long head waits
~~~~~~~~~~~~~~~

Every parked read headed one head wait of the order window, and every head
wait longer than 16 cycles had a parked read at its head. The three parked
reads whose waits were shorter were holders' reads (one wait of 6 cycles in
the workload run, two of 13 cycles together in the interleave run). A long
head wait is 1 to 10 cycles shorter than its read's parked time, because the
read parks before it reaches the head. All 920 workload and 718 interleave
head waits whose head never parked were 16 cycles or shorter.

Head-wait cycles of the waits longer than 16 cycles, with their share of the
window's cycles in percent:

====  =====  ==========  =============  =====  ==========  =============
seed  workload                          interleave
----  --------------------------------  --------------------------------
\     waits  removable   not removable  waits  removable   not removable
====  =====  ==========  =============  =====  ==========  =============
1     2      75 (0.31)   28 (0.12)      1      0 (0.00)    45 (0.28)
2     2      78 (0.33)   0 (0.00)       2      99 (0.62)   72 (0.45)
3     0      0 (0.00)    0 (0.00)       1      60 (0.38)   0 (0.00)
4     0      0 (0.00)    0 (0.00)       1      60 (0.38)   0 (0.00)
5     5      281 (1.17)  43 (0.18)      4      290 (1.81)  0 (0.00)
6     0      0 (0.00)    0 (0.00)       3      140 (0.88)  56 (0.35)
7     1      75 (0.31)   0 (0.00)       2      181 (1.13)  0 (0.00)
8     4      168 (0.70)  36 (0.15)      1      99 (0.62)   0 (0.00)
9     1      0 (0.00)    73 (0.30)      1      0 (0.00)    26 (0.16)
all   15     677 (0.31)  180 (0.08)     16     929 (0.65)  199 (0.14)
====  =====  ==========  =============  =====  ==========  =============

The change would remove 79% of the long head-wait cycles of the workload run
and 82% of those of the interleave run. The rest are reads of a core that is
itself a target of the recall, 4 waits in each run of 26 to 73 cycles. The
script lists every long wait with its bank and parked time.

Lookup rate estimate
~~~~~~~~~~~~~~~~~~~~

The rates below are an estimate from the figures of the 1.0 RTL, not a run
of the change. They take cycles off the measured stalled cycles of each run
and give ``(offered - stalled) / offered``. "Less grant" takes off the
stalled cycles in which the grant count was the only failing term, and "less
both" also the removable head-wait cycles. Where fewer than zero stalled
cycles are left, the rate is shown as 100.00 with the cycles left in
parentheses.

The plain subtraction counts some cycles twice. A long head wait costs about
its own length in stalled cycles, but part of that cost is paid in grant-term
stalls while its backlog drains (section Cause), and those stalls are
already among the grant-alone cycles. The "bounded" columns therefore keep,
as a floor, the long head-wait cycles that the change leaves. Each of them is
lost whatever term then stalls the port, because the window releases one
response a cycle and the bench offers one lookup a cycle. The stalled cycles
left are the larger of ``stalled - grant alone`` and all long head-wait
cycles for "bounded, less grant", and the larger of ``stalled - grant alone -
removable`` and the long head-wait cycles not removable for "bounded, less
both". The floor leaves out the short head waits that the remaining stalls
bring, and a backlog that a wait carries past the end of the window.

Workload run, rates in percent:

====  =======  ===========  =========  ========  ==========  =============  ===================  ==================
seed  stalled  grant alone  removable  measured  less grant  less both      bounded, less grant  bounded, less both
====  =======  ===========  =========  ========  ==========  =============  ===================  ==================
1     242      200          75         98.99     99.82       100.00 (-33)   99.57                99.88
2     252      220          78         98.95     99.87       100.00 (-46)   99.67                100.00
3     131      131          0          99.45     100.00      100.00         100.00               100.00
4     157      155          0          99.35     99.99       99.99          99.99                99.99
5     426      280          281        98.22     99.39       100.00 (-135)  98.65                99.82
6     131      130          0          99.45     100.00      100.00         100.00               100.00
7     151      113          75         99.37     99.84       100.00 (-37)   99.69                100.00
8     363      285          168        98.49     99.67       100.00 (-90)   99.15                99.85
9     198      150          0          99.17     99.80       99.80          99.70                99.70
all   2051     1664         677        99.05     99.82       100.00 (-290)  99.60                99.92
====  =======  ===========  =========  ========  ==========  =============  ===================  ==================

Interleave run, rates in percent:

====  =======  ===========  =========  ========  ==========  =============  ===================  ==================
seed  stalled  grant alone  removable  measured  less grant  less both      bounded, less grant  bounded, less both
====  =======  ===========  =========  ========  ==========  =============  ===================  ==================
1     145      124          0          99.09     99.87       99.87          99.72                99.72
2     246      139          99         98.46     99.33       99.95          98.93                99.55
3     182      158          60         98.86     99.85       100.00 (-36)   99.62                100.00
4     170      153          60         98.94     99.89       100.00 (-43)   99.62                100.00
5     386      257          290        97.59     99.19       100.00 (-161)  98.19                100.00
6     268      154          140        98.32     99.29       100.00 (-26)   98.77                99.65
7     292      174          181        98.17     99.26       100.00 (-63)   98.87                100.00
8     247      176          99         98.46     99.56       100.00 (-28)   99.38                100.00
9     123      123          0          99.23     100.00      100.00         99.84                99.84
all   2059     1458         929        98.57     99.58       100.00 (-328)  99.22                99.86
====  =======  ===========  =========  ========  ==========  =============  ===================  ==================

With only the grant stalls removed, the bounded rate stays below 99% on
workload seed 5 (98.65%) and on interleave seeds 2, 5, 6 and 7 (98.19% to
98.93%), which are the seed runs whose long head waits alone took more than
1% of the window. With the removable waits also gone, the bounded rate is
99.55% or more on every seed of both runs. The lowest are interleave seed 2
(99.55%), interleave seed 6 (99.65%) and workload seed 9 (99.70%), each held
by a holder's wait (72, 56 and 73 cycles).

How often the change would act
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads that hit an issued entry (core not a holder / a holder) and the rate
of the first kind a 1,000 window cycles:

====  ======  ==============  ======  ==============
seed  workload                interleave
----  ----------------------  ----------------------
\     reads   a 1,000 cycles  reads   a 1,000 cycles
====  ======  ==============  ======  ==============
1     1 / 1   0.042           0 / 1   0.000
2     2 / 0   0.083           1 / 1   0.063
3     0 / 1   0.000           1 / 1   0.063
4     0 / 0   0.000           1 / 0   0.063
5     4 / 1   0.167           4 / 0   0.250
6     0 / 0   0.000           2 / 1   0.125
7     1 / 0   0.042           2 / 1   0.125
8     3 / 1   0.125           1 / 0   0.063
9     0 / 1   0.000           0 / 1   0.000
all   11 / 5  0.051           12 / 6  0.083
====  ======  ==============  ======  ==============

Counting both kinds, a read hit an issued entry 0.074 times a 1,000 cycles
in the workload run and 0.125 times in the interleave run, about one read in
10,000 and one in 5,900 of the reads followed above.

No second lookup of the line arrived while such a read was parked, in any
run. For reads this holds by construction, because the home node issues no
read of a line while an earlier read of it awaits its acknowledgement
(integration notes, section Home node), and the bench's home node keeps that
rule. Under the change the first read would still be acknowledged only after
its ``hn_cmp``, at the recall's completion, so the home node would hold a
second read of the line as it does now. Evict and WriteBack are not held by
that rule, but none of the line arrived during a park either.

Not checked
~~~~~~~~~~~

* The change itself was not built or run. The estimate takes the whole of a
  removable wait off, although the answered read would still take its
  pipeline cycles, and it ignores that such a read would hold its waiting
  grant through the recall and its acknowledgement (11 and 12 reads over
  nine seeds).
* No lookup parked behind another of its line or on a full pool in these
  runs, so the monitor's classing of those parks, and of the read that a
  queued lookup waits behind, was not seen at work.
* The long waits are few (0 to 5 a seed) and move between seeds whenever
  anything changes the course of a run, so a run of the change would give
  other waits than those removed here.

Candidate sizes
---------------

The candidate sizes of the specification's section Release 1.1 plan were run
with the same monitor on the RTL of release 1.0 with the sizes taken from
the design's package, by ``scripts/size_candidates.sh``, which writes one
package for each candidate (waiting grants, pool entries, window slots) and
runs ``scripts/lookup_stalls.py --goal-miss-ok`` with it::

  scripts/size_candidates.sh build/candidates 16:20:16 16:20:32 20:24:16 20:24:24 24:28:16 24:28:32

The rates per seed are in the plan. Every run of every candidate ended with
``BENCH PASS`` or with no error but its own rate or fill-wait check. The
monitor's grant count port first had ``ACK_BITS + 1`` bits, one too many at
20 and 24 grants, and the build failed there until it took
``clog2(ACK_ENTRIES + 1)``. At 20 grants, workload seed 2 counted one park in
the bench's fill waits and none in the measuring window, because the bench
snapshots its counters through the AHB crossing a few cycles from each edge
of the window, so the script now allows one park at each edge. With that
log's fill waits raised by three it still exits 1 ("0 reads parked against
the bench's 4 fill waits").

Stalled cycles by term over the nine seeds (failed):

==============  ==========  =====  ======  ======
candidate       run         grant  window  demand
==============  ==========  =====  ======  ======
16, 20, 16      workload    1,709  381     6
16, 20, 16      interleave  1,474  595     6
16, 20, 32      workload    1,959  0       14
16, 20, 32      interleave  1,463  0       2
20, 24, 16      workload    284    566     17
20, 24, 16      interleave  229    397     2
20, 24, 24      workload    474    8       7
20, 24, 24      interleave  444    30      10
24, 28, 16      workload    14     418     12
24, 28, 16      interleave  0      493     0
24, 28, 32      workload    520    0       6
24, 28, 32      interleave  441    0       1
==============  ==========  =====  ======  ======

A deeper window takes the window term away and hands the same cycles to the
grant count, as the section Order window head says. The estimate with
joined reads at 20 grants and 24 pool entries in the plan comes from the
removable head waits of the run of that candidate.
