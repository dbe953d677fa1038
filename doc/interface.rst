Torrent-SF interface
====================

This document gives what is seen at the ports and registers of ``torrent_sf``
and ``tsf_bank``. Behaviour inside the block, the outcome table and the
address mapping are in the Torrent-SF specification. Every output of both
levels comes from a register. Every input is sampled into a register before
it reaches logic, except the few top inputs listed in the specification
(section Top port delays). No port accepts a transfer while the logic behind
it is in reset.

Top ports
---------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ======  =========================================
port               dir  width  clock   function
=================  ===  =====  ======  =========================================
``clk``            in   1              core clock, 1.111 ns
``hclk``           in   1              fabric clock, 2.5 ns, asynchronous
``rst_n``          in   1      clk     core reset, active low, synchronous
``hresetn``        in   1      hclk    fabric reset, active low, synchronous
``scan_en``        in   1      clk     scan enable, low in functional mode
``scan_in``        in   43     both    chain inputs, ``8*b + k`` is bank ``b``
                                       chain ``k``, 32 to 41 the top's ``clk``
                                       chains, 42 its ``hclk`` chain
``scan_out``       out  43     both    chain outputs, numbered as ``scan_in``
=================  ===  =====  ======  =========================================

Home-node pipeline
~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``hn_req_valid``       in   1      a lookup is offered
``hn_req_ready``       out  1      the block takes the lookup in this cycle
``hn_req_addr``        in   40     byte address, bits 5:0 ignored
``hn_req_op``          in   3      opcode (the specification, section Opcodes)
``hn_req_core``        in   5      requesting core
``hn_rsp_valid``       out  1      one response, in request order
``hn_rsp_hit``         out  1      the line was tracked when the lookup was
                                   applied
``hn_rsp_presence``    out  32     presence before the update, zero on a miss,
                                   the recall's targets for a joined read
``hn_rsp_probe``       out  1      the lookup raised demand probes or joined a
                                   recall in flight
``hn_rsp_error``       out  1      a parity error was found in a way of the set
                                   that the lookup read
``hn_rsp_tag``         out  7      grant tag of a read (``{bank, entry}``, bank
                                   in bits 6:5), zero for other opcodes
``hn_ack_valid``       in   1      a read's core has its data or grant (CHI
                                   CompAck), one-cycle pulse
``hn_ack_tag``         in   7      ``hn_rsp_tag`` of that read's response
``hn_ack_core``        in   5      requesting core of that read
``hn_cmp_valid``       out  1      the demand probes of one lookup, or the
                                   recall that it joined, are done
``hn_cmp_addr``        out  34     line address (``addr[39:6]``) of that lookup
``hn_cmp_core``        out  5      requesting core of that lookup
=====================  ===  =====  =============================================

A lookup transfers at a ``clk`` edge where ``hn_req_valid`` and
``hn_req_ready`` are both high. ``hn_req_ready`` comes from a register and
does not depend on ``hn_req_valid`` or the offered request. It is low while
any bank has no waiting grant to spare, as the specification, section Lookup
ingress and order window, gives exactly. The home node always accepts a
response, so ``hn_rsp`` has no ready. ``hn_rsp_error`` and ``hn_rsp_tag`` are
valid with ``hn_rsp_valid``. ``hn_rsp_error`` is set as the specification,
section Parity, gives. An uncontended lookup (the specification, section Bank
pipeline) accepted at edge ``n`` has ``hn_rsp_valid`` sampled high at edge ``n
+ 7`` at the latest. After a reset ``hn_req_ready`` stays low until the mesh
has dropped the old link (section Credits across a link reset).

``hn_cmp_valid`` is a one-cycle pulse. It follows the last snoop response of
the lookup's demand probes and, where one of them returned dirty data, the
acceptance of that line's second writeback beat by the cache slice. For a read
that joined a recall it follows the recall's last snoop response and, where
the line came back dirty, the acceptance of its second writeback beat. It
comes once that lookup's response has left the order window, at least one
cycle after its ``hn_rsp_valid``. The order of ``hn_cmp`` between lookups is
free. Demand probes leave without waiting for their lookup's ``hn_rsp``.

