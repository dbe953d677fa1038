Bench for the grant acknowledgement, parity and seven-cycle fixes
================================================================

The testbench was extended for the second review cases 2 and 6 and findings
B2 and B3 before the RTL changed, and each new check was first run on the RTL
of commit ``8bed1a2``. It was then run on the RTL of ``3f28249``, ``7fc10b4``
and ``6d69133``, the last of which implements the grant acknowledgement as
the specification now gives it. The final figures below are for the RTL of
``6d69133`` with the bench of ``db5111a``. All runs are seed 1.

Bench
-----

The bench's home node keeps the ``hn_rsp_tag`` of every ReadShared,
ReadUnique and CleanUnique response. It delivers the data to the core model
and acknowledges the read with that tag and the read's core a random 4 to 30
cycles after the response, or for a read with ``hn_rsp_probe`` set 4 to 30
cycles after its ``hn_cmp``. Acknowledgements leave one a cycle and in any
order. The core model installs the line only on delivery and holds every
snoop of that line from the response until then, without a time limit. The
home node issues no read of a line while an earlier read of it is
unacknowledged, except where a directed test breaks that rule on purpose.
The bench no longer has a build for the line-matched acknowledgement.

The scoreboard checks, beside the outcome table and the tracking invariant:

* no SnpInvalid of a line between a read's response and its
  acknowledgement, nor up to four cycles after the acknowledgement, since
  the bank frees the waiting grant three edges after it samples ``hn_ack``,
* ``hn_cmp`` only after its lookup's response, never before it or in the
  same cycle,
* the tracking invariant for every line held by a core model, every 1,024
  cycles, besides the checks at each response, delivery and recall,
* ``hn_rsp_error`` and the presence against the specification, section
  Parity. A meta error answers every core but the requester, and an Evict,
  WriteBack or reserved lookup of such a way leaves it as it was,
* ``STATUS.ack_error`` set by dropped acknowledgements, sticky and cleared by
  a write of one, and clear at the end of every run that sent none,
* sixteen reads of one bank answered while every acknowledgement is held,
  with ``hn_req_ready`` low for every bank until one comes.

The ``hn_cmp`` check failed, as it should, on a copy of the RTL whose order
window always reports a read's response as gone::

    workload      ERROR cycle 7685: hn_cmp for line 91a0033b00 core 2 before the response of its CleanUnique accepted at 7636

The seven-cycle bound is held on every lookup that the specification
(section Bank pipeline) calls uncontended. The bench leaves out only a lookup
of a line whose recall it has seen and a fill whose set may be full.

Bench weaknesses mended
-----------------------

The idle wait (``wait_quiet``) returned once every read was acknowledged, but
an acknowledgement can release a held pool entry, whose recall starts some
cycles later. The counter check then counted recalls that left after the
snapshot (``hot_sets``: RECALLS 581 against 589, ``same_set``: 671 against
674). The wait now also needs 64 cycles without an acknowledgement and
without a SnpInvalid.

An Evict or WriteBack that reaches a pool entry just after its grant answers
with the entry's presence and no change, and the recall's first snoop can
leave after that response. The reference model took the first snoop as the
grant, so it applied the Evict, and a second Evict of the line that also met
the issued entry then failed::

    recall_races  ERROR cycle 22494: Evict of line a507004300 by core 10 accepted at 22486: got hit=1 presence=00000401 probe=0, expected hit=1 presence=00000400 probe=0

Both answers show the same presence, so the model now keeps the state before
such an Evict for 500 cycles and takes a later answer with that presence as
an issued answer, which makes the earlier one issued too.

Results
-------

==============  ==============  ================  ============  ==============================
run             ``3f28249``     ``7fc10b4``       ``6d69133``   ``6d69133``, simulator
                                                                (four-state)
