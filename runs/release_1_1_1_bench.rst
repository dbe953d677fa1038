Bench of release 1.1.1
======================

Release 1.1.1 keeps the RTL, the constraints and the flow of release 1.1
(commit 3652311) and adds bench phases that catch the mutant survivors of
the sign-off's draw on that RTL. The draw follows the RTL text, so it is
the same draw as in release 1.1. The figures come from
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of a49eef9
(``runs/release_tsf_bank.txt``, ``runs/release_torrent_sf.txt``).

Runs
----

On a49eef9, ``make sim`` and ``make sim-poppy`` passed all twelve runs in
the two-state and the four-state simulator, with the workload at 99.57% and
a fill wait of 0.038% of 5,323 fills and the interleave run at 99.98%, as
in release 1.1. ``make sim-seeds`` passed 18 of 18, with the same rates and
fill waits on every seed as in release 1.1 (workload 99.57 to 99.98%,
interleave 99.74 to 100.00%, fill wait at most 0.054%), because the
workload and interleave runs are unchanged. The release runs' benches
passed at both levels.

Survivors and their tests
-------------------------

Each survivor was first run against the sign-off's own mutant bench of
release 1.1 rebuilt with the new bench files (all mutants in one binary,
one chosen by ``+signoff_mutant``), on the bench of a49eef9, and then by the
release runs' mutant check.

=======  ==========================================  ==========================  ==============================================
mutant   change                                      phase (run)                 first error with the mutant
=======  ==========================================  ==========================  ==============================================
bank 14  bit 2 of key copy 1 inverted in the         ``joined_upper_entry``      Evict of the joined line in pool entry 12
         joined match (pool entry 12)                (``hot_sets``)              answered with the copy's presence alone
bank 19  ``recall_freed`` inverted in the pool's     ``high_water_occupancy``    0 nominations at a high-water mark of 3, 3
         occupancy count                             (``pool_races``)            expected
bank 24  ``full_wait[2]`` stuck at 0                 ``park_slot_urgency``       no nominated entry recalled within 200 cycles
                                                     (``pool_races``)            of a fill parked on a full pool in slot 2
bank 103 ``match_joined`` stuck at 1                 ``joined_free_edge``        a read of an old holder one cycle after the
                                                     (``hot_sets``)              recall's last response parks and answers
                                                                                 after 12 cycles, 7 expected
top 7    bank 3, held-mask compare of waiting        ``held_grant_thirteen``     SnpInvalid of the line of waiting grant 13
         grant 13 and pool entry 16                  (``hot_sets``)              while its read awaits its acknowledgement
top 8    bank 2, ``fresh[2]`` stuck at 0 in the      ``park_slot_urgency``       as bank 24, in bank 2
         full-pool flag                              (``pool_races``)
top 30   bit 0 of tracker entry 126's remaining      ``tracker_last_entries``    1 response dropped while the mesh sent no
         count stuck at 0                            (``recall_races``)          unmatched one
top 98   bank 0, joined term of ``match_joined``     ``joined_free_edge``        as bank 103, in bank 0
         stuck at 1                                  (``hot_sets``)
=======  ==========================================  ==========================  ==============================================

Two of the draw's texts name a group where the mutated netlist changes one
element. Bank 14 changes only the compare of pool entry 12, and top 7 the
held flag of pool entry 16 for waiting grant 13, because the netlist
flattens the location array in reverse order. A first test with a joined
entry in pool entry 8 and one with grant 6 left them alive.

Bank 27 and top 100 change no output of the top in any run and are kept in
``tb/pending`` with step-by-step arguments (specification, section
Mutations that no port shows). Bank 27 does change the bank's own
``rsp_seq[4]`` in banks 1 and 3, which the top leaves unread.

=====================  ==================  ===========================
mutant check           release 1.1         release 1.1.1
=====================  ==================  ===========================
bank, all / control    26 of 30, 19 of 20  29 of 30, 20 of 20
top, all / control     27 of 30, 18 of 20  30 of 30, 19 of 20
=====================  ==================  ===========================

Release 1.0 had 29 of 30 and 20 of 20 at the bank and 30 of 30 and 19 of 20
at the top.

New phases
----------

``high_water_occupancy`` sets a high-water mark of 3 in bank 1, holds
recalls off with the reserve and fills six sets. NOMINATIONS must rise by
exactly 3 with no cancel or fill wait, three recalls leave once the mesh is
let go, the recalls open at the ports stay at or below the mark in every
cycle of the drain, and NOMINATIONS ends at 6. ``park_slot_urgency`` parks a
fill on a full pool in each park slot of bank 2 behind reads that wait on
issued recalls, and the first recall after it must be the oldest nominated
line within 200 cycles. ``tracker_last_entries`` fills all 128 tracker
entries twice, once with recalls of one or three targets and once with two,
and checks the dropped-response count against the mesh's unmatched
responses. The occupancy that the ports show is described in the
specification, section Victim scanner.