Each cycle with ``hn_ack_valid`` high carries one acknowledgement, and there
is no ready. Every response to a ReadShared, ReadUnique or CleanUnique must be
acknowledged exactly once, with that response's ``hn_rsp_tag`` and the read's
core, after its ``hn_rsp_valid`` and, where it raised probes, after its
``hn_cmp``. Evict, WriteBack and reserved opcodes are never acknowledged.
Acknowledgements may come in any order. An acknowledgement frees the waiting
grant that its tag names if that grant is taken and its core matches.
Otherwise it changes nothing and sets ``STATUS.ack_error``. A bank has 20
waiting grants, so a tag whose bits 4:0 are 20 to 31 names none and is dropped
in the same way. A read that is never acknowledged keeps its waiting grant
until a core reset. ``hn_ack_valid`` is ignored while the core domain is in
reset.

Mesh
~~~~

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``mesh_snp_valid``     out  1      one snoop flit
``mesh_snp_flit``      out  64     the flit (below)
``mesh_snp_credit``    in   1      one snoop credit per cycle high
``mesh_link_active``   out  1      the block's side of the link is up
``mesh_link_ack``      in   1      the mesh's side of the link is up
``mesh_rsp_valid``     in   1      one response beat
``mesh_rsp_txn``       in   8      transaction number from the snoop
``mesh_rsp_core``      in   5      responding core
``mesh_rsp_dirty``     in   1      the response carries modified data
``mesh_rsp_last``      in   1      last beat of the response
``mesh_rsp_data``      in   256    data beat
``mesh_rsp_credit``    out  1      one response credit per cycle high
=====================  ===  =====  =============================================

Snoop flit:

========  =======================================================
bits      field
========  =======================================================
[7:0]     transaction number: [7] generation, [6:0] tracker entry
[12:8]    target core
[15:13]   opcode: 0 SnpInvalid (back-invalidation), 1 SnpUnique
          (demand invalidate), 2 SnpShared (demand downgrade)
[49:16]   line address, ``addr[39:6]``
[63:50]   zero
========  =======================================================

Every target core answers every snoop once, whether it holds the line or
not. A clean answer is one beat with ``last`` high and ``dirty`` low. A dirty
answer is two beats with ``dirty`` high on both and ``last`` on the second,
beat 0 carrying bytes 0 to 31. The two beats of one answer arrive in order
and no beat of another answer comes between them. After SnpShared a core
that held the line modified answers dirty and keeps a shared copy. After
SnpInvalid or SnpUnique it keeps nothing.

The block sends a flit only while it holds a snoop credit and spends one per
flit. It counts up to 63 credits. The mesh sends a beat only while it holds a
response credit and spends one per beat. The block returns one response
credit on each beat's arrival.

Cache slice
~~~~~~~~~~~

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``cs_wb_valid``        out  1      a writeback beat is offered
``cs_wb_ready``        in   1      the slice takes it in this cycle
``cs_wb_addr``         out  34     line address, ``addr[39:6]``
``cs_wb_last``         out  1      second beat of the line
``cs_wb_data``         out  256    data beat
=====================  ===  =====  =============================================

A line is two beats, beat 0 (bytes 0 to 31, ``last`` low) then beat 1
(``last`` high), with the same address. A beat is held, unchanged, until
``cs_wb_ready``. No beat of another line comes between the two beats of one
line.

AHB-Lite
~~~~~~~~

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``ahb_hsel``           in   1      slave select
``ahb_haddr``          in   12     byte address
``ahb_htrans``         in   2      transfer type
``ahb_hwrite``         in   1      write
``ahb_hsize``          in   3      ignored, every access is a word access
``ahb_hwdata``         in   32     write data
``ahb_hready``         in   1      the bus's ready
``ahb_hrdata``         out  32     read data
``ahb_hreadyout``      out  1      this slave's ready
``ahb_hresp``          out  1      error response
=====================  ===  =====  =============================================

Every port runs on ``hclk``. A transfer is a NONSEQ or SEQ access with
``ahb_hsel`` and ``ahb_hready`` high. A write that reaches the ``clk``
domain, and a snapshot, hold ``ahb_hreadyout`` low until the ``clk`` side
has acknowledged, so a read that follows always shows the value in use. An
error is the usual two-cycle ERROR response.

Registers
---------

Word registers at byte offsets. Other offsets read zero and ignore writes.
A write to ID or to a counter is ignored and answered OKAY. Bits outside a
register's fields read zero, and a write ignores them.

