Bench for the grant acknowledgement, parity and seven-cycle fixes
================================================================

The testbench was extended for the second review cases 2 and 6 and findings
B2 and B3 before the RTL changed, and each new check was first run on the RTL
of commit ``8bed1a2`` (bench built with ``TSF_BENCH_NO_ACK``, which leaves out
``hn_rsp_error`` and the ``hn_ack`` inputs). It was then run on the RTL of
``3f28249`` and of ``7fc10b4``. All runs are Verilator, seed 1, unless noted.

Bench changes
-------------

The bench's home node acknowledges every ReadShared, ReadUnique and
CleanUnique when it delivers the data to the core model, 3 to 24 cycles after
the response, or 2 to 12 cycles after ``hn_cmp`` for a read that raised
probes. Acknowledgements leave one a cycle and in any order. The core model
installs the line only on delivery and holds every snoop of that line from the
response until then, without a time limit, and it takes a snoop at once before
the response. The 200-cycle limit is gone. The home node issues no read of a
line while an earlier read of it is unacknowledged, except where a directed
test breaks that rule on purpose.

The scoreboard adds four checks: no SnpInvalid of a line between a read's
response and its acknowledgement, no read answered from the state before a
recall whose SnpInvalid had already left, the tracking invariant when a core
receives its data, and ``hn_rsp_error`` against the outcome table of the
specification (section Parity). The reference model takes a meta error of the
looked-up line as every core and unique, and drops the line of a tag error.

Every lookup that the specification (section Bank pipeline) calls uncontended
is held to seven cycles in every run: earlier lookups of its bank answered by
edge ``n + 1``, of any bank by edge ``n + 6``, and for a read at most seven
earlier reads of its bank without an acknowledgement sampled by edge ``n - 3``.
The bench also leaves out a lookup of a line whose recall it has seen, and a
fill of a line whose set may be full, since those wait on a recall and not on
a lookup.

Parity errors are injected through the bench's tag macro model: a bench
package names a bank, a set, a stored tag and a bit, and the one macro of that
bank whose word holds that line flips the bit at a falling edge. The model
finds its bank and way in its own instance name, which is
``\g_way[W].u_tag.u_macro`` in the synthesized bank netlist as well.

The ``ack_window`` and ``parity`` runs are new. To stay within twelve runs,
``link_reset`` now runs inside ``core_reset`` and ``reset_random`` inside
``fabric_reset``.

Before the RTL change
---------------------

On ``8bed1a2`` the unlimited hold no longer deadlocks, because the hold now
starts at the response, but the block recalls lines in their window::

    hot_sets      ERROR cycle 577: SnpInvalid of line b00004f580 to core 15 while core 15's ReadShared of it, answered at 408, awaits its acknowledgement
    hot_sets      ERROR cycle 9017: ReadShared of line b00008f900 by core 12 was applied before the grant of recall txn 94, whose SnpInvalid left at 8953 before this answer
    hot_sets      ERROR cycle 9447: tracking invariant (after ReadShared by core 29): line b00008f900 held by cores 00001000, tracked presence 20000000
    pool_races    ERROR cycle 803: SnpInvalid of line a301002900 to core 13 while core 21's ReadShared of it, answered at 771, awaits its acknowledgement
    ack_window    ERROR cycle 1521: bank 0: 12 of 12 reads answered while every acknowledgement was held, expected 8
    parity        ERROR cycle 7302: meta error (bit 39) in the way of the line looked up, reserved6: PARITY reads 28, expected 29 to 38

The parity counter falls short because that RTL does not flag a meta error
in a way of another line. The seven-cycle check found no lookup above seven
cycles in any run (1,472 lookups checked over the twelve runs, 392 of them
spaced lookups while the sweep nominated 260 ways), so the slow lookups of
finding B2 were not reproduced on that RTL.

After the RTL change
--------------------

========================  =============  =============  ===================================
run                       ``8bed1a2``    ``3f28249``    ``7fc10b4`` (tag acknowledgement)
========================  =============  =============  ===================================
workload                  pass           pass (85.84%)  pass (99.63%)
interleave                pass           fail (87.39%)  fail (98.87%)
same_set                  11 errors      pass           pass
pool_races                84 errors      pass           pass
recall_races              60 errors      pass           4 errors
dirty_stall               pass           pass           pass
core_reset                pass           pass           2 errors
fabric_reset              pass           pass           44 errors
ahb_limits                pass           pass           4 errors
hot_sets                  53 errors      fail           pass
ack_window                34 errors      pass           4 errors
parity                    20 errors      pass           60 errors
========================  =============  =============  ===================================

Figures in brackets are ``FIGURE lookup_rate_pct`` (the interleave run's own
figure for that row). Lookups held to the seven-cycle bound on ``3f28249``:

==============  =======  ==============  ===============
run             checked  of lookups      slowest (cycles)
==============  =======  ==============  ===============
workload        3        55,376          7
interleave      3        44,284          7
same_set        744      2,908           7
pool_races      208      1,812           7
recall_races    158      1,868           7
dirty_stall     16       5,768           7
core_reset      53       11,145          7
fabric_reset    46       10,048          7
ahb_limits      24       10,707          7
hot_sets        4        299             7
ack_window      33       2,677           7
parity          138      250             7
==============  =======  ==============  ===============

On ``3f28249`` ``hot_sets`` deadlocks. A read waits in bank 3 because all
eight waiting grants of that bank belong to reads that raised probes, whose
acknowledgements must follow their ``hn_cmp``. Each ``hn_cmp`` waits two
order-window epochs, and an epoch cannot end while the waiting read's
response is still to come::

    ERROR cycle 7056: ReadUnique of line b0000bfa00 (bank 3) accepted at 1055 has no response; 8 reads of its bank await acknowledgement, 8 of them their hn_cmp

The same deadlock stopped the workload once with acknowledgements at 3 to 12
cycles (lookup rate 16.16%), and with eight grants the lookup rate is 85.84%
at 3 to 24 cycles and 96.99% at 1 to 4 cycles.

On ``7fc10b4`` the RTL acknowledges by a 6-bit tag (``hn_rsp_tag``,
``hn_ack_tag``) in place of the line address, keeps 16 waiting grants and
20 pool entries, and answers a meta error with the requester's presence bit
clear. The bench runs it with ``TSF_BENCH_ACK_TAG``. The specification still
gives ``hn_ack_addr``, 8 waiting grants, 24 pool entries (HIGH_WATER reset 18,
clamp 20) and a presence of every core, so ``ack_window``, ``parity``,
``ahb_limits``, ``core_reset``, ``fabric_reset`` and ``recall_races`` fail
there::

    ack_window    ERROR cycle 1521: bank 0: 12 of 12 reads answered while every acknowledgement was held, expected 8
    parity        ERROR cycle 723: ReadShared of line a9010017c0 by core 5 accepted at 716: got hit=1 presence=ffffffdf probe=1, set with a meta parity error in the way of line a9010017c0: expected hit=1 presence=ffffffff probe=1
    fabric_reset  ERROR: register 008 reads 0000000f, expected 00000012 (mask ffffffff)

Surviving mutants
-----------------

==========================================  ======================================  ==========================
mutant                                      test                                    result on a patched copy
==========================================  ======================================  ==========================
top 5, ``link_up`` stuck at 1 in            ``core_reset``: an urgent bank while    caught: RECALLS reads 1
``nominate_ok``                             the mesh holds ``mesh_link_ack`` low    while the link is down
top 29, ``release_index[2]`` inverted       ``recall_races``: refused grants while  caught: DROPPED reads 18,
                                            the mesh holds five recalls open        the mesh sent 20
top 96, ``pending`` of ``u_bank2.u_pool``   none                                    not reachable, see below
without reset
bank 28, ``entry_seq[4]`` of park slot 1    none                                    not reachable, see below
stuck at 0
==========================================  ======================================  ==========================

A link-down grant needs an urgent bank, because a request that is not urgent
also needs snoop credits above the reserve, and the link grants none while it
is down. The refused-grant test needs tracker entries busy beside the lowest
free one, which the mesh arranges by holding the responses of chosen lines.
With the same stimulus the unchanged RTL passes every counter check, so the
earlier RECALLS mismatch was not reproduced and no fault of the RTL was found.

Bank mutant 28 cannot be seen from the top's bench. The order number of a
lookup is ``{bank, slot}``, so bits 5:4 in ``u_bank0`` are always zero, and
the top reads only bits 3:0 of a bank's ``rsp_seq``. Top mutant 96 clears
itself while ``rst_n`` is low: the compare stage is empty during the reset,
so a pending request is answered (and its answer dropped by the scheduler,
which is in reset) before the reset ends.

Simulators and netlists
-----------------------

The four-state simulator gives the same verdict as Verilator for every run on
``3f28249`` and on ``7fc10b4``. The ``parity`` run on the synthesized bank
netlist of ``7fc10b4`` (all four banks), in the four-state simulator with the
platform's cell models, gives the same 40 errors as on the RTL, and every
injection reached its macro. On the netlist of ``3f28249`` it passed. The
sign-off bench check (``--only bench``) on ``7fc10b4`` passes 8 of 15 items
for the bank and 9 of 16 for the top, failing the runs listed above.

Not run
-------

The same bank netlist in Verilator, with the platform's cell models, answered
the first lookup after an injected tag error as a miss of a line in another
way, and that difference was not traced. No routed netlist was simulated. The
mutant draw of the new RTL could not be judged, because sign-off requires
every run to pass with no mutant on::

    ERROR mutants      0 of 1 items passed, 78 s
            error run: with no mutant on, run test=interleave of tsf_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 56468: lookup rate 98.87% is below 99%