``joined_upper_entry`` holds twelve recalls at the mesh so that a joined
recall stands in pool entry 12, and checks an Evict, a WriteBack and a read
of an old holder against it. ``held_grant_thirteen`` fills pool entries 0 to
15 with nominated entries so that the line of waiting grant 13 of bank 3
moves into entry 16 as held, and checks that the sixteen are recalled and
the held line only after its acknowledgement. ``joined_free_edge`` lets a
joined recall's last response go so that a read of an old holder and an
Evict land from two cycles before to four after the free, checked against
the table of the specification, section Reads that join a recall.

``joined_core_reset`` and ``joined_fabric_reset`` apply ``rst_n`` for 16
cycles and ``hresetn`` for 6 ``hclk`` cycles while a joined read waits for
its recall, once with the recall held at the mesh and once with its dirty
writeback held at the slice. After a core reset no ``hn_rsp``, ``hn_cmp``,
snoop or writeback of a lookup from before it may appear, and a lookup in
the first cycle after the array clear must miss. After a fabric reset the
first AHB access reads the reset values, a lookup in the first cycle is
answered and the joined read's ``hn_cmp`` follows its recall within 12
cycles (it came after 11 and 10). The behaviour is in the specification,
sections Core reset alone and Fabric reset alone. ``ahb_crossing_checks``
sweeps a core reset over a waiting configuration write at 16 offsets.

The bench's fixed bounds and their derivations are in the run record
Bounds of the bench. Five were tightened to their derived values (the
joined read's ``hn_cmp`` from 200 to 12 cycles, the AHB access from 4,000 to
19 ``hclk`` cycles, the link after a core reset, the victim's recall in the
join tests, the lookup counter after a fabric reset), and no check failed
at them.

Run lengths
-----------

Cycles of each run in the bank's sign-off bench, release 1.1 against
release 1.1.1. Only the runs listed grew:

=============  =======  ========
run            1.1      1.1.1
=============  =======  ========
pool_races     52,530   56,740
recall_races   67,718   70,897
core_reset     23,923   27,691
fabric_reset   18,896   22,356
ahb_limits     31,821   37,383
hot_sets       16,205   21,097
all twelve     478,421  503,692
=============  =======  ========

The sign-off noted 120 s for the bank's runs and 107 s for the
top's, with other jobs on the machine, against 93 s and 104 s in release
1.1. Its advice is 40 s.

Gate level
----------

The sign-off's netlist simulation ran all twelve runs on the synthesized
netlist and on the final netlist, each from three random starts and from
all ones, at both levels. The joined-read phases are among them: those of
``hot_sets``, ``recall_races`` and ``dirty_stall``, and the joined reads
under reset in ``core_reset`` and ``fabric_reset``.

Coverage
--------

=====================  ===================  =====================
coverage               release 1.1          release 1.1.1
=====================  ===================  =====================
bank lines, branches   100%, 99.54%         100%, 99.54%
top lines, branches    99.59%, 98.67%       99.72%, 98.84%
=====================  ===================  =====================

The core reset sweep of ``ahb_crossing_checks`` reaches
``tsf_ahb_slave.sv`` lines 120 and 121. The branches still not reached are
listed with their reasons in the run record Bounds of the bench, section
Branches that no input reaches. One of them, ``tsf_probe_scheduler.sv``
line 409, is reachable (two banks refusing grant requests in the same
cycle) and has no test. The bank's own clamp of the high-water mark
(``tsf_victim_pool.sv`` line 469) is not reached from the top's ports,
because the top's register clamps every write to ``HIGH_WATER_MAX`` = 20,
which is also the bank's limit at its built size, and resets to 18.

Weak points
-----------

* ``tracker_last_entries`` catches top 30 by the dropped-response count
  alone. The parked read on entry 126 replays after the recall's last
  response, so the scoreboard's order check does not fire. Which
  transactions land in entries 124 to 127 is not asserted.
* ``high_water_occupancy`` catches bank 19 by the count at the mark. The
  per-cycle check of open recalls never fires on it.
* The pool tests rely on the pool filling from its lowest free entry and on
  an empty pool at their start, which the ports do not show.
* ``urgent_recall_check`` in ``recall_races`` meant to park a fill in the
  third park slot, but with joined reads the victim's reads join the
  recall, so it never parks there. It is left as it is.
* In the core reset case the parked read of a holder holds every later
  response in the order window, so the traffic around the reset is mostly a
  full window.