======  =============  =======  ===========  ========================================
offset  name           access   reset        content
======  =============  =======  ===========  ========================================
0x000   ID             RO       0x5453_4601  identifier
0x004   CTRL           RW       0x1          [0] sweep enable
0x008   HIGH_WATER     RW       18           [6:0] pool high-water mark, set from
                                             bits 6:0 of a write and then clamped
                                             to 20
0x00C   RESERVE        RW       0x0008_1002  [5:0] snoop credit reserve, [14:8]
                                             tracker reserve, [21:16] dirty-buffer
                                             reserve, each holding back grant
                                             requests only
0x010   STATUS         RO, W1C  0            [0] ``mesh_link_active`` (the block's
                                             side of the link), [1] banks ready, [2]
                                             parity error (sticky, write 1 to clear),
                                             [8:3] snoop credits at the last snapshot,
                                             [9] acknowledgement error (sticky, write
                                             1 to clear)
0x014   SNAPSHOT       WO       none         a write of any value copies every
                                             counter and the snoop credit count
0x020   LOOKUPS        RO       0            lookups accepted
0x024   FILLS          RO       0            fills, joined reads included
0x028   FILL_WAITS     RO       0            reads that parked, counted once a
                                             read
0x02C   NOMINATIONS    RO       0            ways moved into a pool
0x030   CANCELS        RO       0            nominated entries cancelled
0x034   RECALLS        RO       0            granted entries written into the
                                             recall tracker
0x038   DEMAND_PROBES  RO       0            demand snoop flits sent
0x03C   DROPPED        RO       0            snoop responses dropped
0x040   PARITY         RO       0            parity errors
======  =============  =======  ===========  ========================================

The counters are 32 bits, wrap, count in ``clk`` and read as their value at
the last snapshot. Either reset clears the counters' snapshot, so they read
zero until the next one. STATUS is held on the ``hclk`` side. Its bits 0 to 2
and 9 follow the ``clk`` domain within four ``hclk`` cycles, and bits 8:3 hold
the snoop credit count returned with the last snapshot, which only
``hresetn`` clears. Bit 9 (``ack_error``)
takes the first free bit above the credit count (section Acknowledgement with
a wrong tag).

The scheduler asks a bank for a grant only while the snoop credits, free
tracker entries and free dirty-buffer lines are each above their reserve in
RESERVE, unless the bank is urgent. A recall that has been granted finishes
whatever RESERVE holds. A grant request made before a write to RESERVE may
still be granted after it, at most one a bank.

While the ``hclk`` side sees the core domain in reset, an access to CTRL,
HIGH_WATER, RESERVE, a write to STATUS or SNAPSHOT, or a read of a counter
waits until the crossing is idle and then returns ERROR, with no effect.
An access that the ``clk`` side served before it entered reset may instead
end OKAY, a read with the value served and a snapshot with the credit count
taken. The reset then returns a written register to its reset value.
Reads of ID and STATUS and accesses to other offsets succeed. An access that
begins within four ``hclk`` cycles of ``rst_n`` rising may get either answer.

Bank ports
----------

Every bank input is driven from a top register and sampled into a bank
register. Every bank output comes from a bank register.

=====================  ===  =====  =============================================
port                   dir  width  function
=====================  ===  =====  =============================================
``clk``                in   1      core clock
``rst_n``              in   1      core reset, from the top's reset register
``scan_en``            in   1      scan enable
``scan_in``            in   8      chain inputs
``scan_out``           out  8      chain outputs
``bank_id``            in   2      bank number, tied at the top
``lk_valid``           in   1      one lookup, spends one of the top's credits
``lk_addr``            in   34     line address
``lk_op``              in   3      opcode
``lk_core``            in   5      requesting core
``lk_seq``             in   6      the top's order number, returned
``lk_credit``          out  1      one ingress entry freed
``bank_ready``         out  1      the array clear is done
``rsp_valid``          out  1      one response
``rsp_seq``            out  6      order number of the lookup, of which
                                   the top reads bits 3:0
``rsp_hit``            out  1      the line was tracked
``rsp_presence``       out  32     presence before the update
``rsp_probe``          out  1      demand probes are needed
``rsp_probe_mask``     out  32     target cores
``rsp_probe_inval``    out  1      1 SnpUnique, 0 SnpShared
``rsp_probe_dirty``    out  1      a target may hold the line modified
``rsp_addr``           out  34     line address of the lookup
``rsp_core``           out  5      requesting core
``rsp_error``          out  1      a parity error in the set read
``rsp_ack_entry``      out  5      waiting grant taken by a read, no meaning
                                   for other opcodes
