Bench round for the last mutant survivors and the acknowledgement gap check
===========================================================================

Three open items of the closure runs (clean checkout of 9d28ebd) are taken
up here: top mutants 5 and 106 survived, and the part of the SnpInvalid check
that covers the four cycles after an acknowledgement had not been seen to fail
on a bad input. The RTL is unchanged (freeze 6d69133). The bench changes are in
commit 5e70538 and the fault target in 7653c63.

Failing lines before
--------------------

From ``mutants.csv`` of the top's closure run::

    5,all,survived,,"rtl/top/tsf_probe_scheduler.sv:301: u_mesh_link.link_up stuck at 1 in
      '(slot_state[b] == SLOT_IDLE) & nom_avail[b] & link_up', in the logic of u_scheduler.nominate_ok"
    106,control,survived,,"rtl/bank/tsf_tag_pipeline.sv:664: u_bank0.u_clear.rst_n stuck at 0 in
      'if (!rst_n) begin', in the logic of u_bank1.u_pipeline.upd_deferred"

Mutant 5
--------

Diagnosis. The term is one copy of a loop over the four banks. It lets the
scheduler ask a grant of an urgent bank while the link is down, which the
specification forbids (section Probe slot scheduler: no grant while the mesh
link is not active, even for an urgent bank). The
``core_reset`` run's link-down check made only bank 0 urgent. A stand-in of
the scheduler with the term held at 1 for every bank, built in a scratch
folder and run on ``core_reset``, failed the check, with the grant seen::

    DIAG 23565000 link down: nom_req 0001 nom_ack 0000 granted 0000
    DIAG 23568000 link down: nom_req 0000 nom_ack 0001 granted 0001
    ERROR cycle 21776: RECALLS reads 1 while the link has been down since the core reset

So the mutant of the draw sits in another bank's copy.

Test. The check now makes every bank urgent while the mesh holds the link
down: sets of eight lines in each bank first, then one new line a set, round
the banks, so that each read moves a victim into a pool that the scanner has
already filled with unnamed, unheld ways. Once one fill parks, the responses
behind it wait in the order window and no read is acknowledged, so each bank
takes only the reads that its spare waiting grants allow; the round order
gives every bank enough. The run prints ``link down: 12 fills waited on a
full pool, 0 recalls`` and passes on the RTL. Four stand-ins, each with the
term held at 1 in one bank's copy only, each fail it with
``RECALLS reads 1``.

Mutant 106
----------

Diagnosis. With ``upd_deferred`` held at zero a pending update may give its
slot in two cycles in a row. Tracing the hand-over conditions found no case in
which the lookups' outcomes change (the two bypass sources still cover every
reader), so the effect is only on timing: the second of two lookups that meet
the update takes its slot a cycle early. The specification fixes that timing
(sections Bank pipeline and Arbiter): a fill accepted at edge ``a`` registers
its update at ``a + 6``, which wants the access at ``a + 7``; a lookup
accepted at ``a + 4`` takes that access from it, the update is written at
``a + 8`` and cannot give it again, and a lookup accepted at ``a + 5``
therefore takes eight cycles.

Test. ``hand_over_once`` in the ``same_set`` run: with the sweep off, in each
bank, a fill of a new line and two lookups of untracked lines of other sets
``g`` and ``g + 1`` cycles after it, for ``g`` from 1 to 8. It asserts the
latencies 7, 7, 7 for every gap, and 7, 7, 8 at ``g = 4``. It passes on the
RTL. A stand-in of the tag pipeline with ``upd_deferred`` held at zero fails
it in all four banks::

    ERROR cycle 47192: update hand-over, bank 0, gap 4: latencies 7 7 7, expected 7 7 8

Runs on the sign-off's mutant netlist
-------------------------------------

The bench at 5e70538 was also built, in a scratch folder, against the mutant
netlist that the closure run had drawn (same RTL, same draw), and run with the
sign-off's run options (``+verilator+seed+1``):

==============  ===============  ===============================================================
mutant          run              result
==============  ===============  ===============================================================
5               ``core_reset``   ``ERROR cycle 22927: RECALLS reads 1 while the link has been down``
106             ``same_set``     ``ERROR cycle 48391: update hand-over, bank 1, gap 4: latencies 7 7 7``
none (150)      both             pass
==============  ===============  ===============================================================

The sign-off's own runs on the new bench, in the work tree of the closure
runs at f3dd9bb (layouts unchanged, so only the sign-off runs reran, with
``--record``; every recorded figure repeated and ``runs/signoff.csv`` was
written unchanged):

==========  ============================================  =================================
level       mutants caught, all / control                 verdict
==========  ============================================  =================================
tsf_bank    29 of 30, 19 of 20 (as before: 27 and 96)     SIGNOFF PASS, 29 passed
torrent_sf  30 of 30, 19 of 20 (5 by ``core_reset``,      SIGNOFF OPEN, 28 passed, open:
            106 by ``same_set``; 96 survives)             goals (lookup rate 98.99%)
==========  ============================================  =================================

The top's run also read the regenerated feed points (five more on the new
edge strip): static drop 0.748%, as before to the reported digits.

Acknowledgement gap check on a bad input
----------------------------------------

A scratch run that printed, for every SnpInvalid, the cycles since the last
acknowledgement of its line found the shortest legal gaps at 11 cycles
(``recall_races``), 15 (``ack_window``), 18 (``pool_races``) and 20
(``hot_sets``). The bad input books each acknowledgement ten cycles after it
is driven (``+ack_book_late=10``), so that a SnpInvalid 11 to 14 cycles
after the acknowledgement that the block saw looks to the check as one within
four cycles of it. ``make ack-gap-fault`` runs ``recall_races`` so and
passes only if the check reports it::

    PASS the acknowledgement gap check rejects the late booking: ERROR cycle 21173: SnpInvalid of line
      a504004040 to core 30 in the cycle after the acknowledgement given at 21169 could take effect

With ``+ack_book_late=0`` in its place the target fails (``FAIL the
acknowledgement gap check passed with acknowledgements booked ten cycles
late``), so it does not pass on a good input.

Every bench run on the RTL passes at 5e70538 (``make sim``); the workload and
interleave figures are unchanged (98.99% and 99.09%), since those runs did
not change.

Not run, and what stays listed
------------------------------

The four-state runs were not repeated for this round. Bank mutants 27 and 96
and top mutant 96 stay listed in the open list with their reasons; they were
not worked on in this round. The stand-ins and the mutant-netlist builds were
scratch builds and are not part of the repository; the tests that they ran are.
