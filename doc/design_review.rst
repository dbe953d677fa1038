Torrent-SF design review
========================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it. Every finding of the first review changed
the design. A second review of the changed architecture found six more cases,
the protocol models five more, the RTL and its testbench three more, and
the review of the grant acknowledgement and parity error output eleven more,
and one more was found while the fix of that review was specified. The review
of the release 1.1 plan found twelve. The last
column names the testbench run (``+test=<name>``), the protocol model
and configuration, or the flow check that covers each case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Two lookups of one full set one cycle apart. The second compares
       before the first's update exists, picks the same victim way, and one
       of the two fills is lost. At distance 3 the first's write lands
       between the second's read and compare.
     - high
     - A lookup or replay of the set read by a lookup or replay in the
       previous access waits a cycle, and a scanner read in that place gives
       up its nomination. The compare stage bypasses every update to the set
       registered or written after the reader's read.
     - pipeline model, ``same_set``
   * - R2
     - An Evict empties an issued pool entry, the entry is reused for another
       victim, and the first recall's completion frees the new one, whose
       holders are never invalidated.
     - high
     - An issued entry is freed only by its completion, which carries entry,
       transaction number and line address, all checked by the bank.
     - message model, ``recall_races``
   * - R3
     - A dirty recall completes on its responses while its data still waits
       in the dirty buffer, and a new fill reads the stale line from the
       slice.
     - high
     - A dirty recall completes only when its second writeback beat is
       accepted, and lookups of the line wait until then.
     - message model (data), ``dirty_stall``
   * - R4
     - The top sends a snoop for an entry while a lookup in the bank still
       sees it nominated and cancels it. The line returns to the tags with
       its invalidation on the mesh.
     - high
     - Only the bank changes pool status. The scheduler asks, the bank grants
       in its update stage in order with lookups, and no snoop leaves before
       the grant.
     - message model, ``pool_races``
   * - R5
     - A lookup cancels a nominated demand victim whose set is full, so the
       line has no way to return to.
     - medium
     - The line takes a free way, or swaps with the set's oldest way, which
       takes the freed entry as nominated.
     - ``pool_races``
   * - R6
     - ReadUnique raises demand probes, but the home node is not told when
       they are done and can grant ownership while another core holds the
       line.
     - high
     - ``hn_rsp_probe`` marks such a lookup, and ``hn_cmp`` reports the last
       response and any writeback acceptance.
     - message model, every bench run (``hn_cmp`` check)
   * - R7
     - ``rst_n`` alone mid-traffic. The mesh keeps its credit count and old
       responses arrive, so credits are lost or overrun and a late response
       matches a reused transaction number.
     - high
     - A link-active handshake voids credits while the link is down.
       Transaction numbers carry a generation bit, and a response that is
       not outstanding, or from a core that was not a target, is dropped and
       counted.
     - message model (reset), ``core_reset``, ``link_reset``,
       ``reset_random``
   * - R8
     - With ``cs_wb_ready`` low the dirty buffer fills, response credits
       stop for demand probes too, and a slice that waits on a demand probe
       deadlocks.
     - high
     - A buffer line is reserved when a snoop of a possibly dirty line is
       issued, response credits return on arrival, and grant requests for
       back-invalidations stop at a demand reserve of lines, tracker entries
       and credits.
     - message model (stall), ``dirty_stall``
   * - R9
     - A reset of one domain in mid-handshake leaves the other side
       half-way, so a configuration write is applied as zero, applied twice
       or read back with mixed bits.
     - high
     - Each reset is synchronized into the other domain and clears both
       sides of every crossing, the AHB slave waits for an idle crossing
       before it answers an error, and the minimum reset lengths cover the
       handshake round trip.
     - ``fabric_reset``, ``core_reset``, ``reset_random``
   * - R10
     - The demand reserve is set at or above the mesh's credit count, or
       the high-water mark to the pool size, so the pool never drains or
       demand victims find no entry.
     - medium
     - The high-water mark is clamped to leave four entries. While a fill
       waits on a full pool, its bank's oldest nominated entry is issued at
       demand priority. The credit count is readable. The reserves hold
       back grant requests only, so a recall granted before a reserve is
       raised still finishes.
     - ``ahb_limits``, ``dirty_stall``
   * - R11
     - One datapath faced by four tag macros a side makes the bank 168 um
       tall and the top 265 x 353 um, not square.
     - high
     - Two datapath strips, each faced by two columns of two tag macros,
       with the age macro in the far corner. The bank is 122.6 x 134.2 um
       as built and the top 312.93 um square.
     - bank floorplan check (``make check-floorplan-bank``, in CI)
   * - R12
     - The pocket below the keep-out leaves a 45 um channel beside the
       northeast bank, and the dirty buffer's 33 um macros widen any channel
       they stand in.
     - high
     - The dirty buffer's macros stand in the pocket against the east edge,
       11.78 um from the bank as built. The die is sized from the bank so
       that no channel passes 12 um, and the south arm belongs to the spine.
     - top floorplan check (``make check-floorplan-top``, channel widths)
   * - R13
     - With home nodes interleaved on ``addr[10:6]``, every lookup goes to
       one bank and 32 of its sets, so the bank serves half a lookup a cycle
       and nearly every fill waits.
     - medium
     - The bank and set are hashed with higher address bits (see case 3
       below for the final hash).
     - ``interleave``
   * - R14
     - Responses are in order with no ready, so one fill waiting about 50
       cycles on a recall stops every later lookup, about 8% of the lookup
       rate at a 1% fill-wait rate.
     - medium
     - A waiting fill parks beside the pool and its bank goes on. The order
       window is 64 responses deep.
     - ``workload`` (``lookup_rate_pct``, ``fill_wait_pct``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 1
     - ReadShared of a line that another core holds unique leaves the owner
       unique beside a new sharer.
     - high
     - Fixed: the lookup sends a downgrade probe (SnpShared) to the owner
       and the line becomes shared with both cores.
     - message model, every bench run (outcome table)
   * - 2
     - A probe or recall reaches a core before the home node has granted it
       the line. The core answers that it holds nothing, then receives the
       data and holds the line untracked, or as unique beside a sharer.
     - high
     - Fixed: every read's response carries a grant tag, which the home
       node returns on ``hn_ack`` once the core has its data or grant, and
       for a probing read after ``hn_cmp``. From the read's update until
       then the line is named by one of its bank's sixteen waiting grants,
       which follows it into the victim pool and back, and it is never
       granted for recall, so no recall or back-invalidation of it is sent,
       also while the read's answer waits in the order window. A read is
       accepted only while its bank has a waiting grant to spare. The core's
       hold from the home node's answer until its data arrives has no time
       limit. Revised after cases A1, A2 and A12.
     - ``ack_window``, every bench run (no SnpInvalid of a line between a
       read's response and its acknowledgement), message model (every
       configuration, and ``messages_noack`` without the rule, which must
       fail)
   * - 3
     - With home nodes interleaved on ``addr[10:6]``, the bank hash of R13
       on ``addr[17:16]`` still makes the set's two low bits equal in every
       bank, so only 64 sets of 256 are used.
     - medium
     - Fixed: the bank is ``addr[7:6] ^ addr[12:11]``.
     - ``interleave``
   * - 4
     - A later lookup of a line overtakes a fill parked on that line and is
       answered from the state before the fill.
     - high
     - Fixed: parked lookups are matched by later lookups, which wait behind
       them, and replay from the start.
     - ``pool_races``, ``recall_races``
   * - 5
     - After a core reset an old snoop response still in the mesh completes
       a new transaction with the same number.
     - high
     - Fixed: the block raises ``mesh_link_active`` only after seeing
       ``mesh_link_ack`` low, and the mesh lowers it only after discarding
       every earlier snoop and response.
     - message model (reset), ``link_reset``, ``core_reset``
   * - 6
     - A parity error in the tag or meta field has no stated outcome.
     - medium
     - Fixed: the specification (section Parity) gives the outcome of a tag
       and a meta error in a matching and in another way. ``hn_rsp_error``
       marks every response whose set read found an error, and the home node
       then reports an uncorrectable error to the system. The sticky status
       bit and the counter stay.
     - ``parity`` (single-bit errors injected through the bench's own SRAM
       models into the tag, presence and state of matching and other ways,
       on the RTL and the netlists)

Protocol model findings
-----------------------

The protocol models, run before the RTL was trusted, found five more cases.
They were reviewed like the others and changed the design or its
integration rules.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - M1
     - Two fills into full sets of one bank, one cycle apart, both find the
       last free pool entry free and move their victims into it. One
       victim's holders are never invalidated.
     - high
     - The compare stage treats the entry claimed by the lookup in the
       update stage as taken, or the entry is chosen in the update stage
       from the pool's registers.
     - pipeline model, ``same_set``, ``pool_races``
   * - M2
     - A line downgraded by SnpShared is granted for recall, and the
       SnpInvalid reaches the owner first. The owner answers it with
       modified data, for which the recall reserved no buffer line, and the
       SnpShared's clean answer gives ``hn_cmp`` before the data is in the
       slice.
     - high
     - No back-invalidation flit leaves while a demand probe that has
       reached the top is unsent, and the mesh keeps the order of snoops to
       one core.
     - message model, ``pool_races``, ``dirty_stall``
   * - M3
     - After ``rst_n`` the array clear ends before the mesh has discarded an
       old snoop. The snoop invalidates a line that a core took again after
       the reset, and its modified data is discarded with the old traffic.
     - high
     - ``hn_req_ready`` stays low after ``rst_n`` until ``mesh_link_ack`` has
       been seen low.
     - message model (reset), ``core_reset``, ``link_reset``
   * - M4
     - A ReadShared downgrades a modified line, and its data waits in the
       dirty recall buffer for the slice. A second read of the line hits the
       tags with no probe, and the home node reads the slice before the
       writeback.
     - high
     - The home node issues no read of a line while another read of it is in
       progress (integration notes), so the second read follows the first's
       ``hn_cmp``. The block cannot check it.
     - message model
   * - M5
     - A lookup's demand probes wait until its response leaves the order
       window, behind a lookup parked on a recall. The parked lookup cannot
       replay while the demand-probe queue is full, and an urgent recall
       would wait behind the demand probes, so nothing moves.
     - high
     - Demand probes start as soon as their lookup is applied. Only
       ``hn_cmp`` waits for the response to leave the window.
     - message model (window), ``pool_races``, ``workload``

RTL and testbench findings
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - B1
     - The pipeline model covers a stricter arbiter than the RTL. It always
       writes a pending update first and stalls every read behind the
       previous read of its set. The bank's update gives its slot once to a
       lookup of another set, and a scanner read gives up its nomination
       rather than hold back a read, and neither rule is in the model.
     - medium
     - Fixed: the pipeline model has the arbiter as built, with the
       update's one-time slot hand-over, the scanner's give-up of its
       nomination, the exclusion of ways named by waiting grants from victim
       choice and the rules of B2. The specification says what the model
       still leaves out.
     - pipeline model, with each arbiter rule switched off in turn
       (``tests/cases/model_*.md``), ``same_set``, ``hot_sets``
   * - B2
     - In a bench run with the sweep on, 4 of 399 single spaced lookups took
       8 or 9 cycles, because a scanner update or a grant held the bank's
       SRAM port in the lookup's access cycle.
     - low
     - Fixed: no background access takes the SRAM port in a lookup's
       access cycle. The scanner keeps one access in the pipeline and its
       nomination's update gives its slot to a lookup of any set, and a
       grant request that is not urgent never holds off lookups. An
       uncontended lookup is one that meets no other lookup, by conditions
       that the bench checks at the ports.
     - the seven-cycle assertion on every uncontended lookup in every bench
       run with the sweep on, and the pipeline model
   * - B3
     - The bench's core model holds a SnpInvalid while the core awaits its
       own fill of the line, but only for up to 200 cycles. Holding it
       without limit deadlocked fills parked on that recall, and answering
       at once left a core holding an untracked line in ``hot_sets``. The
       limit is a choice of the bench, not a rule of the specification, and
       the integration notes still ask for a hold until the data arrives.
     - high
     - Fixed with second review case 2: a line that awaits its
       acknowledgement is never back-invalidated, so the core holds a snoop
       until its data arrives, without limit, and the bench's 200-cycle
       limit goes. The bench's home node returns each read's grant tag 4 to
       30 cycles after the later of its response and its ``hn_cmp``.
     - ``ack_window``, ``workload``, ``interleave``, ``pool_races`` and
       ``hot_sets`` with the unlimited hold, message model with the
       unlimited hold from the home node's answer

Acknowledgement review
----------------------

The grant acknowledgement and the parity error output change the
architecture, so they were reviewed as the plan was, from the specification
and the change alone, by working concrete cases through them. The review
found eleven cases, and each changed the design, its documents or its
tests. Case A12 was found while the fix of case A2 was specified. The fixes of
cases A2 and A12 were revised once more, as revision 4 of the acknowledgement,
after the lookup rate was measured on the first RTL of the acknowledgement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - A1
     - A fill in bank 0 is parked on a recall. Eight probing ReadUniques
       take every waiting grant of bank 1, and a later read of bank 1 waits
       at the head of its ingress queue. The eight acknowledgements wait for
       their ``hn_cmp``, which waits for the end of an epoch that the
       waiting read keeps open, so ``hn_req_ready`` stays low for good.
     - high
     - The fix has two parts. The top's ingress counts the free waiting
       grants of each bank less the reads accepted for it and not yet
       applied, and ``hn_req_ready`` needs one left in every bank, so no
       read is accepted that its bank cannot give an entry and no read waits
       in a bank for one. Each demand probe's ``hn_cmp`` waits, in place of
       two order-window epochs, only for its own read's response to leave
       the window, which the tracker checks by the read's waiting-grant
       entry, so no later read can hold it back.
     - message model (window) with acknowledgements after ``hn_cmp``,
       progress property, and ``messages_bank_wait`` without the ingress
       count, which must fail; ``ack_window`` with this sequence and a
       progress timeout
   * - A2
     - At about 0.17 reads a bank a cycle and about 35 cycles from
       acceptance to acknowledgement, a bank has about 6 of its 8 entries in
       use before probing reads, which wait for ``hn_cmp``, are counted.
       A bank then stops after about eight reads.
     - high
     - Revision 4: sixteen waiting grants a bank. An entry holds valid,
       pooled, location, way and core (18 bits), is named by the grant tag
       and follows its line into the victim pool and back. A named way can
       then leave as a fill's victim or a cancel's swap and waits in the
       pool as a held entry, which is never granted, so the count is no
       longer bounded by the eight ways of a set (case A12). The pool goes
       from 24 to 20 entries to pay for the entries in the bank's area.
       Measured on the first RTL of the acknowledgement, with eight entries
       a bank and acknowledgements 3 to 24 cycles after each response, the
       lookup rate was 95.3% in ``workload`` and 95.1% in
       ``interleave``, against 99%, because reads waited for entries. By
       estimate a bank has 5 to 7 of its 16 entries in use at 30-cycle
       acknowledgements.
     - ``workload`` and ``interleave`` with acknowledgements 4 to 30 cycles
       after the data and ``hn_cmp`` (``lookup_rate_pct``,
       ``fill_wait_pct`` at 20 pool entries, cycles with no waiting grant to
       spare); ``ack_window``; bank synthesis and layout
   * - A3
     - The bench's home node acknowledges a few to about 24 cycles after the
       response, so a probing read can be acknowledged before its
       ``hn_cmp``, and the delay stays below the integration notes' 30.
     - medium
     - The bench's home node acknowledges 4 to 30 cycles after the later of
       the response and ``hn_cmp``, and an assertion checks that every
       acknowledgement follows both.
     - the assertion in every bench run; ``workload``
   * - A4
     - An early or missing acknowledgement is dropped uncounted and holds
       its entry until ``rst_n``. After eight such faults ``hn_req_ready``
       stays low with nothing in STATUS. A duplicate can free the entry of a
       later read of the same line and core.
     - medium
     - An acknowledgement that names a free waiting grant, or one of another
       core, sets the sticky ``STATUS.ack_error``. A duplicate that comes
       after its entry was taken again by the same core is seen only when a
       later acknowledgement finds its entry free. Recovery is the flush and
       ``rst_n``.
     - ``ack_window`` with an early, a missing and a duplicated
       acknowledgement
   * - A5
     - A CleanUnique meets a meta error after its core lost its copy. The
       presence taken as every core shows the core's own bit, so the home
       node supplies no data and the core is unique without data.
     - medium
     - On a meta error the presence is every core but the requester.
     - ``parity``, meta error in the matching way under such a CleanUnique
   * - A6
     - Errors are never cleared, so a flush does not converge. A tag-error
       way counts as free, a WriteBack misses, and every later read of the
       set reports the error again.
     - medium
     - Recovery is the system flush followed by ``rst_n``, whose array
       clear rewrites every word.
     - ``parity``, continued past the flush and ``rst_n``
   * - A7
     - The sections Results, Decisions and Limits still say that the
       pipeline model lacks the hand-over and the give-up and that case 2 is
       open, and neither model has waiting grants or acknowledgements.
     - medium
     - Open until the models are rerun. The message model takes waiting
       grants, tags and acknowledgements after ``hn_cmp``, the pipeline
       model the new arbiter rules and the waiting-grant mask, and those
       sections are then rewritten from the runs.
     - ``make model`` with the new rules, and the counterexample of each
       rule switched off (section Protocol models, Results)
   * - A8
     - An Evict or WriteBack that hits a way with a meta error has no
       stated outcome, because a presence of every core gives no owner.
     - low
     - It changes nothing and answers ``hit`` with the presence of every
       core but the requester and ``hn_rsp_error``.
     - ``parity``, meta error under Evict and WriteBack, checking the next
       read's probes
   * - A9
     - The meta-error outcome omits the way that swaps out for a cancelled
       pool entry, and does not say whether a free way whose state fails
       parity is valid.
     - low
     - The swapped-out way takes its presence as every core, and a way whose
       meta field fails parity counts as valid.
     - ``parity``, meta error in the way that swaps out and in a free way
       of an otherwise full set
   * - A10
     - The ingress ready rule asks for an active link (both handshake
       signals high), but the scheduler takes lookups from the rise of
       ``mesh_link_active``, before ``mesh_link_ack``.
     - low
     - The ready condition is written exactly. It needs
       ``mesh_link_active`` high, as the ingress does, and not
       ``mesh_link_ack``.
     - ``link_reset``, a lookup offered between the two rising
   * - A11
     - Figures are stale (34-bit responses in the order window, flip-flop
       and cell counts, pins), and the interface says that the bank's
       acknowledgement ports may be refined.
     - low
     - The bank's ports are fixed, the window's 40-bit response is stated,
       the added flip-flops are estimated until synthesis and layout
       replace the counts, and the freeze reason names this review.
     - synthesis and layout of both levels, scan check, bank timing
   * - A12
     - With 16 waiting grants, a fill into a full set whose every valid way
       is named parks until an acknowledgement. A fill parked on a recall
       holds the order window while eight later reads of its set are applied
       and name every way. When the recall completes the fill parks again,
       and the eight reads are never acknowledged because their responses
       wait behind it. In the epoch form of A1 the named reads probe, their
       acknowledgements wait for ``hn_cmp``, and ``hn_cmp`` waits for an
       epoch that the parked fill keeps open.
     - high
     - Revision 4: no parking for named ways. Where every valid way of a
       full set is named, a fill or a cancel's swap takes the oldest way,
       which moves into the pool as a nominated and held entry with its
       waiting grants following it. A held entry is never granted, normal
       or urgent. At most 16 of the 20 pool entries can be held, so a fill
       that waits on a full pool always has an entry to recall. The scanner
       nominates only unnamed ways. Revision 3 had avoided the park with
       eight waiting grants, which case A2 measured as too few.
     - ``hot_sets``; ``ack_window`` with a parked fill and sixteen reads of
       its set, fills and cancels into a full set with every way named, and
       held entries under normal and urgent grant requests, under a
       progress timeout

Release 1.1 review
------------------

The plan of release 1.1 (specification, section Release 1.1 plan) changes the
architecture, so it was reviewed as the acknowledgement was, from the
specification and the change alone, by working concrete cases through it and
recomputing its budgets. The review found four serious cases and eight lesser
ones, and the plan was changed for each. The figures of the bank outline,
the top's side, the sizes, Little's law and the rate estimate were recomputed
and reproduced, apart from the joined fields' area (case C4).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - A recall's completion frees pool entry ``p`` at edge ``F``. A read of
       a core outside ``p``'s presence was matched in the cycle before
       ``F``, saw ``p`` issued, and writes its join at ``F + 1``, into a
       free entry. The answer to the completion has already gone without a
       join, so the read, answered with ``hn_rsp_probe``, never gets
       ``hn_cmp`` and is never acknowledged. Its waiting grant leaks, and a
       victim that later takes ``p`` with the joined flag still set is never
       matched or granted.
     - high
     - The join is decided in the update stage against the entry's status
       at that edge, with the completion's free bypassed into the update
       stage. A read that finds the entry freed there is answered as a plain
       fill. The answer takes the joined fields from the update register as
       well as from the pool, and freeing an entry clears its flag. The
       bank answers every completion, with a joined bit.
     - ``recall_races``: the recall's last response swept around the join's
       SRAM access and update, every ``hn_rsp_probe`` followed by
       ``hn_cmp``, under a progress timeout; the pipeline model with a join
       and the free in the update stage (build part)

       Covered at release 1.1: ``recall_races`` passes in both
       simulators (114 joined reads, joins at offsets -10 to 0 and fills
       at 1 to 30), and the pipeline model passes, with
       ``pipeline_join_bypass`` failing on the lost join (run record
       Bench on the RTL of release 1.1, specification section Protocol
       models).
   * - C2
     - A recall's flit to core 1 leaves, and those to cores 2 and 3 wait
       behind demand probes. Core 7 joins and is answered. The SnpInvalid to
       core 2 then leaves while core 7's read awaits its acknowledgement.
       The bench's check of SnpInvalid flits and the message model's
       protection property both fail on every join, and no model run checks
       progress through the new dependency of ``hn_cmp`` on recall flits.
     - medium
     - Both checks hold per core where the design joins reads: no SnpInvalid
       of a line goes to a core while that core's read of the line awaits
       acknowledgement, nor in the four cycles after. The message model
       gains joins in its main, reset, window and stall configurations, and
       a run in which a core of the presence joins must fail on progress.
     - the bench's SnpInvalid check per core with ``JOINED_READS``,
       ``make ack-gap-fault`` still failing its bad input; ``make model``
       with joins (build part)

       Covered at release 1.1: the bench's per-core SnpInvalid check in
       every run, ``make ack-gap-fault`` failing its bad input, and
       ``make model`` with joins in all four configurations, where
       ``messages_holder_join`` fails on protection (specification,
       section Protocol models).
   * - C3
     - The plan widens the tags but the specification keeps 4-bit waiting
       grant fields in the order window's slot, the tracker's record and the
       demand queue. Entry 17 is stored as 1, so the acknowledgement names
       entry 1 and is dropped, and entry 17 is never freed. With a 4-bit
       record, a probing read on entry 17 finds the slot of entry 1 gone and
       gets ``hn_cmp`` before its own response.
     - medium
     - The size table gives the slot 41 bits, the record 19 and the demand
       queue's entry 78, all following ``clog2(ACK_ENTRIES)``. The RTL
       already takes these widths from the design's package.
     - ``ack_window``: probing reads on entries 16 to 19 while reads on 0 to
       3 are in the window, in both orders, with their tags,
       ``STATUS.ack_error`` clear and the order of ``hn_cmp``

       Covered at release 1.1: ``ack_window`` passes in both simulators,
       with the range test of entries 20 and 31 in each bank.
   * - C4
     - The plan booked 120 um² for 264 joined flip-flops, 0.45 um² each,
       while the candidate sizes cost 0.75 to 0.84 um² a flip-flop. The bank
       would start at up to 52.5% in an outline of 128.7 um, as release 1.0
       met 213 um² of growth with a margin of 55 um².
     - medium
     - The joined entry keeps only its flag and the waiting grant entry (6
       bits, 144 flip-flops, about 110 um²), and the core is read from that
       waiting grant at the completion. The outline is fixed from the
       synthesized RTL of release 1.1 at 52% before its floorplan.
     - ``tools/size_synthesis.sh`` on the RTL of release 1.1, the bank
       floorplan check at 52% (build part)

       Covered at release 1.1: synthesis of the bank gives 16,768 cells,
       the floorplan check passes at 52.0%, and the outline is 17,355
       um² (run record Layouts of release 1.1).
   * - C5
     - An Evict or WriteBack of a recall target after a join answers with
       the tags copy's presence, which lacks the writer, although the
       joined entry still tracks it.
     - low
     - The response gives the union of the two presences.
     - ``recall_races``: an Evict of the joined line by an old holder

       Covered at release 1.1: ``recall_races`` passes, with the Evict
       of the joined line by an old holder with the copy in the tags and
       in the pool.
   * - C6
     - A second read of a joined line has no defined result: before the
       first read's acknowledgement the home node may not issue it, and
       after it the entry is free.
     - low
     - The test is dropped. A joined entry still matches reads of cores in
       its presence, which park until the completion, as a safeguard.
     - ``recall_races``: a read of a core in the presence after the join
       waits for the recall

       Covered at release 1.1: ``recall_races`` passes, with the read of
       a core in the presence after the join.
   * - C7
     - The tracker had to infer a completion without a join from silence at
       a fixed latency, and the converted completion had no place in the
       tracker macro's port order.
     - low
     - ``rcl_answer`` answers every completion with a joined bit, and a
       converted completion is marked waiting, so a retry reads its line.
     - ``recall_races`` under a progress timeout

       Covered at release 1.1: ``recall_races`` passes under its
       progress bound of 200 cycles.
   * - C8
     - Text of release 1.0 goes stale with the change: section Writeback
       says a fill parks behind a dirty recall, and the pool location is in
       bits 4:0.
     - low
     - The plan lists the text that the build part changes with the RTL.
     - documents at the RTL of release 1.1

       Covered at release 1.1: the specification's sections Grant
       acknowledgement, Lookup ingress and order window and Writeback,
       the interface document and the integration notes describe the RTL
       of release 1.1.
   * - C9
     - The plan's outline goals gave no figures, and release 1.0's goals
       (16,500 um² and 98,000 um²) no longer hold the outline.
     - low
     - The plan gives about 16,690 um² for the bank's core and about
       106,200 um² for the top.
     - sign-off goals of release 1.1

       Covered at release 1.1: the locked goals of 17,600 um² and
       108,900 um² hold the outlines of 17,355 um² and 106,380 um² in
       the sign-off runs.
   * - C10
     - At the dirty buffer's reserve, no recall is granted, and joined reads
       can hold all 20 waiting grants of a bank, which stops the ingress for
       every bank until the slice moves.
     - low
     - None in the design: it is back-pressure and recovers when the slice
       accepts writebacks. The plan's tests add joins to the slice stall.
     - ``dirty_stall`` with joins

       Covered at release 1.1: ``dirty_stall`` passes, with 20 joined
       reads whose ``hn_cmp`` came within 109 cycles of the slice
       moving.
   * - C11
     - In the blocked-cycle paragraph of section Grant, with the SRAM
       sampled at ``n + 3``, the held arbiter cycles were one edge early,
       which would hold the lookup accepted at ``m + 19``.
     - low
     - The paragraph names the cycles after edges ``m + 22`` to ``m + 25``.
       The figures that the ports show (the lookup accepted at ``m + 20``
       answered at ``m + 31``) are those that the bench measures on the RTL.
     - ``pool_races``: the grant hold-off in each bank

       Covered at release 1.1: ``pool_races`` passes in both simulators.
   * - C12
     - ``nom_req`` registered at ``m + 4`` from ``nom_avail`` at ``m + 3``
       needs logic between a bank pin and a top register within the port
       budget.
     - low
     - None: the path is that of release 1.0, which met setup in the
       sign-off of both levels.
     - sign-off slack of the top

       Covered at release 1.1: the top's sign-off slack is +53.8 ps at
       ``SS_aged``.

Release 1.2 SRAM clock gates
----------------------------

The SRAM clock gates of release 1.2 (specification, section Memories) change
the RTL of every wrapper. Case G1 was found by the bench on the first
version of the change, and the others by working the change through. Each
names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - G1
     - A tag way gated by its own ``ce`` has no clock edge in an idle
       bank, so the testbench's soft-error injection, which acts at the
       macro's falling clock edge, lands after the next read of the word.
     - serious
     - A tag way's clock stops only in write cycles that write another
       way (enable ``ce | !we``). The age macro and the top's macros are
       gated by ``ce``, since their models inject nothing.
     - ``parity``: failed with ``ce`` alone, passes with ``ce | !we``
       (run record SRAM clock gating)
   * - G2
     - The enable is formed late in the cycle by the arbiter and the
       update stage, and must meet the gate's setup, which counts from the
       gate's clock pin, ahead of the macro's.
     - medium
     - None in the RTL. The gates sit by their macros, and the sign-off's
       gating check times the enables at every corner.
     - sign-off slack, gating items, at ``SS_aged``
   * - G3
     - With its clock stopped a macro holds its last read data, where the
       free-running macro read an unknown word after a cycle without a
       read.
     - low
     - None: the design uses read data only in the cycle after a read,
       as section Memories states.
     - every bench run in both simulators, ``xcheck``
   * - G4
     - In shift mode the macros hold no chain, but their clocks pass
       through gates whose enables come from scan flip-flops.
     - low
     - ``scan_en`` opens every gate, so the macros are clocked in every
       shift cycle and their input hold is timed in that mode as before.
     - sign-off slack in the shift mode, the scan shift check
   * - G5
     - The gate delays the macro's clock behind the registers' clock,
       so the macro's input hold grows by the gate's delay.
     - medium
     - None in the RTL. Hold repair pads the macro inputs, and the
       sign-off's hold check covers them at every corner.
     - sign-off slack, hold at ``FF`` and ``FF_aged``