``rsp_joined``         out  1      the read joined a recall in flight
``ack_valid``          in   1      one acknowledgement for this bank
``ack_entry``          in   5      the waiting grant that it names
``ack_core``           in   5      the read's requesting core
``ack_free``           out  1      pulse: an acknowledgement freed a waiting
                                   grant
``nom_req``            in   1      ask for a nominated entry
``nom_txn``            in   8      transaction number for the grant
``nom_ack``            out  1      answer to ``nom_req``
``nom_granted``        out  1      an entry was granted and is issued
``nom_entry``          out  6      granted entry
``nom_addr``           out  34     its line address
``nom_presence``       out  32     its presence, the recall's targets
``nom_dirty``          out  1      its state is unique
``nom_avail``          out  1      a nominated entry that is not held exists
``nom_urgent``         out  1      a fill waits on a full pool
``rcl_valid``          in   1      a recall completed
``rcl_entry``          in   6      its pool entry
``rcl_txn``            in   8      its transaction number
``rcl_addr``           in   34     its line address
``rcl_answer``         out  1      answer to a ``rcl_valid``, two cycles after
                                   it
``rcl_answer_joined``  out  1      the completion matched and a read had
                                   joined the recall
``rcl_answer_core``    out  5      requesting core of the joined read
``rcl_answer_entry``   out  5      waiting grant of the joined read
``cfg_high_water``     in   7      high-water mark, clamped by the bank too
``cfg_sweep_enable``   in   1      background sweep on
``evt_fill``           out  1      pulse: a fill
``evt_fill_wait``      out  1      pulse: a fill parked on a recall
``evt_nominate``       out  1      pulse: a way moved into the pool
``evt_cancel``         out  1      pulse: a nominated entry cancelled
``evt_parity_error``   out  1      pulse: a parity error
``evt_ack_error``      out  1      pulse: an acknowledgement was dropped
``pool_count``         out  7      nominated and issued entries
=====================  ===  =====  =============================================

The top starts with ``LK_CREDITS`` = 8 credits a bank after reset and spends
one per ``lk_valid``. It also starts a grant count of ``ACK_ENTRIES`` = 20 a
bank, takes one for each read on ``lk_valid`` and adds one for each
``ack_free``. The top registers each ``hn_ack`` and sends it to the bank that
``hn_ack_tag[6:5]`` names, with ``hn_ack_tag[4:0]`` on ``ack_entry``. The bank
drops an ``ack_entry`` of 20 to 31 with ``evt_ack_error``. ``nom_req`` is
answered by one ``nom_ack`` before the next ``nom_req`` of that bank. A bank's
responses leave in lookup order, except that a parked lookup answers after its
replay.

A response with ``rsp_joined`` set has ``rsp_probe`` clear, and the top
gives ``hn_rsp_probe`` for it. Every ``rcl_valid`` gets exactly one
``rcl_answer``, two cycles later, whether or not the completion matched its
entry. ``rcl_answer_joined``, ``rcl_answer_core`` and ``rcl_answer_entry``
are valid with it and carry meaning only when ``rcl_answer_joined`` is set.
The top keeps the recall's tracker entry until the answer.

Where requests meet
-------------------

The cases below are every place where two requests can meet on one line or
one resource. Where an outcome is given, the bench can check it. Where the
order is free, each allowed outcome is listed.

Same line, back to back
~~~~~~~~~~~~~~~~~~~~~~~

Lookups of one line are applied in request order, whatever their distance,
and each sees the update of the one before. Their responses leave in request
order. A lookup behind a parked lookup of the same line parks behind it.

Same set, back to back
~~~~~~~~~~~~~~~~~~~~~~

Lookups of different lines in one set are applied in request order. A lookup
whose set was read by a lookup in the previous access is delayed one cycle,
which only adds latency. A fill into a full set chooses its victim from the
set as the earlier lookups left it, so two fills in a row never take the same
way. Lookups of different sets or banks have no order between their updates,
and only their responses are ordered.

Lookup against a pool entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line's pool entry is in one of three statuses when the lookup is applied:

=========================  ==========================  ============================
lookup                     nominated                   granted or issued
=========================  ==========================  ============================
ReadShared, ReadUnique,    cancel, ``hit`` 1, the      core in the entry's
CleanUnique                entry's presence, line      presence: parks until the
                           back in the tags, outcome   recall completes, then
                           table applied               replays as a miss (``hit``
                                                       0, presence 0, fill).
                                                       Other core: joins the
                                                       recall (below)
Evict, WriteBack           ``hit`` 1, core's bit       ``hit`` 1, the entry's
                           cleared, an empty entry     presence, no change
                           freed
reserved                   ``hit`` 1, no change        ``hit`` 1, no change
=========================  ==========================  ============================

A grant and a lookup of the granted line meet in the bank's update stage,
where they are applied in order. A lookup applied before the grant cancels
the entry, and the grant then takes another entry or answers none. A lookup
applied after it sees the entry issued. The order between a lookup and a
grant is free, and the bench tells the two outcomes apart by ``hn_rsp_hit``.
After a cancel no SnpInvalid for that nomination is sent. After a grant every
holder of the entry's presence gets one SnpInvalid.

Read joining a recall
~~~~~~~~~~~~~~~~~~~~~

A ReadShared, ReadUnique or CleanUnique of core ``c`` whose line is in an
issued pool entry, where ``c`` is not in that entry's presence, joins the
recall. It is answered without waiting for the recall, with ``hit`` 1, the
entry's presence (the recall's targets) and ``hn_rsp_probe`` 1, and no
demand probe is sent for it. The line is then tracked as after a miss fill by
``c`` (presence ``{c}``, the state of a miss), and the read takes a waiting
grant and a tag like any read. Its ``hn_cmp`` follows the recall's last
snoop response and, for a dirty line, the acceptance of its second writeback
beat. A full set with no free pool entry parks the read on the full pool,
and it joins or misses when it replays.

While the recall is still in flight, later lookups of the line meet the copy
that the join wrote:

* A read of a core in the recall's presence parks until the recall
  completes, whether the copy is in the tags or has moved into the pool.
* A read of another core is applied to the copy as the outcome table says.
* An Evict or WriteBack is applied to the copy, and its response gives the
  union of the copy's presence and the recall's.
* A reserved opcode answers with the copy's presence alone.

Lookup of a line that awaits acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a read's application until its acknowledgement, no SnpInvalid of its
line is sent to the read's core, so none reaches it between that read's
``hn_rsp_valid`` and its ``hn_ack_valid``. The line is not granted for
recall in that time. A recall that a read joined was granted before it, and
its SnpInvalid flits go only to the recall's targets, which do not include
the read's core. Lookups of the line in that time are applied in request
order as the outcome table says, and answer as they would without the wait.
A read is accepted only while its bank has a waiting grant to spare, so no
read waits inside the block for an acknowledgement, and ``hn_req_ready``
stays low instead.

A fill into a full set, and a read that cancels a nominated entry of a full
set, take the oldest way that no waiting grant names. Where every way is
named they take the oldest way, which moves into the pool as a held entry
(the specification, section Grant acknowledgement). No lookup waits for a
named way. The waiting grants follow the line into the pool and back, and a
held entry answers lookups as a nominated entry does but is never granted,
whether the request is urgent or not.

An acknowledgement and a fill of its set whose victim is chosen a few cycles
later meet in either order, so the acknowledged way may or may not be among
the fill's unnamed candidates. In the same way an acknowledgement that frees
the last waiting grant of a held entry and a grant request of its bank meet
in either order, so the grant may or may not take that entry. Every such
outcome is allowed. The specification, section Grant acknowledgement, gives
the edges.

Acknowledgement with a wrong tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An acknowledgement whose tag names a free waiting grant, one of another core,
or one of entries 20 to 31, which do not exist, changes nothing and sets
``STATUS.ack_error``. This covers an acknowledgement sent before its response
and one sent twice. A second acknowledgement that comes after the entry was
taken again by a read of the same core frees that read's entry instead, and
the fault shows only when a later acknowledgement finds its entry free.

Evict crossing a recall
~~~~~~~~~~~~~~~~~~~~~~~