==============  ==============  ================  ============  ==============================
workload        pass (85.84%)   pass (99.63%)     pass (98.99%) pass (98.99%)
interleave      fail (87.39%)   fail (98.87%)     pass (99.09%) pass (99.09%)
same_set        pass            pass              pass          pass
pool_races      pass            pass              pass          pass
recall_races    pass            4 errors          pass          pass
dirty_stall     pass            pass              pass          pass
core_reset      pass            2 errors          pass          pass
fabric_reset    pass            44 errors         pass          pass
ahb_limits      pass            pass              pass          pass
hot_sets        fail            pass              pass          pass
ack_window      pass            4 errors          pass          pass
parity          pass            60 errors         pass          pass
==============  ==============  ================  ============  ==============================

Figures in brackets are the lookup rate of the run's window. Both
simulators ran every run on the final bench. The first two
columns ran with the bench of their time (acknowledgements 3 to 24 cycles
after the response, or 2 to 12 after ``hn_cmp``). The failures on
``7fc10b4`` came from the bench's line-matched specification of that time.

==========  ===========  =========  =====  ===================
run         lookup rate  fill wait  fills  seven-cycle checked
==========  ===========  =========  =====  ===================
workload    98.99%       0.037%     5,474  1,676 of 63,345
interleave  99.09%       0.028%     3,618  1,665 of 51,262
==========  ===========  =========  =====  ===================

The interleave run's own check of at least 99% passes. The workload run has
no check of its own, and its 98.99% is below the 99% goal of the sign-off
limits, so it stays listed (``bench_lookup_rate``). The slowest lookup held to the seven-cycle bound took seven
cycles in every run. The sign-off bench check passes 15 of 15 items for the
bank (``build/so_bank_bench``) and 16 of 16 for the top
(``build/so_top_bench``).

Mutants
-------

The draw of the sign-off mutant check on the RTL of ``6d69133``, first with
the bench as it was after the acknowledgement changes and then with the new
tests:

=====  ========================  ========================  ========================
level  draw                      before the new tests      with the new tests
=====  ========================  ========================  ========================
bank   30 over all modules       28 caught                 29 caught
bank   20 in control logic       19 caught, 1 equivalent   19 caught, 1 equivalent
top    30 over all modules       27 caught                 29 caught
top    20 in control logic       17 caught, 1 equivalent   18 caught, 1 equivalent
=====  ========================  ========================  ========================

Three tests were added for the survivors:

============================================  =================================  ===========================
mutant                                        test                               result
============================================  =================================  ===========================
top 6, ``u_bank3.u_grants.held``, grant 10    ``ack_window``: a victim moved     caught: SnpInvalid while
at pool entry 5 compared with entry 1         into the pool held, at pool entry  the read awaits its
                                              5, in every bank                   acknowledgement
bank 5, ``leave_way`` of grant 9 with         the same test, with the victim's   caught: the same message
``pooled`` inverted                           grant 9, 11, 13 or 10 by bank
top 19, clock gate of tracker entry 94 always ``recall_races``: the mesh holds   caught: no ``hn_cmp`` for a
enabled                                       every response while the sweep     probing read
                                              and probing reads open 108
                                              transactions
top 92, reset of one tracker ``busy`` flag    the same test                      caught
inverted
============================================  =================================  ===========================

The new grant of the held victim came from the mutated netlist, in which the
comparator of mutant 6 belongs to the clock gate of ``g_entry[10]`` and
compares with 5, and the inverted ``pooled`` bit of bank mutant 5 is bit 9.

What stays listed in the open list: bank mutant 27 and top mutant 96 are not
reachable from the ports, as before. Bank mutant 96 changes only the cycle at
which a blocked grant holds off reads, counted from a request that no port
shows. Top mutants 5 and 106 survive, and their effect at the ports was not
traced.

For top mutants 5 and 106 this record is superseded by the run record
"Bench round for the last mutant survivors and the acknowledgement gap
check". In that round ``core_reset`` and ``same_set`` catch them, and the sign-off's
draw gives top mutants 30 of 30 and 19 of 20.

Not run
-------

The netlist runs of the parity test were not repeated on ``6d69133``. The
part of the SnpInvalid check that covers the four cycles after an
acknowledgement was not seen to fail on a bad input. The mutants that grant a
held entry send their SnpInvalid while the read still awaits its
acknowledgement, which the first part of the check reports. The causes of
the two top survivors that are listed as not traced were not found in the
time of this round.