An Evict or WriteBack of a line whose recall is issued answers ``hit`` 1 with
the entry's presence and changes nothing, unless a read has joined the
recall (section Read joining a recall). The entry stays issued, and the
recall's snoop still goes to that core, which answers clean because it no
longer holds the line. The entry is freed only by the recall's completion,
which the bank accepts only with matching entry, transaction number and
line address. After the completion, an Evict of the line misses, unless a
read joined the recall and its copy is still tracked.

A lookup in the cycle of a completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read that meets a completion of its line, by a core in the recall's
presence, either parks and replays at once or finds the entry freed. Both
give ``hit`` 0, presence 0 and a fill. A read of another core either joins
the recall, and then gets its ``hn_cmp`` after the completion, or finds the
entry freed and is answered as a plain fill (``hit`` 0, presence 0,
``hn_rsp_probe`` 0). The bank decides this in its update stage, where a
completion's free is bypassed for reads, so every read answered with
``hn_rsp_probe`` gets its ``hn_cmp``. An Evict or WriteBack in the cycle of
the free is answered as against the issued entry, or for a joined line as
against the copy alone.
For a joined line the outcome is fixed by the cycle of the free, which the
specification, section Reads that join a recall, gives from the edge of the
recall's last response.

Response against a cancel
~~~~~~~~~~~~~~~~~~~~~~~~~

A response never meets a cancelled entry. A snoop is sent only for a granted
entry, and a lookup cancels only a nominated one. A ``nom_ack`` that grants
nothing releases the tracker entry that was set aside for it, and no flit
is sent.

Response with an unknown transaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response whose transaction is not outstanding (the entry is free or its
generation differs) or whose core is not an outstanding target of it is
dropped. Its data is discarded, its credits are returned and it adds one to
DROPPED.

Demand probes and a later lookup of the line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup of a line whose earlier lookup's demand probes are still out is
applied to the presence that the earlier lookup left, and may probe the
earlier requester before the home node has granted it the line. The
integration notes give what the home node and the core must do then.

Demand probe and back-invalidation of one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line downgraded by a SnpShared can be nominated and granted for recall
before the SnpShared is sent. No SnpInvalid flit leaves while a demand probe
that has reached the top is unsent, so the owner always receives the
SnpShared first. The SnpShared then carries the dirty data, and the
SnpInvalid is answered clean.

Lookup of a line whose dirty recall is writing back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recall's pool entry stays issued until the second writeback beat of the
line has been accepted. A read of the line by a core in the recall's presence
parks until then. A read of another core joins the recall, and its ``hn_cmp``
comes only after that acceptance. In both cases the home node reads the slice
only after the new data is in it. An Evict or WriteBack answers as against an
issued entry, or for a joined line as section Read joining a recall gives. A
demand probe that returned dirty data gives ``hn_cmp`` only after the same
acceptance. Its line stays in the tags, so a later read of it would hit with
no probe. The home node holds such a read until the earlier read is
acknowledged (integration notes).

Credits across a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link is up while ``mesh_link_active`` and ``mesh_link_ack`` are both
high. The sequence is:

1. ``rst_n`` lowers ``mesh_link_active``. Both sides drop every credit they
   hold or have granted.
2. The mesh discards every snoop and response of this block that is in
   flight, then lowers ``mesh_link_ack``.
3. After the array clear, and once it has seen ``mesh_link_ack`` low, the
   block raises ``mesh_link_active`` and ``hn_req_ready`` may rise again.
4. The mesh raises ``mesh_link_ack`` and then grants snoop credits.
5. Having seen ``mesh_link_ack`` high, the block grants ``RSP_CREDITS`` = 8
   response credits, one pulse a cycle.

While the link is not up, ``mesh_snp_credit`` pulses are ignored, no flit is
sent, and a response beat is ignored without a credit and without being
counted. The mesh lowers ``mesh_link_ack`` only in answer to
``mesh_link_active`` falling.

AHB access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

See section Registers. An access that is waiting on the crossing when the
core domain enters reset ends with ERROR and has no effect in either domain,
unless the ``clk`` side served it before entering reset, in which case it
may end OKAY with the data served.
An access in the first ``hclk`` cycle after ``hresetn`` ends is served
normally.

Fabric reset during a write or a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` in any cycle of a configuration write or of a snapshot ends the
transfer. The configuration in both domains returns to its reset values, so
the write is never applied in part, twice or as zero after the reset.
