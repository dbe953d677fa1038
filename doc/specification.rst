Torrent-SF specification
========================

Torrent-SF is the snoop filter of one home node in a 32-core server processor.
It tracks 8,192 lines of the private caches (those of this home node's share)
in four banks of 256 sets and eight ways, answers one home-node lookup per
cycle, and removes victims ahead of need by back-invalidating them in probe
slots that demand probes leave idle. It is built on ASAP7 at 900 MHz as two
levels: the bank partition ``tsf_bank``, placed four times, and the top
``torrent_sf``, which holds the banks, the probe slot scheduler, the recall
tracker, the dirty recall buffer and the AHB-Lite registers.

Every port, register and point where requests meet on one address or
resource is specified in the Torrent-SF interface document. The integration
notes cover what the surrounding tile must do.

Overview
--------

A lookup enters on the home-node pipeline, is routed to one bank by its
address, and is answered in request order with the line's presence before the
update. A fill (a ReadShared, ReadUnique or CleanUnique that misses) takes the
lowest-numbered free way of its set. Where the set is full, the oldest way
that no waiting grant names, or the oldest way if every way is named, moves
into the bank's victim pool as nominated, and the fill takes that way in the
same update.
The top's probe slot scheduler asks a bank for a nominated entry, the bank
grants it in order with lookups, and the scheduler sends a back-invalidation
snoop (SnpInvalid) to each holder. When every holder has answered, and any
dirty data has been accepted by the cache slice, the completion frees the pool
entry. A read of a line whose recall is in flight, by a core that the recall
does not target, joins the recall. It is answered at once, and its
``hn_cmp`` follows the recall's completion.

Demand probes (SnpUnique, SnpShared) are raised by lookups that must take a
line from other cores. They have priority over back-invalidations in every
probe slot. The home node learns that they are done from ``hn_cmp``.

Each read's response carries a grant tag, and the home node returns it on
``hn_ack`` once the read's core has the data. Until then the bank keeps the
read as a waiting grant, which follows the line into the victim pool and back,
and the line is not granted for recall. No SnpInvalid of it reaches the
read's core, since a recall that the read joined does not target that core.

The design holds 39 SRAM macros: 32 tag macros and four age macros in the
banks, one recall tracker macro and two dirty recall buffer macros at the
top.

Address mapping
---------------

A line address is ``addr[39:6]``. Bank, set and tag are:

=========  ================================  =====
field      function                          bits
=========  ================================  =====
bank       ``addr[7:6] ^ addr[12:11]``       2
set        ``addr[15:8] ^ addr[23:16]``      8
tag        ``addr[39:16]``                   24
=========  ================================  =====

The line address is recovered from tag, set and bank: ``addr[15:8]`` is the
set XOR ``tag[7:0]``, and ``addr[7:6]`` is the bank XOR ``addr[12:11]``.

The bank hash departs from the architecture plan, which took
``addr[17:16]``. The chip interleaves home nodes on ``addr[10:6]``, so every
line of this home node has the same ``addr[10:6]``. With ``addr[17:16]`` the
set bits 1 and 0 (``addr[9:8] ^ addr[17:16]``) then equal the bank bits XOR a
constant in every bank, and only 64 of the 256 sets of a bank are used. With
``addr[12:11]`` every set of every bank is reachable when ``addr[10:6]`` is
constant.

Lookups
-------

Opcodes
~~~~~~~

===  ===========  =============================================
op   name         meaning for the filter
===  ===========  =============================================
0    ReadShared   the requesting core will hold a shared copy
1    ReadUnique   the requesting core will hold the line unique
2    CleanUnique  as ReadUnique, the core already has the data
3    Evict        the core dropped a clean copy
4    WriteBack    the core wrote back and dropped the line
5-7  reserved     looked up and answered, no change
===  ===========  =============================================

Line states
~~~~~~~~~~~

A tracked line has a 32-bit presence vector ``P`` and a state. Shared (1)
allows any number of holders, none of which may hold the line modified.
Unique (2) has exactly one holder, which may hold it modified. Invalid is 0,
and 3 is not written and is read as unique.

Outcome table
~~~~~~~~~~~~~

For a lookup by core ``c``, with ``o`` the owner of a unique line:

.. list-table::
   :header-rows: 1

   * - op
     - miss (tags and pool)
     - hit shared
     - hit unique, ``o != c``
     - hit unique, ``o == c``
   * - ReadShared
     - fill, ``P = {c}``, shared
     - ``P |= {c}``, no probe
     - SnpShared to ``o``, ``P = {o, c}``, shared, probe dirty
     - no change
   * - ReadUnique, CleanUnique
     - fill, ``P = {c}``, unique
     - SnpUnique to ``P & ~{c}`` (none if empty), ``P = {c}``, unique
     - SnpUnique to ``o``, ``P = {c}``, unique, probe dirty
     - no change
   * - Evict, WriteBack
     - no change
     - ``P &= ~{c}``, an empty ``P`` frees the way
     - ``P &= ~{c}``
     - ``P`` becomes empty, frees the way
   * - reserved
     - no change
     - no change
     - no change
     - no change

The response carries ``hit`` (the line was tracked in the tags or the pool
when the lookup was applied) and the presence before the update (zero on a
miss). A lookup that sends demand probes answers with ``probe`` set at once.
A read that joins a recall in flight is applied as a miss, but its response
shows the recall's presence (section Reads that join a recall).
"Probe dirty" means that a target may hold the line modified, so a line of
the dirty recall buffer is reserved for it. A snoop response to SnpShared
from a core that held the line modified returns the data dirty, and the core
keeps a shared copy.

The set's ages change as section Age rule gives, even on a hit that the
table marks no change.

Bank pipeline
-------------

The bank makes one SRAM access per cycle: a read of all nine macros of a set,
or a write. The lookup pipeline, counted in ``clk`` edges from the edge that
accepts ``hn_req`` at the top, is:

====  ===========================================  =================================
edge  work in the cycle before the edge            register written at the edge
====  ===========================================  =================================
1     top ingress, bank decode                     top request register
2     spine to the bank                            bank input register
3     arbiter, SRAM address and enable             SRAM access (the macros sample)
4     SRAM read                                    512-bit tag and 32-bit age registers
5     tag compare, way select, pool match,         compare register
      oldest and free way, bypass
6     new presence, state and age, response        bank response and update registers
7     bank to top, order window                    ``hn_rsp`` output registers
====  ===========================================  =================================

There is no spare stage. An uncontended lookup accepted at edge ``n`` is
answered at edge ``n + 7`` (``hn_rsp_valid`` sampled high). A lookup is
uncontended when it meets no other lookup, which the testbench sees at the
ports as all of the following:

* every earlier lookup of its bank was answered by edge ``n + 1``, so its
  bank holds no other lookup, queued, in flight or parked, and no other
  lookup's update still waits for the SRAM port,
* every earlier lookup of any bank was answered by edge ``n + 6``, so no
  older response holds it in the order window,
* it does not park on a recall or on a full pool (section Victim pool). A
  lookup that does is answered after its replay, even where it meets no
  other lookup.

The bound then holds whatever the scanner, its sweep and the grants do.
Background accesses never take the port that such a lookup needs (section
Arbiter). A grant request holds off lookups only while it is urgent, which
needs a parked fill in the bank, or after lookups of its bank have blocked it
for 15 cycles in a row (section Grant).

Arbiter
~~~~~~~

The arbiter picks one access each cycle in this order: the pending update
(a write), a parked lookup being replayed, the oldest lookup of the ingress
queue, a scanner read. No read is issued during the array clear, or while a
grant request holds off reads so that the update stage drains (section
Grant). The bank holds ``LK_CREDITS`` = 8 ingress entries and returns a
credit each time it takes one.

A pending update gives its slot, once, to the oldest lookup of the ingress
queue when all of the following hold:

* the lookup is of another set than the update, or of the same set while no
  read of that set is in the read data stage (between the SRAM access and
  the compare),
* the lookup could otherwise issue in this cycle (a park slot is free for it
  and no same-set stall holds it),
* no parked lookup is ready to replay,
* the array clear is over and no grant request is holding off reads,
* the compare stage holds no lookup, no replay and no scanner read of a full
  set, so that no second update is registered in the next cycle.

The update then stays in the update register and is written in the next
cycle, when it cannot give its slot again. Later readers of its set take it
by the usual bypass, and a lookup of its own set takes it from the write in
the previous access. The condition on the read data stage keeps that lookup
from needing the update register as well (section Same-set stall and
bypass). Otherwise an update is written in the cycle after it is registered.

No background access takes the port in a cycle in which a lookup could
issue. The background accesses are scanner reads and the updates of their
nominations. A scanner read issues only in a slot that no update, replay or
lookup wants, only where neither of the two previous accesses was a scanner
read, and never while a grant request waits. With this spacing the compare
stage holds no scanner read while a nomination's update is pending. A lookup
that meets no other lookup has no other read ahead of it in the compare or
read data stage either, so a nomination's update can always give way to it,
whatever its set, and the scanner never delays it.

Same-set stall and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~

An update is only computed in the cycle after its compare, so a lookup or
replay of the set read by a lookup or replay in the previous access waits one
cycle. A scanner read waits behind a lookup or replay of its set in the same
way, but no read waits behind a scanner read. Instead, a scanner read whose
set is read again in the next access gives up its nomination. It moves no way
into the pool, and the way is left to the sweep or to the next fill of the
set.

Every later reader of a set takes, by bypass in the compare stage, each
update to that set that was registered or written after its own SRAM read.
These are two sources: the update register (newest) and the update written
in the previous access. The reader takes one source for the whole set, the
update register where its set matches, else the last written update where
that matches. The ways and the age word that the chosen update writes
replace those of the SRAM read, and the other ways come from the SRAM read.
The same-set stall and the hand-over rule of section Arbiter keep both
sources from holding an update of one set at once, which one choice for the
set could not merge.

Pool entries need the same care across sets. A lookup that takes a free pool
entry (a fill into a full set, or a scanner read) must see every entry taken
by the lookup ahead of it. Where the entry is chosen in the compare stage,
the claim reaches the pool only at the end of the update stage, so the
compare stage treats the entry claimed by the lookup in the update stage as
taken. Choosing the entry in the update stage from the pool's registers, one
lookup a cycle, needs no such bypass. Without either, two fills into full
sets one cycle apart take the same entry and one victim is lost.

The bank pipeline model (section Protocol models) checks these rules cycle by
cycle, with the arbiter as built.

Victim pool
-----------

The pool holds ``POOL_ENTRIES`` = 24 entries a bank, four more than the
waiting grants, so that a full pool always holds entries that an urgent
grant can take (section Grant acknowledgement). The count is set in the
design's package, and every width that holds a pool entry follows from it,
so the pool may take ``ACK_ENTRIES + 1`` = 21 to 64 entries. The bank's pool
entry ports (``nom_entry``, ``rcl_entry``) are 6 bits and ``pool_count`` 7
bits at every such size. The waiting grants and the recall tracker's record
keep a pool entry in ``clog2(POOL_ENTRIES)`` bits, 5 up to 32 entries and 6
above.

The plan took 32 entries. Before the grant acknowledgement the bank was
built through the whole flow at three sizes, and 24 came nearest the planned
20,000 placed cells:

=======  ==========================
entries  placed cells after the ECO
=======  ==========================
16       17,632
24       21,835
32       25,866
=======  ==========================

At 24 entries the workload run measured a fill wait of 0.000%. Release 1.0
cut the pool to 20 entries to pay in the bank's area for its 16 waiting
grants, and release 1.1 takes 24 entries with 20 waiting grants, which the
lookup rate needs (section Release 1.1 plan). The high-water mark's limit
and reset value follow from the pool size, as ``POOL_ENTRIES - 4`` = 20 and
``3 * POOL_ENTRIES / 4`` = 18.

An entry holds the line address, presence, line state, the transaction number
of its recall and a status: free, nominated or issued. An issued entry that a
read has joined also holds a joined flag and that read's 5-bit waiting-grant
entry (section Reads that join a recall). A nominated entry that a waiting
grant names is also held (section Grant acknowledgement). Only the bank
changes an entry's status. The pool is matched against every lookup in the
compare stage, against registered copies of the lookup address, one copy for
each eight entries or part of eight (three at 24 entries), to keep the
fan-out off the compare cycle. A joined entry is matched apart from the
others.

Entry rules:

* A fill into a set that is not full takes its lowest-numbered free way.
* A fill into a full set moves its victim into a free entry as nominated and
  takes its way, in one update. The victim is the oldest way that no waiting
  grant names, or the oldest way where every way is named. With no free entry
  the fill parks and ``nom_urgent`` is raised while it waits.
* A ReadShared, ReadUnique or CleanUnique that hits a nominated entry cancels
  it. The line returns to the lowest-numbered free way of its set, or else
  swaps with a way chosen as a fill's victim is, which takes the freed entry
  as nominated. The lookup is then applied to the line as in the outcome
  table.
* An Evict or WriteBack that hits a nominated entry clears the core's
  presence bit. An empty presence frees the entry, else it stays nominated.
* A ReadShared, ReadUnique or CleanUnique that hits an issued entry parks
  until that recall completes, then replays, where its core is in the
  entry's presence. A read of another core joins the recall (section Reads
  that join a recall). Evict, WriteBack and reserved opcodes that hit an
  issued entry that no read has joined are answered at once with ``hit``
  set, the entry's presence and no change.
* An issued entry is freed only by a recall completion whose entry index,
  transaction number and line address all match it. Freeing an entry clears
  its joined flag.

Grant
~~~~~

The scheduler asks for a nominated entry with ``nom_req`` and a transaction
number. The request passes through the update stage in order with lookups.
The bank answers with ``nom_ack`` and either grants its oldest nominated
entry that is not held (section Grant acknowledgement), which becomes issued
with that transaction number, or answers that it has none. At most one
request is outstanding a bank. No snoop leaves before the grant, so a lookup
never cancels a recall that has been sent.

A request waits for a cycle in which the compare stage holds no read that
may change the pool (a pool match, or a fill or scanner read of a full set).
While it waits it holds off scanner reads, and otherwise it waits for such a
cycle among the lookups and replays. It holds off every new read, until the
grant can be made, only in two cases:

* A fill of the bank waits on a full pool (``nom_urgent``), and the request
  has been blocked for one cycle.
* The request has been blocked for 15 cycles in a row. Without this limit a
  stream of lookups that match the pool could keep the grant back for good.

A lookup held off in either case is not uncontended, because the parked fill
or the lookups that blocked the request are earlier lookups of its bank. No
request starves.

The blocked cycles are counted from the cycle after the request reaches the
pool, which the ports show in one case. Where an acknowledgement sampled at
edge ``m`` releases the only nominated entry of a bank with no request
outstanding, an idle probe slot and every demand reserve met, the bank raises
``nom_avail`` at edge ``m + 3``, the scheduler registers ``nom_req`` at edge
``m + 4``, and the request waits in the pool from edge ``m + 6``. If the
compare stage then holds a read that matches the pool in every cycle, the
cycles after edges ``m + 6`` to ``m + 20`` are the 15 blocked cycles, and the
arbiter issues no read in the four cycles after edges ``m + 22`` to
``m + 25``: three in which the reads already issued pass the read and
compare stages, and one in which the grant is made. With one such lookup of the bank accepted at every
edge, the lookup accepted at edge ``m + 20`` is the first held off and is
answered at edge ``m + 31``, four cycles late, while every earlier one is
answered at ``n + 7``.

Parked lookups and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank parks at most ``PARK_DEPTH`` = 4 lookups. A parked lookup is replayed
from the start (SRAM read and pool match again), ahead of new lookups, when
any pool entry frees or when the recall it waits on completes. A new lookup of
a line that a parked lookup holds waits behind it, so that lookups of one line
are applied in request order. The arbiter issues a new lookup only while the
free park slots outnumber the lookups in flight, so a lookup that must park
always finds a slot. Responses of one bank leave out of order only for parked
lookups, and the top's order window restores request order.

Grant acknowledgement
~~~~~~~~~~~~~~~~~~~~~

After a read's response the home node grants the line to the requesting
core. Once the core has received the data, or the grant of a CleanUnique,
and for a read with ``hn_rsp_probe`` set once its ``hn_cmp`` has also come,
the home node acknowledges the read on ``hn_ack`` (CHI CompAck). Every
ReadShared, ReadUnique and CleanUnique is acknowledged exactly once, whether
it hit or missed, parked or raised probes. Evict, WriteBack and reserved
opcodes are not acknowledged.

From the update that applies a read until its acknowledgement, the read
holds a waiting grant that names the place of its line, in the tags or in the
victim pool, and the line awaits acknowledgement. Such a line is never
granted for recall, so it is never back-invalidated at the read's core. A
recall that was granted before a read joined it goes on to its own targets,
which do not include the read's core. Each bank keeps
``ACK_ENTRIES`` = 20 waiting grants in flip-flops:

========  ====  ========================================================
field     bits  content
========  ====  ========================================================
valid     1     the entry is taken
pooled    1     the line is in the victim pool
location  8     set of the line in the tags, or when pooled its pool entry
                in bits 4:0 (``clog2(POOL_ENTRIES)`` bits)
way       3     way that holds the line in the tags
core      5     requesting core
========  ====  ========================================================

A read takes the lowest-numbered free entry when it is applied in the update
stage, on a hit, on a fill, on a join and when a cancelled pool entry's line
returns to the tags. The entry names the set and way that hold the line after
the update and is written with it. Its 5-bit index goes back with the bank
response on ``rsp_ack_entry``, the top carries it through the order window,
and the 7-bit ``hn_rsp_tag`` gives ``{bank, entry}``, the bank in bits 6:5 and
the entry in bits 4:0. The home node returns this grant tag on ``hn_ack_tag``,
with the read's core on ``hn_ack_core``. For other opcodes ``rsp_ack_entry``
carries no meaning, and the order window gives zero on ``hn_rsp_tag`` (section
Lookup ingress and order window).

Entries follow their line. An update that moves a line also rewrites every
valid entry that names the line's old place:

* A fill's victim or a scanner nomination that moves way ``w`` of set ``s``
  into pool entry ``p`` makes the entries that name ``(s, w)`` pooled at
  ``p``.
* A cancelled entry ``p`` whose line returns to way ``w'`` of set ``s``
  makes the entries pooled at ``p`` name ``(s, w')``.
* The swap that moves way ``w''`` of set ``s`` into the freed entry ``p``
  makes the entries that name ``(s, w'')`` pooled at ``p``.

A cancel and its swap are one update, and both rewrites are made from the
entries as they stood before it.

A nominated pool entry that a valid pooled entry names is held. A held entry
is never granted, by a normal or an urgent request, until the
acknowledgements of the entries that name it have freed them. Grants take the
oldest nominated entry that is not held, and ``nom_avail`` shows that such an
entry exists. A read of the line still cancels a held entry, and an Evict or
WriteBack applies to it as to any nominated entry.

Victim choice for a fill into a full set, and for the swap of a cancelled pool
entry, takes the oldest valid way that no valid entry names. Where every valid
way of the set is named, it takes the oldest way, which moves into the pool
as nominated and held, and its entries follow it. The scanner nominates only
a way that no entry names, and skips a set whose every valid way is named. No
lookup parks because a way is named, and an acknowledgement replays nothing.

The entries' locations are compared with the set being read in the cycle
before its compare, which gives a mask of the named ways. The mask also takes
the update in the update stage, both the way that its read names with its new
entry and the ways that its moves name, so a fill sees the entries of every
earlier read of its set.

A held pool entry needs a valid pooled waiting grant that names it, so at
most 20 of the ``POOL_ENTRIES`` = 24 pool entries are held at any time. A
full pool on which a fill waits therefore holds at least four entries that
are either issued, and complete with their recalls, or nominated and not
held, and the urgent grant takes one of these. ``ACK_ENTRIES`` must stay below
``POOL_ENTRIES`` for this to hold.

The count of 20 is set by the lookup rate. In the sustained workload a bank
applies about 0.185 reads a cycle. A read without probes holds its entry for
27.7 cycles on average, through the pipeline, any wait in the order window
and the home node's delay after the response. A probing read holds it for
88.5 cycles, because it cannot be acknowledged before its ``hn_cmp``, which
waits for the snoop responses over the mesh and for the read's own response
to leave the order window. A bank therefore has about 6.6 entries in use and
7.8 counted at the ingress. The tail sets the count, because a bank at its
last grant holds ``hn_req_ready`` low for every bank. With release 1.0's 16
entries a bank was at its last grant in 0.2 to 1.6% of the cycles, and the
grant count failed in 1,709 of the 2,051 stalled cycles of the workload runs
on nine seeds. Twenty entries take these to 284 (section Release 1.1 plan).
Eight entries are too few. Measured on the first RTL of the acknowledgement,
with eight entries a bank and acknowledgements 3 to 24 cycles after each
response, the lookup rate fell to 95.3% in the workload run and 95.1% in the
interleave run, against the required 99%, because reads waited for entries.
With entries that follow their line, the count is no longer bounded by the
eight ways of a set.

A read never waits in its bank for a waiting grant. The top accepts a read
only while its bank can give it one (section Lookup ingress and order
window), and the bank pulses ``ack_free`` for each entry that an
acknowledgement frees. A read therefore always finds a free entry when it is
applied. The bank has no check of its own for a read applied with no free
entry, because the top's counts make it impossible. Without the counts a read
could wait at the head of its bank's ingress queue for entries whose
acknowledgements wait on ``hn_cmp``, and the design review (case A1) gives a
sequence in which that wait never ends.

An acknowledgement is registered at the top at the edge that samples
``hn_ack_valid`` (edge ``m``), sent to the bank in bits 6:5 of its tag and
registered there at edge ``m + 1``. At edge ``m + 2`` the bank frees the
entry that bits 4:0 of its tag name, if that entry exists and is valid and
its core equals ``hn_ack_core``, and pulses ``ack_free``. Otherwise the
acknowledgement is dropped and the bank pulses ``evt_ack_error``. Five bits
can name entries 20 to 31, which do not exist, so an acknowledgement that
names one of them is dropped as one that names a free entry is. Either
pulse is sampled at the top at edge ``m + 3``, three cycles after
``hn_ack_valid``: the ingress's grant count and ``hn_req_ready`` take the
entry back there, and ``evt_ack_error`` sets the sticky ``STATUS.ack_error``
bit (section AHB-Lite registers and crossings). A fill whose compare
register is written at edge ``m + 4`` or later no longer finds the freed
way named, and a grant made in the update stage at edge ``m + 3`` or later
no longer finds a pool entry held by the freed entry.

A later lookup of a line that awaits acknowledgement is applied at once, as
the outcome table says, and does not end the wait. A later read of the line
takes its own entry and tag, although the home node must not issue it before
the first read is acknowledged (integration notes). An Evict or WriteBack
that empties a named way or a held pool entry frees it as usual. The entry
stays until its acknowledgement and meanwhile names whatever line takes that
place, which only keeps that line from being granted for a while. A pooled
entry left so holds its pool entry again when the pool reuses it for another
victim, until its own acknowledgement.

A core reset (``rst_n``) clears every waiting grant and the top's grant
counts, and ``hn_ack`` is ignored while the core domain is in reset.

Reads that join a recall
~~~~~~~~~~~~~~~~~~~~~~~~

A ReadShared, ReadUnique or CleanUnique of core ``c`` that hits an issued
pool entry whose presence does not hold ``c`` joins that recall instead of
parking. Its update applies it as a fill of its line into its set, with
``P = {c}`` and the state that the outcome table gives for a miss, and it
takes a waiting grant that names the way that it fills. A full set gives up
a victim as for any fill. With no free pool entry the read parks on the full
pool as any fill does, and joins or misses when it replays. The issued entry
is marked joined and keeps the read's waiting-grant entry. The read's core is
not stored in the pool, so that an entry grows by 6 bits rather than 11. It
is read from that waiting grant when the recall completes, and the grant
stays valid until the read's acknowledgement, which follows its ``hn_cmp``. A joined entry still counts as issued, stays in the
pool until its completion and is never granted.

The read's response has ``hit`` set and gives the issued entry's presence,
with ``rsp_probe`` clear. The bank raises no demand probe for it, since the
recall's SnpInvalid flits are its probes. It flags the response on
``rsp_joined`` instead, and the order window gives ``hn_rsp_probe`` for it
(section Lookup ingress and order window). A joined read takes a way, so
FILLS counts it, but FILL_WAITS counts only the reads that park.

When the recall completes (every target has answered and any dirty line has
been written back), the bank frees the entry as for any recall. It answers
every completion on ``rcl_answer``, registered two edges after
``rcl_valid``. For a joined entry it also sets ``rcl_answer_joined`` and
gives the read's core on ``rcl_answer_core`` and its waiting-grant entry on
``rcl_answer_entry``. The recall tracker keeps the recall's entry until that
answer and turns a joined one into a demand probe of the read, which
completes to ``hn_cmp`` once the read's response has left the order window
(section Recall tracker). Every completion is answered, joined or not,
because only the bank knows whether a read joined the recall, so the
tracker holds every recall's entry until its answer.

A read of a core in the issued entry's presence parks until the recall
completes, as in release 1.0. The recall's SnpInvalid to that core may still
be on its way, and the core holds a snoop of a line from its read's response
until the data, so an early response could hold the snoop that the
completion waits for.

The line of a joined entry also has a copy in the tags, the one that the
join wrote. That copy holds the read's waiting grant, so a later fill of a
set whose ways are all named can move it into the pool as a held entry while
the recall is still issued, and the pool then holds two entries of the line.
A joined entry is therefore matched apart from the other entries, with its
presence registered, and the ordinary match finds only the copy, in the tags
or in the pool. A read of a core in the joined entry's presence parks until
the completion whether or not it also finds the copy. A read of another core
is applied to the copy as the outcome table says. An Evict or WriteBack of
the line applies to the copy, and its response gives the union of the copy's
presence and the joined entry's, so that the presence before the update
still names every core that may hold the line. A reserved opcode answers with
the copy's presence alone.

The join is decided in the update stage, against the entry's status at that
edge. The bank checks a completion in the cycle after it samples
``rcl_valid`` and frees the entry at the end of the next cycle, and that free
is bypassed into the update stage for reads. A read whose update finds the
entry still issued joins it. Where that update falls in the cycle of the
check, the join is not yet in the entry, and the answer takes the read's
core and waiting-grant entry from the update stage instead. A read whose
update meets the free, although its compare saw the entry issued, is
answered as a plain fill (``hit`` and ``probe`` clear, presence zero, no
``rsp_joined``). The completion's answer has been formed by then, so a join
in that cycle would never reach the tracker and the read would get no
``hn_cmp``. Only reads take the bypassed free, since nothing else joins. An
Evict or WriteBack in that cycle is answered as against the issued entry, as
in release 1.0, or for a joined line as against the copy alone.

The free can be placed from the ports. While the recall tracker's macro port
has no other work, the entry of a clean recall whose last snoop response is
sampled at edge ``r`` is freed in the cycle after edge ``r + 6``. That cycle
is the update stage of a lookup accepted at edge ``r + 1`` that no other
lookup of its bank delays. A lookup of a joined line accepted at edge ``n``
in this way is applied as follows:

==============  ========================================  =======================
accepted        read of a core in the recall's presence   Evict or WriteBack
==============  ========================================  =======================
``n <= r``      parks, counted in FILL_WAITS, and         ``hit`` 1, both
                replays after the free                    presences
``n >= r + 1``  applied to the copy without parking,      ``hit`` 1, the copy's
                answered at ``n + 7``                     presence alone
==============  ========================================  =======================

The home node acknowledges a joined read after its ``hn_cmp``, as for any
read with ``hn_rsp_probe``, and reads the slice only after ``hn_cmp``, so it
reads the recall's dirty data (integration notes).

The design's package switches joins on with ``JOINED_READS``, which is 1 in
release 1.1. With 0 every read that hits an issued entry parks as in release
1.0, ``rsp_joined`` and ``rcl_answer`` stay low, and the tracker frees a
recall's entry at its completion.

Victim scanner
~~~~~~~~~~~~~~

The scanner holds a queue of sets that a fill has just made full and, while
``CTRL.sweep_enable`` is set, a background sweep over every set. In an idle
access slot it reads a full set and moves the oldest way that no waiting grant
names into the pool as nominated. It skips a set whose every valid way is
named. It moves a way only while pool occupancy (nominated and issued) is
below the high-water mark, which the hardware clamps to at most 20
(``POOL_ENTRIES - 4``). Scanner reads take the same bypass as lookups and wait
behind a lookup or replay of their set, but never hold back a read (section
Same-set stall and bypass). A scanner read issues only where neither of the
two previous accesses was one and no grant request waits, and its
nomination gives its slot to a lookup (section Arbiter). The queue holds four
sets, and a set pushed while it is full is dropped, because a fill into a
full set takes its own victim. Queued sets go ahead of the sweep.

The occupancy is the bank's ``pool_count``, which the top does not use, and
no top port or register shows it directly. It rises by one with each way
moved into the pool (NOMINATIONS) and falls by one with each cancel
(CANCELS), each nominated entry that an Evict or WriteBack empties, and each
recall completion. An entry is issued before its first SnpInvalid leaves and
is freed only after the recall's last snoop response and any writeback, so
every recall between its first SnpInvalid and its last response is counted.
A fill waits on a full pool (FILL_WAITS) only at ``POOL_ENTRIES`` entries.
Where no fill meets a full set and no lookup cancels or empties a pooled
line, every nomination is the scanner's. The recalls of a bank open at the
ports then never exceed HIGH_WATER. While RESERVE holds recalls off, the
scanner brings the occupancy to exactly the mark and stops there, as long as
full sets remain.

Age rule
~~~~~~~~

Each set has eight 4-bit ages in the age macro. A hit in the tags by a
ReadShared, ReadUnique, CleanUnique, Evict or WriteBack, a fill, and a
cancelled line's return to the tags make the accessed way's age 0 and add
one, saturating at 15, to every other valid way. An Evict or WriteBack that
frees its way ages the set in the same way. Reserved opcodes leave the ages
unchanged, as do an Evict or WriteBack of a pooled line or of a way with a
meta parity error.
The oldest way is the valid way with the largest age, the lowest index on a
tie. Where a victim is chosen, the ways that a waiting grant names are left
out unless every valid way is named (section Grant acknowledgement). A freed
way keeps no meaning for its age.

Parity
~~~~~~

Each tag word carries even parity over the tag and even parity over presence
and state (the meta field). Every way read from the SRAM is checked in the
compare stage. A way word that the reader takes by bypass from an update is
not checked, because it replaces the stored word. The outcome of an error in
a way depends on the field and on the line that the way holds:

.. list-table::
   :header-rows: 1

   * - error
     - the way holds the lookup's line
     - the way holds another line
   * - tag
     - The way does not match and counts as free, so the lookup misses it. A
       read fills, possibly into that way. Other holders of the line are no
       longer tracked.
     - The way counts as free. The line it held is no longer tracked.
   * - meta
     - The presence is taken as every core but the requester and the state
       as unique, and the lookup is applied to that. A read probes every
       other core with SnpUnique, probe dirty, and leaves the line with the
       requester alone (shared after a ReadShared). An Evict, WriteBack or
       reserved opcode changes nothing. The response shows ``hit`` and that
       presence, so a CleanUnique whose core has lost its copy sees its own
       bit clear.
     - The way keeps its tag and counts as valid, whatever its state field
       reads. Wherever the way is used, as a fill's victim, a scanner
       nomination or the way that swaps out for a cancelled pool entry, its
       presence is taken as every core and its state as unique, so the
       recall goes to every core.

With a tag error the bank cannot tell which line the way held, and both
columns act alike. A way whose tag fails parity counts as free whatever its
meta field holds. In every case the lookup's response has ``rsp_error``
set, and ``hn_rsp_error`` goes with it through the order window. For a
lookup that parks, ``hn_rsp_error`` comes from the read of its replay, and
the errors of its first read reach only the counter and the status bit
below. A response with ``hn_rsp_error`` set after a meta error is still
correct, because every possible holder is probed. After a tag error a line
of that set can be cached untracked, and the integration notes give what the
home node must do.

Every read that finds an error in one or more ways pulses
``evt_parity_error`` once, which adds one to the PARITY counter and sets the
sticky ``STATUS.parity_error`` bit. Scanner reads do so too, with no
response. An error is not corrected by a read, so each later read of the set
counts it again until the way is written. After a tag error the filter is
recovered by the system flush followed by ``rst_n``, whose array clear
rewrites every word (integration notes, section Home node).

Array clear
~~~~~~~~~~~

The SRAMs keep no reset state. After ``rst_n`` each bank writes every set
invalid with zero ages (256 write cycles) and holds ``bank_ready`` low until
that is done.

Top units
---------

Lookup ingress and order window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress decodes the bank from ``hn_req_valid`` and the address ahead of
its request register, tags the lookup with a 6-bit order number (the bank and
a slot of its window) and spends one of the bank's credits. It also keeps a
grant count of 5 bits for each bank. The count starts at ``ACK_ENTRIES`` = 20
after reset, loses one for each read (ReadShared, ReadUnique or CleanUnique)
accepted for the bank and gains one for each ``ack_free`` pulse of the bank.
It is the bank's free waiting grants less the reads accepted for it and not
yet applied.

``hn_req_ready`` is registered and does not depend on the offered request.
It is high in a cycle when all of the following held in the cycle before,
and low otherwise:

* every bank's ``bank_ready`` is high,
* ``mesh_link_active`` is high. The block raises it after the array clear
  once it has seen ``mesh_link_ack`` low, and lowers it only in reset
  (section Mesh link). ``mesh_link_ack`` need not be high, so lookups are
  taken before the mesh has raised it.
* every bank keeps a lookup credit and a grant count of at least one after
  this cycle's accept,
* every bank keeps a free window slot and the whole window holds fewer than
  64 responses after this cycle's accept. A response that leaves the bank's
  window in this cycle, and so is on ``hn_rsp`` in the next, counts as gone,
  so with the next cycle's accept a bank's window fills to 16,
* the demand queue has room for a probe of every probing lookup still at the
  banks, plus one. With ``q`` probes queued and ``p`` lookups (ReadShared,
  ReadUnique or CleanUnique) accepted whose bank response has not yet come
  back, this cycle's included, ``12 - q >= p + 1`` must hold,
* no recall holds the ingress (``recall_hold``, section Probe slot
  scheduler).

The order window has 16 slots a bank, 64 in all, and releases responses in
request order. A response takes 41 bits in its slot: ``hit``, the 32-bit
presence, ``probe``, ``error``, a flag that the lookup is a read and the 5-bit
waiting-grant entry. The probe bit is written as ``rsp_probe`` or
``rsp_joined``, so a joined read leaves with ``hn_rsp_probe`` set and needs
no bit of its own. The read flag comes from the ingress, which keeps for
each slot of the window whether its lookup is a ReadShared, ReadUnique or
CleanUnique. The window forms the 7-bit ``hn_rsp_tag`` from the bank and the
entry for a read, and gives zero otherwise.

The window also answers one check a cycle for the recall tracker: whether
any slot of a given bank holds a read's response with a given waiting-grant
entry. An entry names exactly one read from the update that applies the read
until its acknowledgement, and a probing read is acknowledged only after its
``hn_cmp``. While the tracker asks, a slot that matches therefore holds that
read's own response, and no match means that the response has left. No
generation bit is needed.

A read that waits on a recall (a read of a core that the recall targets, or a
fill on a full pool) holds the window while later lookups go on. A read that
joins a recall does not. The window covers a wait of about 57 cycles (64
entries less the seven-cycle pipeline) without dropping ``hn_req_ready``. A
recall at the mesh's slowest answer of 60 cycles, with the grant and the
replay (about 15 cycles), can drop it for up to about 20 cycles. This is an
estimate, and the sustained workload measures the cost.

Probe slot scheduler
~~~~~~~~~~~~~~~~~~~~

One snoop flit leaves per cycle, to one target core. Demand probes go first,
in the order their lookups were answered by the banks. A bank response with
``rsp_probe`` set enters the demand queue of 12 entries of 78 bits: the line
address, the target mask, the invalidate and dirty flags, the requesting
core and the read's 5-bit waiting-grant entry. A joined read's response has
``rsp_probe`` clear and enters no queue. The bank follows from the line
address and is not stored. The head of the queue takes a tracker entry, and
a dirty-buffer line if it is probe dirty, and moves to one of two allocated
entries, where it waits for its tracker record to be written and then sends
its flits.

A back-invalidation is sent only in a slot that demand probes leave idle. The
scheduler asks the banks for grants in turn, one request outstanding a bank,
and sends one SnpInvalid to each holder of a granted entry. It asks only
while snoop credits, free tracker entries and free dirty-buffer lines are
each above their demand reserve (``RESERVE``). While a bank raises
``nom_urgent``, that bank's request is made at demand priority and ignores
the reserves.

The reserves hold back grant requests and nothing else. A granted recall
already holds its tracker entry, sends each flit when a slot is idle and a
snoop credit is free, and takes its dirty-buffer line when one is free. A
reserve written above what the mesh or the buffer can ever offer would
otherwise strand a recall that was granted before the write, together with
every lookup that waits on it. A request made before a ``RESERVE`` write can
still be granted after it, at most one a bank.

The scheduler asks for no grant while the mesh link is not active (section
Mesh link), even for an urgent bank. No snoop could leave, and a granted
entry would hold its tracker entry, and stay issued, until the link
returned. Lookups are taken from the time ``mesh_link_active`` rises, before
the mesh raises ``mesh_link_ack``, so banks can hold nominated entries while
the link is still down.

A back-invalidation flit is sent only while no demand probe that has reached
the top is waiting to be sent, whether the probe can send in that cycle or
still waits for its tracker record. A downgrade (SnpShared) leaves a line
shared in the filter while its owner still holds it modified, and the line
can then be granted for recall as shared. The owner must see the downgrade
first, so that it answers the back-invalidation clean, and the mesh keeps the
order of snoops to one core. A recall whose entry is unique takes its
dirty-buffer line when the granted entry is written into the tracker. A
demand probe also needs only one free line.

A steady stream of probing reads can keep a demand probe waiting in every
cycle, and a read that joins a recall holds no slot of the order window, so
nothing slows that stream while the recall waits. The scheduler therefore
counts the cycles in which a recall is ready to send, a snoop credit is free
and a waiting demand probe holds the recall back. After 256 such cycles
without a flit of a recall it raises ``recall_hold``, which lowers
``hn_req_ready`` until that recall's last flit has left. The lookups already
taken then finish, the demand probes drain, and the recall's flits take the
idle slots. A granted recall therefore waits on demand probes for at most 256
counted cycles before each of its flits, and once it holds the ingress for
the drain of the 12 queued and two allocated probes and of the lookups still
at the banks, and otherwise only for snoop credits.
Every cycle in which a flit can leave is counted, a cycle in which a demand
flit takes the only credit included. Up to four granted recalls wait so in
turn, each with a count of its own.

The count of 256 is the shortest power of two that the sustained workload
and the interleave run never reach on seeds 1 to 9, so the hold costs them
no lookups.

Demand probes leave without waiting for their lookup's response to leave the
order window. Only ``hn_cmp`` waits for that response. Otherwise a fill
parked on a full pool would hold a later lookup's response in the window,
that lookup's demand probe would wait for the response, and the urgent
recall that the fill waits on would wait for the demand probe. The message
model's order window configuration shows such a deadlock when demand probes
wait for their response.

Recall tracker
~~~~~~~~~~~~~~

The tracker has 128 entries. A transaction number is the entry index (7 bits)
under a generation bit that toggles each time the entry is freed. An entry is
set aside when the scheduler asks a bank for a grant (its number goes with
``nom_req``) and released if nothing is granted, or taken when a lookup's
demand probes start. A demand probe's entry is freed on completion and a
recall's when its bank has answered the completion. A response is checked
against the entry: one whose entry is free, whose generation differs, or
whose core is not an outstanding target is dropped, its data discarded and
its credit returned, and counted. When the last target has answered and any
dirty line has been written back, the entry completes to the owning bank
(``rcl_valid``) or to ``hn_cmp``.

A demand probe's record keeps its read's waiting-grant entry. When the
probe's last response is in, and any dirty line has been written back, the
tracker asks the order window whether that bank still holds the read's
response. If it does not, the probe completes to ``hn_cmp``, which therefore
comes at least one cycle after its lookup's ``hn_rsp_valid``. Otherwise the
probe keeps its tracker entry and is marked waiting. Waiting probes are
retried one at a time, in turn after the last one tried, on the tracker
macro port. The port serves, in this order, a held response read, an
allocation, a new response read, a writeback read and a retry. A retry
reads the probe's line back from the macro for ``hn_cmp_addr`` and asks the
window again, and a probe whose read's response is still there waits again.

The bank answers every ``rcl_valid`` on ``rcl_answer`` two edges later
(section Reads that join a recall). The tracker carries the index of each
completed recall through a three-stage pipe, one stage for each edge until the
answer has been registered, and applies the answer three edges after
``rcl_valid`` rises. A plain answer frees the entry. A joined answer turns it
into a demand probe of the joined read. Its kind, origin and waiting-grant
entry become a demand probe with ``rcl_answer_core`` as the requesting core
and ``rcl_answer_entry`` as the waiting grant, and the entry is marked
waiting, so that its next retry reads the line from the macro and asks the
window for that read's response. The recall's bank is also the read's. The
probe completes to ``hn_cmp`` once the read's response has left the window.
These three fields of the record are written apart from the others, by an
allocation or by a joined answer, because the answer changes only them.

A response to a recall whose entry waits for its bank's answer is dropped
and counted, since every target has already answered. The tracker finds such
an entry by comparing the response's entry with the three answers in
flight, which needs no flag in each of the 128 entries. An allocation does
not take the macro port in a cycle in which ``rcl_valid`` is high, because
its record write would otherwise meet the write of that recall's answer at
the same edge. An entry that waits for its answer is not free, so it counts
against the tracker reserve.

Dirty recall buffer
~~~~~~~~~~~~~~~~~~~

The buffer holds 64 lines. A line is reserved when the tracker entry of a
snoop to a line whose state is unique (a target may hold it modified) is
written, before any flit leaves, so a dirty response always has room, and
response credits return on arrival. A line is released when its second
writeback beat is accepted, or when the response comes back clean.

Writeback
~~~~~~~~~

Dirty lines leave to the cache slice in the order their last beat arrived, two
256-bit beats a line. A recall whose line came back dirty completes only when
its second beat has been accepted. A read of that line by a core that the
recall targets parks until then. A read of another core joins the recall, and
its ``hn_cmp`` comes only after the completion, so the home node reads the
slice after the writeback in both cases. A demand probe whose line came back
dirty gives ``hn_cmp`` only then, and the home node holds later reads of the
line until the probing read is acknowledged (integration notes). So the home
node never reads stale data from the slice. When the slice stalls, free
dirty-buffer lines fall to the demand reserve and no further recall is
granted, while demand probes, response credits and the recalls already
granted go on. Fills then wait on a full
pool. Reads that join the dirty recalls still waiting for their writebacks
cannot be acknowledged before their ``hn_cmp``, so they can hold every waiting
grant of a bank, and ``hn_req_ready`` then stays low until the slice moves.
This is back-pressure, not deadlock.

Mesh link
~~~~~~~~~

Snoops leave under snoop credits, which the mesh grants, and responses arrive
under response credits, which the block grants. The link is active while
``mesh_link_active`` and ``mesh_link_ack`` are both high. While it is not,
both sides treat every credit as returned, no snoop leaves and no response is
accepted. After reset the block raises ``mesh_link_active`` only once it has
seen ``mesh_link_ack`` low. The mesh lowers ``mesh_link_ack`` only after it
has discarded every snoop and response of the earlier link, so no response
of a transaction from before a reset can complete one issued after it.

After ``rst_n``, ``hn_req_ready`` stays low until the array clear is done and
the block has seen ``mesh_link_ack`` low. A snoop of the earlier link that
the mesh still holds would otherwise reach a core that has taken the line
again after the reset, and its modified data would be discarded with the old
link's traffic.

AHB-Lite registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave and the configuration registers run on ``hclk``. Writes
reach the ``clk`` domain, and counter snapshots come back, through four-phase
request and acknowledge handshakes over two-flop synchronizers, so a request
raised while the other side is in reset waits for it. Single-bit status is
synchronized level by level. Event counters run in ``clk`` and are read
through the snapshot. Each reset is synchronized into the other domain and
clears both sides of every crossing. A core reset clears the configuration
crossing's request on the ``hclk`` side, and the ``clk`` side's acknowledge
and read data stay until that request has fallen. An acknowledge cleared at
once could still reach ``hclk`` for a cycle and end the access OKAY with the
cleared data.

Memories
--------

Every macro sits behind a wrapper whose read data is valid in the cycle after
a read. Sizes are from the kit's LEF.

===================  =====  ============  =================================  ====================
macro                count  size (um)     use                                wrapper
===================  =====  ============  =================================  ====================
``fakeram_256x64``   32     16.72 x 42.0  tag way, one per way               ``tsf_sram_tag``
``fakeram7_256x32``  4      8.36 x 42.0   ages, one per bank                 ``tsf_sram_age``
``fakeram7_128x64``  1      16.72 x 21.6  recall tracker                     ``tsf_sram_tracker``
``fakeram7_64x256``  2      33.25 x 46.8  dirty recall buffer, one per beat  ``tsf_sram_dbuf``
===================  =====  ============  =================================  ====================

Word layouts:

======================  =========  ==========================================
word                    bits       field
======================  =========  ==========================================
tag (by set)            [23:0]     tag
                        [55:24]    presence
                        [57:56]    state
                        [58]       tag parity, even over [23:0]
                        [59]       meta parity, even over [57:24]
                        [63:60]    zero
age (by set)            [4w+3:4w]  age of way ``w``
tracker (by entry)      [23:0]     tag of the line
                        [31:24]    set of the line
                        [63:32]    target cores
dirty buffer (by line)  [255:0]    beat 0 (bytes 0 to 31) in the first macro,
                                   beat 1 in the second
======================  =========  ==========================================

Each tracker entry also has a 19-bit record in flip-flops beside the macro:
its kind (recall or demand probe, 1 bit), bank (2 bits), pool entry or
requesting core (5 bits, 6 with a pool of more than 32 entries), a flag for
a reserved buffer line (1 bit), the count of targets still to answer (5
bits) and, for a demand probe, its read's waiting-grant entry (5 bits). Its
busy, generation and waiting bits are separate flip-flops.

The kit's SRAM views are typical only, so timing derates them by 10% at every
corner, and every figure that rests on them is an estimate.

Each macro takes its clock through a clock gate (``tsf_clock_gate``) in its
wrapper, because the macro draws its clock energy on every edge whether
``ce_in`` is set or not. The gate's enable is:

====================  ===========================  =================================
wrapper               clock enable                 clock stops in
====================  ===========================  =================================
``tsf_sram_tag``      ``ce | !we``                 write cycles that write another way
``tsf_sram_age``      ``ce``                       cycles without a read or write
``tsf_sram_tracker``  ``ce``                       cycles without a read or write
``tsf_sram_dbuf``     ``ce``                       cycles without a read or write
====================  ===========================  =================================

A tag way is clocked in reads and idle cycles too. The testbench models a
soft error by flipping a stored bit at the tag macro's falling clock edge, so
a way whose clock stopped in an idle bank would take the error late, and the
``parity`` run fails with a tag way gated by ``ce`` alone (run record SRAM
clock gating). Gating a way by ``ce`` alone would save about 6.5 mW more a
bank on the workload.

Read data therefore holds its last value while a macro's clock is stopped,
where the free-running macro read an unknown word. The design reads a macro's
data only in the cycle after a read, so nothing depends on either value. In
shift mode ``scan_en`` opens every gate, so the macros are clocked in every
shift cycle as the chains are. They hold no chain, and their inputs' hold is
timed in that mode as before.

Clocks
------

=========  ========  =====================================================
clock      period    drives
=========  ========  =====================================================
``clk``    1.111 ns  every bank, the top's lookup, probe, tracker, buffer,
                     writeback and mesh logic, event counters
``hclk``   2.5 ns    the AHB-Lite slave, configuration registers, its side
                     of the crossings
=========  ========  =====================================================

The two clocks are asynchronous. Every signal that crosses between them goes
through a two-flop synchronizer (``tsf_sync``), either as a level or inside a
four-phase handshake whose data is held stable until it is acknowledged.
Each crossing is bounded to one ``clk`` period (1.111 ns) from launch to the
first synchronizer stage. In shift mode both clocks run at 10 ns with
``scan_en`` high. Clock gates are the kit's integrated clock gate behind
``tsf_clock_gate``, with ``scan_en`` on the test enable.

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own
clocks. Each is registered on entry, and the registered reset is
synchronized into the other domain. Because resets are synchronous, scan
needs no reset bypass.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of ``clk`` alone discards every tracking state, so the filter
restarts empty. ``hn_req_ready`` and ``mesh_link_active`` fall and stay low
through the 256-cycle array clear, and ``hn_req_ready`` stays low until the
mesh has lowered ``mesh_link_ack``. Lookups in flight are not answered, and
lines in the dirty recall buffer are lost (the integration notes give the
flush that goes with this reset). Recalls and demand probes in flight are
dropped with the tracker, so no ``hn_cmp`` follows for a lookup from before
the reset, a read that joined a recall included, and no snoop or writeback
of such a recall leaves after it. The event counters clear. The
configuration registers return to their reset values in both domains, so
readback always shows what the hardware uses, and an AHB access that needs
the core domain returns an error while the core domain is seen in reset.
After the clear, the link comes up again by the mesh link handshake.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A reset of ``hclk`` alone returns the configuration to its reset values in
both domains, clears the snapshot and status registers, and ends any AHB
transfer. Lookups, probes and recalls go on, under the reset values from the
cycle the ``clk`` side sees the reset. A read that has joined a recall keeps
its waiting grant, and its ``hn_cmp`` follows the recall's completion as
without the reset.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must outlast the round trip of the handshake that it clears across
the other domain. The reset register of domain A falls at its first low
edge. A synchronizer in domain B acts at the latest ``d + 4 T_B`` after its
input changes, with ``d`` the crossing bound of 1.111 ns (the first edge may
go metastable, then two stages, then the logic). The other side clears its
handshake flop then, and the change comes back to A through A's own
synchronizer. Domain A must still be in reset when it first acts on the
returned value, so the first edge out of reset must come no earlier than the
edge at which the returned value takes effect. The synchronizers have no
reset, so this round trip cannot be shortened.

For ``rst_n`` (``T_A`` 1.111 ns, ``T_B`` 2.5 ns): the ``hclk`` side acts by
``1.111 + 10.0`` = 11.1 ns, its cleared request reaches ``clk`` by 12.2 ns,
the first ``clk`` edge after that is at worst the twelfth, and the logic acts
three edges later, at the fifteenth. The reset must be held for at least 14
``clk`` cycles. The specified minimum is **16 clk cycles**, which leaves two
cycles of margin.

For ``hresetn`` (``T_A`` 2.5 ns, ``T_B`` 1.111 ns): the ``clk`` side acts by
``1.111 + 4.444`` = 5.6 ns, its cleared acknowledge reaches ``hclk`` by 6.7
ns, the first ``hclk`` edge after that is the third, and the logic acts at the
sixth. The reset must be held for at least 5 ``hclk`` cycles. The specified
minimum is **6 hclk cycles**, which leaves one cycle of margin. Both minimums
also cover three cycles of the other clock beyond the reset's own two-register
pipeline.

Test
----

Scan is full scan with synchronous resets. Each chain has one clock and at
most 1,000 flip-flops, and shifts at 10 ns.

==============  ==========================  ================================
level           chains                      clock
==============  ==========================  ================================
``tsf_bank``    ``scan_in[7:0]``, 8 chains  ``clk``
``torrent_sf``  ``8*b + k`` (0 to 31)       bank ``b`` chain ``k``, ``clk``
``torrent_sf``  32 to 41                    the top's own ``clk`` flip-flops
``torrent_sf``  42                          the top's ``hclk`` flip-flops
==============  ==========================  ================================

In the final layouts of release 1.1 the bank's 4,934 scan flip-flops fill
its eight chains with 616 or 617 each, and the top's own ``clk`` flip-flops
fill chains 32 to 41 with 964 each (release 1.0: 4,253 bank flip-flops in
chains of 531 or 532, and top chains of 940 or 941). The top's own
``clk`` flip-flops must number at most 10,000 to fit chains 32 to 41, and
its ``hclk`` flip-flops at most 1,000. A chain of 1,000 flip-flops shifts in
10 us. In the RTL the scan outputs are tied low. The flow stitches the
chains by location after a first global placement and orders them again by
leaf clock net once the clock tree is built. Clock gates take ``scan_en`` on
their test enable.

Floorplan
---------

Bank
~~~~

The sizes in this section are those of release 1.0's layout, which the layout
of release 1.1 updates (section Release 1.1 plan, Floorplan, gives the
estimate). In release 1.0 the bank measures 122.6 x 134.2 um, with a core of
120.5 x 132.0 um inside a 1.08 um margin. Its ports are on the north edge (its
spine edge), over the ends of two north to south datapath strips. Every
fakeram pin is on the macro's west edge, so each strip is faced by two columns
of two tag macros with their pin edges turned toward it:

==========  ==========================  ===========  =====================
macros      place                       orientation  pins face
==========  ==========================  ===========  =====================
column A    west core edge              mirrored     east, into strip 1
column B    east of strip 1             upright      west, into strip 1
column C    back to back with column B  mirrored     east, into strip 2
column D    east core edge              upright      west, into strip 2
age macro   southwest corner, under A   mirrored     east
==========  ==========================  ===========  =====================

The tag columns stand flush with the north core edge, on the M4 pitch, and
the two macros of a column are 0.96 um apart, because a wire to the upper
macro's lowest pin needs M4 spacing from the macro below. The age macro is
not turned on its side to lie across the strips, because its M4 pins would
then leave their routing direction. It leaves a channel of about 5 um below
column A.

The outline follows from the 52% starting utilization. The core is 489 rows
(132.03 um) tall, which holds a column of two tag macros and the age macro
with that channel. In release 1.0, at the floorplan, the cells cover 2,300.1
um² and the macros 5,969.0 um² (eight tag macros of 16.72 x 42.0 um and the
age macro of 8.36 x 42.0 um), so the core needs 15,902 um² and is 120.474 um
wide. That width holds the four tag columns (66.88 um) and two strips of
26.784 um. At RTL freeze the cells covered 2,214.5 um² and the core was
119.232 um wide; the waiting grants and the smaller pool of the review fixes
added 85.6 um² of cells and 1.24 um of width, within the outline goal of
16,500 um². From release 1.2 the core is held at the width of release 1.1
(2,355 sites, 127.17 um, a die of 129.33 x 134.19 um) whatever the netlist's
area, because the top's floorplan and its channels are built on that outline.

The signal pins are on M5 over the two strips, and the stretches over the
tag columns and their halos are closed to pins. The clock pin is on M5 at the
middle of the north edge. Signals route on M2 to M6, and the clock trunk on
M5 and M6. The power grid is:

=====  ==========================================
layer  shapes
=====  ==========================================
M1     rails on every row, 0.018 um
M2     rails on every row, 0.018 um
M5     straps 0.12 um wide, every 2.16 um
M6     straps 0.288 um wide, every 4.32 um, supply pins
=====  ==========================================

Top
~~~

The positions and sizes in this section are those of release 1.0's layout,
which the layout of release 1.1 updates. In release 1.0 the top is 312.93 um
square. The spine runs east to west across the middle. The northwest
(``u_bank2``) and northeast (``u_bank3``) banks lie north of it, mirrored
about the x axis so that their ports face the spine, and the southwest
(``u_bank0``) and southeast (``u_bank1``) banks lie south of it. The 45 x 45
um aging-monitor keep-out sits at the northeast corner, with a placement
blockage and routing blockages on M1 to M7. The top routes to M7.

============================  =================  ===========
instance                      origin (um)        orientation
============================  =================  ===========
``u_bank0``                   (11.38, 1.89)      upright
``u_bank1``                   (188.30, 1.89)     upright
``u_bank2``                   (11.38, 172.53)    mirrored x
``u_bank3``                   (145.30, 172.53)   mirrored x
dirty buffer, beat 0          (279.68, 172.80)   upright
dirty buffer, beat 1          (279.68, 219.89)   upright
recall tracker                (148.12, 143.66)   upright
keep-out                      (267.93, 267.93)
============================  =================  ===========

The sizes follow from the bank outline, ``W`` = 122.6 um wide and ``H`` =
134.2 um tall, the keep-out ``K`` = 45 um and a channel ``C`` of 11.4 um,
under the limit of 12 um. With the channels at 12 um the die would be
314.01 um, over its outline goal of 98,000 um² (313.05 um a side), so the
channels give up 0.6 um each for the bank's growth.
Positions are then snapped to the rows (0.27 um) and sites (0.054 um), and
the figures below are as placed:

* Die: the north row holds the west gap, two banks, the gap between them and
  the keep-out. The die is therefore ``K + 2W + 2C`` = 313.07 um, rounded
  down to whole rows, 312.93 um (97,925 um²).
* North row: the rest, ``312.93 - K - 2W`` = 22.66 um, is split between the
  west gap (11.38 um) and the gap between the north banks (11.29 um), and the
  northeast bank meets the keep-out's west edge.
* South row: the south banks stand 2 um from the south and east edges (1.89
  and 1.99 um as placed). The south arm between them is 54.29 um wide.
* North gap: the pocket under the keep-out holds the two dirty-buffer macros
  against the east edge, a row apart and a halo below the keep-out, 2 x 46.8
  + 0.27 + 1.08 + 0.27 = 95.22 um. The north gap is then ``95.22 + K - H`` =
  6.02 um, or 6.2 um on the rows.
* Spine: from the south banks' north edge (136.08 um) to the north banks'
  south edge (172.53 um), 36.45 um.
* Dirty buffer: the macros start one row above the spine. The upper macro
  ends at 266.69 um, 1.24 um below the keep-out, and the channel between the
  macros and the northeast bank is 11.75 um wide.

The spine, the south arm and the dirty buffer's channel are the top's
placement regions and hold its logic. Every other space between a bank and
another bank, a macro or the die edge is at most 12 um wide and is closed to
cells, because a cell along a bank's far side would reach the spine only
over the bank, where no repeater can stand. The recall tracker macro stands
at the middle of the spine, and the mesh interface in the arm. The dirty
buffer's pins face its channel, and their nets rise to M7 there and run
south over the northeast bank to the spine.

The home-node, AHB-Lite, reset and scan pins are on the west edge at the
spine, the cache-slice pins on the east edge at the spine, and the mesh pins
on the south edge at the arm, all on M3 and M4. Both clock pins are on M6 on
the west edge at the spine, in a gap between two strap pairs of the grid.
The top's clock trunk runs on M6 and M7 from the west clock pin along the
spine to each bank's clock pin at the middle of its spine edge. The bank's
trunk runs on M5 and M6.

The top's ``clk`` network has three parts. The trunk runs from the root buffer
at the clock pin to a buffer midway between the four bank clock pins, from
there to a buffer amid each side's two pins, and from that to a buffer at each
pin. A leg of the trunk longer than 90 um has repeaters evenly along it (the
root's leg has one), so that every pin of the trunk stays inside the clock
transition of 60 ps, and the trunk's buffers are LVT. The tree builder builds
the tree of the top's own registers, clock gates and SRAMs alone. Buffers
between the root buffer and that tree delay it until the top's registers are
clocked on average with the banks' latest registers, whose latency behind the
bank's clock pin the bank's view gives (``max_clock_tree_path`` at the pin's
transition). A tree that also took the bank pins as sinks balanced the top to
about the same point, but reached the pins through its own middle, about 90 ps
later at ``SS_aged``. The tree stage adds these buffers one at a time on
estimated wires, until one more would pass the target by more than the gap that
it closes.

Budgets
-------

Period and corners
~~~~~~~~~~~~~~~~~~

Setup is closed at ``SS_aged`` (SS, 0.63 V, 100 C, with a 5% aging derate)
against 1.111 ns less 35 ps uncertainty, with 5% OCV on cells and nets and
10% on the SRAM instances. Hold is closed at SS and FF, fresh and aged, with
10 ps uncertainty.

Top port delays
~~~~~~~~~~~~~~~

Port delays are external delays, counted from the mean clock arrival at the
registers. Minimum delays are zero.

==================================  ============  ===============  ========
ports                               clock         share of period  delay
==================================  ============  ===============  ========
``hn_*``, ``rst_n``                 ``clk``       40%              0.444 ns
``mesh_*``                          ``clk``       50%              0.556 ns
``cs_*``                            ``clk``       45%              0.500 ns
``ahb_*``, ``hresetn``              ``hclk``      45%              1.125 ns
``scan_en``, chains 0 to 41 (func)  ``clk``       10%              0.111 ns
chain 42 (func)                     ``hclk``      10%              0.250 ns
``scan_in``, ``scan_out`` (shift)   shift clocks  40%              4.0 ns
==================================  ============  ===============  ========

Every port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The scan
ports have a small external share because they pass straight to the banks'
pins across the top. In shift mode ``scan_en`` is held high.

A few inputs reach logic before their first flip-flop, and their budgets
must cover that logic:

* ``hn_req_valid`` and ``hn_req_addr``, in the accept and the bank decode,
* ``cs_wb_ready``, in the writeback's accept,
* the AHB address phase, in the transfer decode and the enable of the
  address register,
* ``hresetn``, into the AHB slave's reset,
* ``mesh_rsp_valid``, on the enable of the clock gate of the response data
  register.

Bank port delays
~~~~~~~~~~~~~~~~

Every bank port is registered on both sides: a top flip-flop drives each
bank input and a top flip-flop captures each bank output. Of the 1,076 ps
left after setup uncertainty, the spine wire takes 140 ps and the skew
between the two levels' registers up to 100 ps. Every functional bank input
and output (``rst_n`` and the scan ports included) was therefore planned with
an external delay of **50% of the period, 0.556 ns**, and a minimum of zero,
until the layouts gave each group its own (section Bank port budgets). That leaves
the bank 520 ps from its pin to a register, or from a register to its pin,
and leaves the top 556 - 140 - 100 = 316 ps for its register's clock-to-output
or setup and its buffering. In shift mode the bank's scan ports take 40% of
10 ns. In the functional mode ``scan_en`` is held low, as the top holds
it, by a second constraint file that synthesis does not read, so its budget
there times nothing, and its tree is timed only in shift mode. Every bank
input has a ``BUFx4_ASAP7_75t_R`` driver and every output a 10 fF load. The bank's constraints name the recall completion inputs one by
one (``rcl_valid``, ``rcl_entry``, ``rcl_txn``, ``rcl_addr``), because a
pattern ``rcl_*`` would also give the ``rcl_answer`` outputs an input delay.

Bank port budgets
~~~~~~~~~~~~~~~~~

The 50% of section Bank port delays was set before layout. ``make
port-budgets`` times every bank pin in the top's ECO database with the bank's
views and gives, for each pin, the external delay at which the bank's own
check of that pin would show the top's slack, counted from the bank's
reference register as its constraints count it (run record Bank port
budgets). A group's setup budget is its largest share at ``SS_aged`` plus 5%
of the period (55.6 ps) for the skew between the levels and later layout
changes, rounded up to a whole percent. Its minimum is the smallest delay at
``FF`` and ``FF_aged`` less 2% of the period (22.2 ps), rounded down. The
shares are read at the pin, on the top's side of the bank view, so they hold
none of the view's own arcs and none of the derate that the top's
constraints put on them.

Since release 1.2 the bank's constraints give every group the budget derived
on the release 1.2 layouts (run record Bank port budgets in release 1.2). The
budgets of release 1.1.1 are given for comparison.

=================  ===========  ==============================  =======  =======  ==========  =======
group              share of     set by                          budget   budget   smallest    minimum
                   the top at                                   1.1.1    applied  min delay   applied
                   ``SS_aged``
=================  ===========  ==============================  =======  =======  ==========  =======
lookup             58.2%        ``u_bank1/lk_addr[8]``          61%      64%      63.6 ps     41 ps
grant              55.9%        ``u_bank1/ack_core[0]``         63%      61%      51.5 ps     29 ps
recall completion  47.5%        ``u_bank2/rcl_txn[5]``          50%      53%      85.3 ps     63 ps
configuration      56.1%        ``u_bank1/cfg_high_water[1]``   59%      62%      76.9 ps     54 ps
response           64.2%        ``u_bank3/rsp_seq[0]``          70%      70%      -22.5 ps    0
nomination         59.0%        ``u_bank3/nom_ack``             63%      65%      -5.0 ps     0
status             68.9%        ``u_bank2/rcl_answer``          65%      74%      7.2 ps      0
events             53.9%        ``u_bank1/evt_fill``            63%      59%      -6.5 ps     0
reset              43.2%        ``u_bank1/rst_n``               47%      49%      149.6 ps    127 ps
scan enable        72.7%        ``u_bank3/scan_en``             50%      50%      205.0 ps    0
scan chains        58.4%        ``u_bank1/scan_out[5]``         62%      64%      1.3 ps      0
=================  ===========  ==============================  =======  =======  ==========  =======

The status group holds ``bank_ready``, ``nom_avail``, ``nom_urgent`` and the
``rcl_answer`` outputs, and the response group ``lk_credit``, ``ack_free``
and the ``rsp_`` outputs. The status share rose from 59.6% in release 1.1.1,
set by the recall tracker's busy count behind ``rcl_answer``. The input
groups are set by ``u_bank1`` and ``u_bank2``, far from the top's registers
at the west end of the spine, and the output groups by the top's logic
behind the pin, in every bank.

Two ports keep the 50% of section Bank port delays. The top reads no
``pool_count``, so it has no share. Both levels hold ``scan_en`` low in the
functional mode and time it only in the shift mode, so its share is that of
a tree that neither level times there, and it grew from 44.3% once the top's
flow repaired that tree for slew alone.

A negative minimum stays 0. The outputs of the response, nomination, events
and scan groups must then stay stable at the top's registers up to 22.5 ps
longer than the bank guarantees, which the top's own hold check covers (at
least +31.0 ps at these pins, ``u_bank2/rsp_presence[6]`` at ``FF``). The
shift mode gives the functional inputs the same minimums, because the same
registers and wires of the top drive them while shifting. The sign-off's
port check holds the bank to every budget and minimum of this table, and to
the same minimums in the shift mode.

On the bank's layout of release 1.2 every group but the response (44.0 ps
short) and the status (94.0 ps) met these budgets. The bank flow closes all
of them, with the response and status registers
placed by their pins (section Layout settings). On that layout the bank's own
slack at ``SS_aged`` is +87.9 ps (status) or more in every group, and its hold
slack at ``FF`` and ``FF_aged`` +15.8 ps (scan chains) or more. Its reference
register lies 13 ps earlier than in release 1.2, which moves the shares by up
to 1.3%, and every applied budget still lies at least 3.8% of the period
above the share that the top takes (grant).

Clock tree, power and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =========================================
item                            budget
==============================  =========================================
insertion delay                 600 ps flat, of which 300 ps in the bank
skew                            100 ps flat across both levels
clock transition                60 ps
data transition                 110 ps
static IR drop                  0.6% in the bank, 1.4% at the top
SLVT cells                      at most 25% of the cells at each level
cells                           about 20,000 placed a bank, 28,000
                                synthesized for the top's own logic
==============================  =========================================

The top's 300 ps of insertion covers its trunk from the west clock pin to the
farthest bank clock pin. In release 1.0's layout that is the southeast bank's
(``u_bank1``), at about (250, 136) um on the south edge of the spine, some 274
um of M6 and M7 from the clock pin at (0, 160) um. The northeast bank's, at
about (207, 173) um, is some 219 um away. The spine trunk reaches the four
pins at 189 to 197 ps late at ``SS_aged`` (run record Trunk transitions). Hold
repair at the SRAM inputs can add about 3,000 buffers a bank, which the placed
count includes. At least 90% of the non-leaf clock wire lies on the trunk
layers.

The IR budget splits the 2% per rail between the levels because their drops
add. Static drop is judged at the typical corner, whose supply is 0.70 V, so
the bank has 4.2 mV inside its own supply pins and the top 9.8 mV from its
M7 supply pins to every pin of a cell, an SRAM or a bank. The macros
dissipate 1.5 mW each (256x64, 256x32, 128x64) and 3 mW each (64x256), on top
of their Liberty power. The last power run of the sustained workload on
release 1.0's layouts gave the loads below, the bank's own figure taken from
its own run:

==================  ========  ========
load                power     current
==================  ========  ========
one bank            41.4 mW   59.2 mA
four banks          165.8 mW  236.8 mA
the top's SRAMs     15.3 mW   21.8 mA
the top's cells     8.3 mW    11.8 mA
top in all          189.3 mW  270.4 mA
==================  ========  ========

The top's grid ends on M7, and the chip's M8 straps feed it where they cross
its M7 straps of the same net (the integration notes give those straps).
Sign-off takes a hardened block's current in at the middle of each of its
supply pin shapes, so the 59.2 mA of a bank enters along the bank's vertical
centre line, about 2.0 mA on each of its 30 VDD and 31 VSS pins on M6, and
this sets the grid. Over a bank only the bank's horizontal M6 pins (0.288 um,
one a net every 4.32 um) and the top's vertical M7 straps carry current. From the
middle of a pin the current runs both ways along it and leaves at every
crossing with an M7 strap of its net, through the V6 array there and along
the strap to the nearest chip strap. The pin is then a line with a series
resistance of 0.38 / 0.288 = 1.32 ohm/um and a shunt ``Rs`` at every strap
pitch ``p``, and each half of the pin's current, 1.0 mA, sees
``sqrt(1.32 * Rs * p)``. The shunt is:

* V6: the deck's cut pitch of 0.34 by 0.08 um leaves three rows of
  ``n`` cuts under the strap (two under 0.544 um), 8.2 / 3n ohm,
* M7: a strap of width ``w`` has 0.401 / w ohm/um and takes a crossing's
  current every 4.32 um between chip straps ``P`` apart, which comes to
  ``(0.401 / w) * P^2 / (12 * 4.32)`` ohm a crossing on average.

The sheet resistances (ohm a square: M5 0.463, M6 0.38, M7 0.401) and cut
resistances (ohm a cut: V5 11.8, V6 8.2) are those of sign-off's drop
analysis. The candidates:

==========  =========  ==============  ========  ======  =============
M7 width    M7 pitch   chip M8 pitch   Rs        drop    M7 taken
==========  =========  ==============  ========  ======  =============
0.32 um     5.4 um     10.8 um         5.6 ohm   6.3 mV  12%
0.544 um    5.4 um     10.8 um         3.0 ohm   4.6 mV  20%
0.544 um    10.8 um    10.8 um         3.0 ohm   6.6 mV  10%
0.544 um    5.4 um     21.6 um         8.0 ohm   7.6 mV  20%
1.1 um      5.4 um     10.8 um         1.5 ohm   3.3 mV  41%
==========  =========  ==============  ========  ======  =============

Pitches are of a VDD and VSS pair, and "M7 taken" is the share of M7 under
straps. The top's grid has M7 straps 0.544 um wide, a pair every 5.4 um,
against chip M8 straps every 10.8 um: 4.6 mV (0.66%), which leaves 5.2 mV
for the uneven share of a bank's current between its pins and for the top's
own loads. Over the banks M7 is the top's only routing layer, so wider or
denser straps are not taken. The top's cells draw about 0.6 uA/um² over the
spine, the arm and the dirty buffer's channel, and their rails drop well
under 0.1 mV between M5 straps. The lower straps stay as they are:

=====  ==========  ========  ==========  =========  ========================
layer  direction   width     pair pitch  offset     role
=====  ==========  ========  ==========  =========  ========================
M1     horizontal  0.018 um  0.54 um     rows       rails
M2     horizontal  0.018 um  0.54 um     rows       rails
M5     vertical    0.12 um   5.4 um      0.3 um     rails and SRAM pins to M6
M6     horizontal  0.288 um  5.4 um      0.513 um   M5 to M7
M7     vertical    0.544 um  5.4 um      1.0 um     bank pins, supply pins
=====  ==========  ========  ==========  =========  ========================

Offsets are the first strap's centre, VSS first, and the VDD strap follows
at 1.024 um on M7. The M6 straps stop at the banks, whose own M6 pins are
joined from M7, and the SRAMs' M4 pins are joined from M5.

Cell counts
~~~~~~~~~~~

In release 1.1 the bank synthesizes to 16,768 cells, 4,934 of them
flip-flops, and the top's own logic to 28,599, against 13,776, 4,253 and
27,560 in release 1.0. The plan
gave the top 14,000 cells. The top holds much of its storage in flip-flops
(widths of release 1.1, each one bit wider than in release 1.0 for the
5-bit waiting-grant entry):

* the order window, 64 responses of 41 bits,
* the recall tracker's 128 records of 19 bits beside its macro,
* the demand queue, 12 entries of 78 bits,
* nine 32-bit event counters and their snapshots,
* two 256-bit data registers, one for a response beat and one for a
  writeback beat.

The locked ceiling for the top's own logic is 52,000 cells. No cell is added
to approach it.

The placed cells of the final layouts split as below (``make cell-split``
on the final DEFs, fillers and decaps left out), release 1.0 and then
release 1.1:

=====================  ================  ================
cells                  tsf_bank          torrent_sf
=====================  ================  ================
logic                  8,965 / 11,471    17,944 / 18,617
flip-flops             0 / 0             16 / 16
scan flip-flops        4,253 / 4,934     9,482 / 9,716
clock buffers          512 / 518         1,036 / 1,227
clock gates            87 / 127          273 / 401
hold cells             2,209 / 2,147     1,652 / 1,510
repeaters              5,527 / 8,363     13,830 / 13,446
port buffers           293 / 256         682 / 809
taps                   1,962 / 2,288     3,395 / 3,921
tie cells              35 / 35           18 / 17
placed cells           23,843 / 30,139   48,328 / 49,680
=====================  ================  ================

The 16 flip-flops without scan at the top are the stages of its
synchronizers, kept plain. Hold cells were the group that grew without a cause in the
function: the chains were stitched by location before the tree existed, so
about one link in three crossed between leaf clock nets and took a hold
buffer. The chains are now reordered by leaf clock net once the tree is
built, which took the top's hold cells from about 4,800 to 1,652 (run record
of the scan reorder). The rest of the bank's hold cells guard the SRAM
inputs, whose pins need about 50 ps of hold at every corner. Repeaters come
from the setup repair on the SRAM read paths and the spine, and at the top
also from the wire-length repair of the 256-bit mesh and writeback buses,
which cross the arm and the spine.

In release 1.2 the bank's placed cells fall to 24,522 with the taps (3,726
repeaters, 846 hold cells, 621 clock buffers) and the top's to 48,895
(12,742 repeaters, 1,566 hold cells, 1,103 clock buffers), from the layout
settings below. Most of the repeaters left are the slew repair's, on nets
that the synthesized netlist gives more load than a weak driver meets at
110 ps (run record Release 1.2 layout).

Layout settings
~~~~~~~~~~~~~~~

Release 1.2 keeps the netlists, outlines and macro places of release 1.1.1
and changes only the constraints of the layout and the settings of its
stages. Each setting below comes from a layout run of the release 1.2 work
(run record Release 1.2 layout, where each run is listed), and the output
registers' places from the run record Bank port budgets in release 1.2.
After release 1.2 the bank's synthesis reads the constraints of its layout
too, which changes its netlist (run record Bank synthesis with the scan
enable held). The core keeps the width of release 1.1 (section Floorplan).

=====================================  ==========================  =====================================================
setting                                value                       reason
=====================================  ==========================  =====================================================
``scan_en`` in the functional mode     held low                    as the top holds it; timed only in shift mode, where
                                                                   it is held high, and freed only for the slew repair
                                                                   of its tree, which sign-off holds to 110 ps
bank synthesis constraints             both files of the           the netlist is timed with ``scan_en`` held low, as it
                                       functional mode             is laid out and signed off; over four placement
                                                                   draws the bank's cell area after the ECO moved by
                                                                   -60 to +64 um² a draw against release 1.2's netlist
repair inside timing-driven placement  not kept                    it buffered on rough wires and kept 568 um² in the
                                                                   bank (+20% of its cells then) that no later stage
                                                                   took back
bank east band region                  none                        the region held 288 um² of pool and grant cells
                                                                   apart; without it the bank's cells fell 65 um²
bank placement density                 0.75                        0.62 left 5% more wire; 0.85 overflowed global
                                                                   route and added 270 um² of repeaters and hold cells
bank placement draw                    seed 3                      the best of seeds 1 to 4 by cell area (the draws
                                                                   spread over 146 um²)
response and status output registers   by their pins               the top takes up to 68.9% of the period behind these
                                                                   pins; under the derived budgets the groups closed
                                                                   at +50.6 and +48.3 ps with the registers by their
                                                                   logic, and at +96.7 and +85.9 ps packed under their
                                                                   pins through timing-driven placement, for 16 um² more
                                                                   cells; the nomination registers stay by the grant
                                                                   multiplexer (by their pins they cost 49 um² and 11 ps
                                                                   of the worst slack)
setup repair                           spare slack to area         set_opt_config -spend_slack, in every stage
bank hold margin                       10 ps, missed ends only     flat hold inside a block reads 4 to 6 ps worse than
                                                                   the block alone (run record of the bank's hold
                                                                   margin); padding the ends that already met it took
                                                                   about 900 more hold cells for a worst hold of 11.8
                                                                   against 10.1 ps in the flow's own extraction
top hold margin                        5 ps at the tree and        with only missed ends padded, the top's ECO read
                                       global route, padded        2.6 ps of hold, under the 5 ps target, so the top
                                                                   keeps its padding; its ECO repairs only ends that
                                                                   fail
clock leaves, bank                     30 pins at most             606 clock buffers against 632 at 64 pins, with the
                                                                   same slew at the registers (46.2 ps aimed)
top slew margin                        15%, 5% in the ECO          25% cost 71 router violations at the arm's mouth
                                                                   (run record of the top's sign-off checks)
top maximum wire length                100 um                      without it the top's repeaters grew 33 um² and its
                                                                   setup fell from 46.9 to 23.7 ps; at 200 um they
                                                                   grew 82 um²
=====================================  ==========================  =====================================================

Explicit power recovery (``repair_timing`` in its power mode) was tried at
every stage and at the tree and global route only. At every stage it left
the bank 2.5 ps short of setup, and at the tree and global route the ECO
round put back more cells than it took (+125 um²), so no stage runs it.

Clock gates placed at the centroid of the registers that they clock, before
legalization at placement, were tried once. The tree builder moves each
gate to its loads anyway, and the bank's tree came out with 16 more buffers
and 520 um more wire, so placement leaves the gates where it puts them.

Protocol models
---------------

Two Murphi models check the protocol: one of the messages between the banks,
the top, the cores, the mesh and the cache slice, and one of the bank
pipeline cycle by cycle. ``make model`` builds and runs them outside CI, and
fails when a run finds an error or runs past five minutes. Each model has
constants that switch its design rules off one at a time, so that the fault
each rule prevents can be shown, and every such counterexample is kept as a
test case (``tests/cases/model_*.md``).

Message model
~~~~~~~~~~~~~

The message model holds one bank with one set of one way and a spare way, a
pool of one entry, two park slots, two waiting grants, two tracker entries,
a dirty recall buffer of two lines with a demand reserve of one, two cores
and two lines, and the mesh holds up to two snoops for each core. Each line
has a version number that a core's write raises. Its messages are the lookup
of each opcode, the fill, the joined read, the nomination, the grant request
and answer, the cancel and swap, demand probes and back-invalidations, clean
and dirty responses, the recall completion and the bank's answer to it, the
writeback acceptance, ``hn_cmp``, the home node's grant of data, the
acknowledgement, and the core reset with the link handshake. A message that
its receiver does not expect is an error: a response for a free entry,
another generation or a core that is not a target, a completion that does
not match its entry, a dirty response without a reserved line, a grant
without a request and an acknowledgement without a waiting grant.

A read takes a waiting grant when it is applied and keeps it until its
acknowledgement, and its line is never nominated meanwhile. The top accepts
a request only while a waiting grant is left for one more read after the
reads accepted and not yet applied. The spare way stands for the unnamed way
that a full set keeps while no more than seven of its ways are named: a fill
or a cancel puts a line there only while the first way awaits its
acknowledgement. The block has 20 waiting grants a bank and moves a named
line into the pool held when every way of its set is named; the model does
not hold that case. The home node delivers a read's data after its response
and, for a probing read, after ``hn_cmp``, and acknowledges it after the
data. The model keeps a window-exit rule of its own: ``hn_cmp`` waits
until every read that was in the order window when the demand probe started
has left it. This includes the probe's own read, so the model's rule meets
the block's, under which ``hn_cmp`` waits for that read's response alone.

A read of a core outside the presence of an issued entry joins its recall.
It is applied at once as a fill with its own waiting grant, answered with
``hit``, the entry's presence and ``probe``, and the entry is marked joined
with the read's core. A read of a core in the presence parks until the
completion, as before. A joined entry matches no other lookup, so an Evict
or WriteBack of the line is applied to the copy in the tags and answers with
the presence of both. The tracker keeps a recall's entry until the bank
answers the completion, and a joined answer turns the entry into a demand
probe of the joined read with no targets. The read's ``hn_cmp`` therefore
follows every response of the recall, its writeback and the read's response
leaving the order window. The pool's one entry is the recall's own, so a
join takes the first way where it is free, and otherwise the spare way,
which then stands for a free way of a set that is not full. Where both ways
are taken the join parks on the full pool and is applied as a plain fill
after the completion.

==============  ==============================================================
property        check
==============  ==============================================================
ownership       a core that holds a line unique is its only holder
tracking        a core that holds a line has its presence bit in the tags or
                the pool, or an outstanding snoop of that line
protection      no SnpInvalid of a line waits in the tracker or the mesh for a
                core whose read of that line awaits acknowledgement, which
                includes the time the acknowledgement waits in its queue
Evict answer    an Evict or WriteBack answers with every core of each copy of
                its line in the tags and the pool
data            a shared copy is the latest version, a core writes only the
                latest version, and the home node never reads a stale line
                from the slice
order           no lookup is applied while an earlier lookup of its line is
                parked
progress        from every state every request, lookup, snoop and
                acknowledgement can complete and every waiting grant be freed
                (deadlock freedom), with the slice taking writebacks after any
                delay
stall           with the slice stalled for good, every snoop is answered and
                every response taken, except a snoop that a core holds until
                its grant
==============  ==============================================================

Protection held per line before joined reads: no line whose read awaited
acknowledgement was in the pool. A joined line stays in the pool while its
read awaits acknowledgement, so the property is now held per core, as the
bench's check of SnpInvalid flits is.

It runs in four configurations, each with joined reads: ``main``, ``reset``
(one core-domain reset at any point, with old snoops and responses left in
the mesh, one park slot and one waiting grant), ``stall`` (the slice never
takes a writeback) and ``window`` (the order window, which holds a read's
answer until every older read's answer has left it, with acknowledgements
that wait in a queue of two, one snoop a core and no writes). The reset
configuration was cut to one waiting grant with joined reads. With two it
reached 4,885,058 states and ran past five minutes on the project's machine
under the load of other jobs, as the reset run of release 1.0 did at
5,021,002 states, and with one it reaches 808,391.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has two sets of one way, a pool of one entry, one park
slot and one waiting grant. One rule firing is one ``clk`` edge, at which
every register of the bank input, arbiter, SRAM access, read, compare and
update stages and the write are loaded together. A way word is a small
counter, so a lost or stale update changes the set. A reference copy of
every set is updated in request order at the update stage. In each edge the
model may offer a lookup (a fill, a hit or a read that may join, a read or
not), give the scanner a set, and take one event: a recall completion, the
acknowledgement of a waiting way or a grant request.

The arbiter is the one built, as far as two sets of one way can hold it. The pending update gives its slot once to a
lookup of another set, and a nomination's update also to a lookup of its
own set. A scanner read whose set is read again in the next access gives
up its nomination, and no read waits behind a scanner read. The scanner
reads only into an empty pipeline. A grant request that is not urgent holds
off scanner reads only, and an urgent one every read after one blocked
cycle. A fill into a full set takes the pool entry in the update stage, and
parks with no free entry until a recall completion replays it. Victim
choice skips a way that a waiting grant names, and the ingress accepts a
read only while a waiting grant is left for it.

A read that may join is a read of the issued entry's line by a core outside
its presence, offered while the entry is issued and not joined. Its compare
stage notes whether the entry still holds the line. A completion reaches the
pool at one edge, where the bank registers its answer, and frees the entry
at the next. The read joins in the update stage only where the entry is
issued at that edge and not being freed, because the completion's free is
bypassed into the update stage. It then fills its set as a fill does, takes
its waiting grant and marks the entry joined. A read that finds the entry
freed, or being freed, is applied as a plain fill, and one that meets a full
set parks on the full pool. The answer takes the joined flag and waiting
grant from the entry, or from a join in the update stage at the same edge.
The free clears the joined flag. The top takes the answer at the next edge,
and a joined read's waiting grant can be acknowledged only after that.

The model checks that:

* at every compare the bypassed view equals the reference set,
* no pool entry is claimed twice and no waiting way is nominated,
* every read finds a free waiting grant when it is applied,
* an idle pipeline's SRAM equals the reference,
* a lookup that meets no other lookup or replay of its bank, the update
  register included, issues in the cycle after it enters, so that it is
  answered in seven cycles (section Bank pipeline),
* every joined read's waiting grant is named by the issued entry's joined
  fields or by the answer in flight until the top takes the answer, so that
  no join is lost,
* an answer that reports a join names a joined read that waits for it.

Results
~~~~~~~

Every run uses two threads, and ``make -j2 model`` runs two at a time. The
state counts and times below come from one such run on commit ``b75ecb7``,
on the project's machine, which other jobs shared. The whole run took
617 s. Nine runs switch a rule off and must fail on the property named.

======================  ==========  ========  ==================================
run                     states      time (s)  outcome
======================  ==========  ========  ==================================
pipeline                191,225     51        no error
messages, main          2,559,952   153       no error
messages, reset         808,391     46        no error
messages, stall         2,559,952   73        no error
messages, window        1,905,684   116       no error
messages, noack         7,542       0         fails on tracking, as it must
messages, bank_wait     696,616     66        fails on progress, as it must
messages, named_park    1,901,440   238       fails on progress, as it must
messages, holder_join   4,380       0         fails on protection, as it must
messages, evict_union   15,825      0         fails on the Evict answer, as it
                                              must
pipeline, scan_overlap  6,701       1         fails on the bound, as it must
pipeline, join_bypass   134,516     33        fails on the lost join, as it
                                              must
pipeline, join_answer   131,063     32        fails on the lost join, as it
                                              must
pipeline, join_clear    226,834     61        fails on the answer's joined
                                              read, as it must
======================  ==========  ========  ==================================

The run in which a core of the recall's presence may join fails on
protection rather than on progress. In its shortest trace core 1 holds line
X, X is granted for recall, and core 1's CleanUnique of X joins before the
tracker has sent its SnpInvalid, which then waits for core 1 while its read
awaits acknowledgement. Protection is an invariant, checked in each state as
it is reached, and progress is checked only once every state has been
reached, so protection stops the run first. With the protection property
taken out, the same run fails on progress (2,380,176 states). Core 1 holds
the SnpInvalid from its read's response until its data, the data waits for
``hn_cmp``, and ``hn_cmp`` waits for the response to that snoop.

With one design rule switched off, each model finds the fault below, and
each is kept as a test case. The rows marked as earlier runs were not rerun
after the grant acknowledgement.

====================  =========================================  ==========================
rule switched off     counterexample                             outcome
====================  =========================================  ==========================
same-set stall        a read of the set read in the previous     rule of the plan confirmed
                      access misses the update being computed
compare bypass        reads at distance 2 and 3 miss an update   rule of the plan confirmed
                      registered or written after them
pool claim            with two park slots, two fills into full   new rule (section Same-set
                      sets one cycle apart take one pool entry   stall and bypass)
scanner give-up       a fill waits behind a scanner read of its  rule of the design
                      set in the previous access                 (finding B1)
one scanner access    a nomination's update cannot give its      new rule (section Arbiter,
                      slot to a fill while a second scanner      finding B2)
                      read is in the compare stage
grant hold-off        a grant request that is not urgent holds   new rule (section Grant,
                      off a lookup at a quiet bank               finding B2)
nomination hand-over  a nomination's update holds the port       new rule (section Arbiter)
                      from a lookup of its own set
read reservation      a second read is accepted for the bank's   new rule (section Lookup
                      last waiting grant and applied with none   ingress and order window)
acknowledgement       a line is recalled while its read's        new rule, second review
                      answer waits in the order window, and the  case 2
                      core keeps it untracked
ingress count         a read waits in its bank for a waiting     new rule, case A1
                      grant that a probing read holds, whose
                      ``hn_cmp`` waits for the waiting read
unnamed way           a fill parked on a recall replays into a   new rule, case A12
                      set whose way is named by a read that
                      waits for ``hn_cmp``, which waits for the
                      parked fill
holder parks          a read of a core in the recall's presence  rule of the plan confirmed
                      joins before the tracker sends that core   (case C2)
                      its SnpInvalid
Evict union           an Evict by an old holder after a join     rule of the plan confirmed
                      answers with the copy's presence alone,    (case C5)
                      without the core that the joined entry
                      still tracks
join bypass           a read matched before a completion's free  rule of the plan confirmed
                      joins at the edge of the free, after the   (case C1)
                      answer has left without it, and its
                      waiting grant is never answered
join answer           a read joins at the edge at which the      rule of the plan confirmed
                      completion reaches the pool, and the       (case C1)
                      answer, taken from the entry alone,
                      leaves it out
joined flag clear     a freed entry keeps its joined flag, and   rule of the plan confirmed
                      the next recall through it is answered as  (case C1)
                      joined with a grant already answered
core holds snoop      none: main and window reach the same       integration rule kept,
                      states without the hold (2,559,952 and     no longer needed by the
                      1,905,684 with joined reads), which        filter
                      therefore never applies
completion check      an Evict frees an issued entry, and the    rule of the plan confirmed
                      old completion frees its next victim       (earlier run)
demand first          a back-invalidation reaches an owner       new rule (section Probe
                      before its downgrade and finds modified    slot scheduler, earlier
                      data                                       run)
mesh order            the same, with the flits sent in order     integration rule (earlier
                      and delivered out of order                 run)
window rule           a demand probe waits for its response,     new rule (section Probe
                      which waits behind a parked lookup that    slot scheduler, earlier
                      waits for room in the demand queue         run)
parked line order     a later lookup is applied ahead of a       rule of the plan confirmed
                      parked lookup of its line                  (earlier run)
ack low               an old response arrives after the link     rule of the plan confirmed
                      is up again                                (earlier run)
link before lookups   an old snoop invalidates a line taken      new rule (section Mesh
                      again after a reset, and its data is lost  link, earlier run)
home read order       a second read of a line hits while the     integration rule (earlier
                      first read's downgrade data is still in    run)
                      the dirty buffer, and the home node reads
                      the slice before the writeback
====================  =========================================  ==========================

Decisions
~~~~~~~~~

Writing the models forced these decisions, which the design follows:

* No accepted read may wait on an acknowledgement. ``hn_cmp`` waits for
  reads that were in the order window when its probes started, and a
  probing read is acknowledged only after ``hn_cmp``, so such a wait can
  close a cycle. A read waiting in its bank for a waiting grant (case A1)
  and a fill parked for a named way (case A12) both do. The top therefore
  reserves a read's waiting grant when it accepts the read, and no fill
  parks for a named way: in the block a named line that must leave its way
  moves into the pool held (section Grant acknowledgement).
* A line whose read awaits acknowledgement is never nominated. With this
  rule, the home node's ordering of reads of one line and a read of a
  recall's target that parks, no SnpInvalid of a line reaches a core while
  its read of the line awaits acknowledgement, joined reads included.
  Without the core's hold the message model reaches the same states, so the
  hold never applies. The integration notes keep it.
* A read of a core in an issued entry's presence parks until the
  completion and never joins. Its core would hold the recall's SnpInvalid
  from the read's response until its data, and the data waits for the
  ``hn_cmp`` that the recall's completion gives.
* The join is decided in the update stage, against the entry's status at
  that edge, with the completion's free bypassed there. The answer to a
  completion takes a join of the same edge from the update stage, and
  freeing an entry clears its joined flag. Each of the three, left out,
  loses a joined read's ``hn_cmp`` or answers a read that is not waiting
  (case C1).
* The tracker keeps a recall's entry until the bank answers the
  completion, so that a joined answer has an entry to become the read's
  demand probe.
* The home node does not issue a read of a line while another read of it is
  in progress. The block cannot enforce it.
* A CleanUnique whose copy is invalidated before its grant leaves the core
  unique without data. The home node supplies the data when the response
  shows the requester's presence bit clear.
* A recall's dirty-buffer line is reserved when its granted entry is written
  into the tracker, because the entry's state is known only at the grant.
* In the model the scanner keeps one access in the pipeline, and a
  nomination's update gives its slot to a lookup of its own set as well. A
  lookup's own update gives its slot only to another set, because a lookup of
  its set behind two pending updates would need both bypass sources at once.
  The block keeps scanner reads two accesses apart and lets any update give
  its slot to its own set while no read of that set is in the read-data stage
  (section Arbiter), which the model does not hold. A lookup of the
  set that a lookup three accesses ahead still updates therefore waits a
  cycle, and it is not uncontended, since that lookup is still in its bank
  (section Bank pipeline).

Limits
~~~~~~

The models were cut down to finish in under five minutes, and leave out the
following:

* In the message model a lookup is applied in one step (the pipeline model
  covers its cycles), with one set of one way and a spare way and a lookup
  queue of one.
* The message model has two waiting grants (one in the reset configuration,
  and one in the run without the ingress count, because with two cores only
  one other read can hold a grant that does not come back). An
  acknowledgement names its read by line and core rather than by grant tag,
  and a wrong, early or repeated acknowledgement and ``STATUS.ack_error``
  are not modelled.
* ``hn_cmp`` waits for the reads that were in the order window when its
  probes started, rather than for the probe's own read alone as in the
  block. The model therefore never gives ``hn_cmp`` as early as the block
  can, behind a read that was accepted later and is still in the window.
  Only reads enter the window.
* Snoop and response credits are not counted, and the mesh holds at most two
  snoops a core.
* The home node takes a request in the step the core makes it, so a snoop
  never meets a WriteBack that the home node has not yet taken.
* The order window and delayed acknowledgements are modelled only in the
  window configuration, which has one snoop a core and no writes. The AHB
  registers, parity, the scanner's sweep and the high-water mark are not
  modelled, and the scheduler may ask for any nominated entry.
* The reset configuration parks one lookup at a time, keeps one waiting
  grant and resets once. With one grant no two reads are in flight around
  the reset, and the spare way takes only joined reads.
* A join in the message model finds the pool's one entry taken by its own
  recall, so it fills only a free way, and where both ways are taken it
  parks until the completion and is then applied as a miss. A join whose
  victim moves into another pool entry, and a joined copy that a later fill
  moves into the pool held, so that the pool holds two entries of the line,
  are not modelled.
* The bank's answer to a completion is taken in the same step as the
  completion in the message model. Its edges are in the pipeline model,
  which has neither the tracker nor ``hn_cmp``.
* The pipeline model has one way a set, because two ways ran past five
  minutes. The age word, the choice among ways and a waiting-grant mask over
  several ways are therefore not covered, and one waiting grant never names
  every way. With its one park slot a fill issues only while no other fill is
  in flight, so the pool claim needs a run with two slots.
* The pipeline model leaves out the grant answer and the recall (a recall
  completion is an input), the outcome table and the scanner's queue and
  sweep (any set may be offered in any cycle). A parked fill replays only on
  a pool release. One read that may join is in flight at a time, and a read
  of a core in the presence and the Evict's answer are left to the message
  model.

Verification plan
-----------------

The self-checking testbench ``tsf_tb`` drives the top as it stands, with a
reference model written from this specification and the interface document.
Its runs, selected by ``+test=<name>``, are:

=================  =========================================================
run                covers
=================  =========================================================
``workload``       the sustained workload and its figures
``interleave``     the workload with ``addr[10:6]`` held constant
``same_set``       same-set lookups at distances 1 to 4, fills into one free
                   way, a scanner read racing a fill, and an update that
                   gives its slot once: a fill and two lookups of other
                   sets 1 to 8 cycles after it in each bank, with the sweep
                   off, whose latencies are 7, 7 and 7 cycles, and 7, 7 and
                   8 at a gap of 4 (section Arbiter)
``pool_races``     the pool filled to a high-water mark of 3 and drained,
                   a fill parked on a full pool in each park slot and the
                   recall that its urgency brings, cancel into a full set,
                   a lookup in each cycle around a grant, and the grant
                   hold-off after 15 blocked cycles, counted from an
                   acknowledgement (section Grant)
``recall_races``   an Evict crossing an issued recall, completions with a
                   wrong transaction or address, and, where the design
                   joins reads, a read of another core joining a held
                   recall, a lookup of another bank behind it, an Evict or
                   WriteBack by an old holder with the copy in the tags and
                   in the pool, a read of a holder that waits, and the
                   recall's response swept from 10 cycles before to 30
                   after the join's acceptance, then every tracker entry
                   taken twice, by recalls of odd and of even target counts
``dirty_stall``    ``cs_wb_ready`` held low while the line is requested
                   again, a long stall while demand probes go on, and,
                   where the design joins reads, twenty joined reads of
                   dirty recalls of one bank while the slice stalls, then
                   the snoop reserve raised to 8 after a grant, with the
                   mesh holding eight credits at most and a read joining
                   the recall, and the dirty-buffer reserve raised to 63
                   around the grant of a modified victim
``link_reset``     link handshake, credits across a link reset, old
                   responses after a reset, a lookup offered between
                   ``mesh_link_active`` and ``mesh_link_ack`` rising
``core_reset``     ``rst_n`` alone mid-traffic at its minimum length, a
                   lookup in the first cycle after the array clear, and,
                   while the mesh holds the link down after a core reset,
                   lookups of nominated lines that cancel them, then every
                   bank made urgent by a fill on a full pool with RECALLS
                   still zero (section Grant), and ``rst_n`` while a joined
                   read waits on its recall at the mesh or at the slice
``fabric_reset``   ``hresetn`` alone mid-traffic, in each cycle of a
                   configuration write and of a counter snapshot, both
                   resets together, and ``hresetn`` while a joined read
                   waits on its recall at the mesh or at the slice
``reset_random``   both resets at their minimum lengths from a random start
                   state
``ahb_limits``     AHB settings at their limits during traffic, and a core
                   reset at 16 offsets over a waiting configuration write,
                   every 100 ps from 0 to 20 ns over a read of HIGH_WATER
                   and every 1 ns over a snapshot
``hot_sets``       every core on four overfull sets of each bank with a slow
                   mesh, the reserve and high-water mark switched under
                   traffic, then, where the design joins reads, a joined
                   entry in pool entry 12 behind twelve held recalls,
                   waiting grant 13 of bank 3 in pool entry 16 behind
                   sixteen nominated entries, and an Evict and a read of an
                   old holder accepted around the free of a joined entry in
                   bank 0 (section Reads that join a recall), then every
                   core on 88 lines of two sets a bank with a lookup
                   offered every cycle and high-water mark 0, first with a
                   snoop credit every cycle, then in 44% of cycles with
                   slow answers, each joined read held to ``hn_cmp`` and
                   each recall's flits to 2,500 cycles
``ack_window``     lookups of a line that awaits acknowledgement,
                   acknowledgements out of order and late, a bank with every
                   waiting grant taken, fills and cancels into a full set
                   with every way named, entries that follow their line
                   into the pool and back, held pool entries under normal
                   and urgent grant requests, a parked fill with sixteen
                   later reads of its set offered, early, missing and
                   duplicated acknowledgements, and the deadlock sequences
                   of cases A1 and A12 (the design review, section
                   Acknowledgement review) under a progress timeout, and
                   acknowledgements of entries at or above ``ACK_ENTRIES``
                   where the tag can name them
``parity``         single-bit errors in the tag, presence and state of
                   matching and other ways, on lookups and scanner reads,
                   meta errors under CleanUnique, Evict and WriteBack, in the
                   way that swaps out and in a free way, and a tag error
                   followed by the flush and ``rst_n``
=================  =========================================================

The ``parity`` run flips one stored bit of one word through the bench's own
SRAM models, which watch variables of a bench package, so the same run
serves the RTL and the netlists, whose macro instances keep their names.
The bench's home node acknowledges each read with the tag of its response,
a random 4 to 30 cycles after the later of the response and, for a probing
read, its ``hn_cmp``. The bench asserts that every acknowledgement follows
both. The core model holds any snoop of the line from the response until
the data arrives, without limit, and before the response answers at once.
It also asserts that no SnpInvalid of a line leaves while a read of it
awaits its acknowledgement, nor in the four cycles after it. Where the design
joins reads the check is made per core, for SnpInvalid flits to the read's
own core, because a joined read waits while the recall's flits to other
cores leave. The second part
is seen to fail by ``make ack-gap-fault``, which books each acknowledgement
ten cycles after it is driven (``+ack_book_late=10``), so that the recalls of
the ``recall_races`` run that follow an acknowledgement by 11 to 14 cycles
fall inside the window.

The sustained workload models 32 cores, each with a private cache of 256 lines
of this home node's share, over a footprint eight times the filter's capacity.
It offers one lookup every cycle, with fills about one lookup in four, half of
the core evictions notified and half silent, and the mesh answering after 20
to 60 cycles with dirty data in one response in five.

Each request is made by a core drawn at random. In one case in four it is a
ReadShared of one of the last 64 lines that the core evicted. Otherwise it is
a ReadShared of a random line in the cache of another core drawn at random
(64%), a CleanUnique of a line that the core holds but not unique (12%), or a
read of a random line of the footprint (24%, a ReadUnique in 70% of them and
a ReadShared in the rest). A line that the other core holds unique is drawn
again with a chance of 70%, up to three times, so most of these reads find
the line shared and raise no demand probe. A pick fails where the core holds
or requests the line, or where an earlier read of the line awaits its
acknowledgement. A failed re-read gives way to the other choices, and any
other failed pick to a read of a random line of the footprint. Before a read
that brings in a line, a core whose cache is full evicts a random line of its
own, with a WriteBack where that line is dirty.

Over its measurement window after warm-up the workload prints
``FIGURE lookup_rate_pct`` (at least 99.0), ``FIGURE fill_wait_pct`` (at most
0.99) and ``FIGURE fills`` (at least 4,000). They are measured at the sizes of the
design's package. It also counts the cycles in which ``hn_req_ready`` is low
because a bank has no waiting grant to spare. ``make sim-seeds`` runs the
workload and the interleave run on seeds 1 to 9 (``+seed``), each held to
the lookup rate and the fill wait by ``+rate_check``.

The mix sets the lookup rate, because a probing read holds its waiting grant
until its ``hn_cmp`` and each fill into a full set adds a victim to recall.
The rate of 99% holds for this workload as defined and not for every
sustained workload. With the same mesh and acknowledgement times, a mix with
more fills or more probing reads can fall below it.

Where the package says that the design joins reads (``JOINED_READS``), the
reference model takes a read of a core outside an issued recall's presence,
answered with ``hit``, that presence and ``hn_rsp_probe``, as joined. The
line then holds the miss state of that core while the recall goes on, and
the read's ``hn_cmp`` must follow every snoop response and writeback of the
recall. A read of a core in the presence must still wait for the
completion, and an Evict or WriteBack of the line must give both presences
while the recall is open. Without ``JOINED_READS`` the joined tests print
that the design does not join reads and run nothing else.

The bench checks the tracking invariant (a core that holds a line has its
presence bit set), the outcome table, response order, the seven-cycle bound on
every uncontended lookup (section Bank pipeline) in every run, that no
SnpInvalid of a line is sent to a read's core between the read's response and
its acknowledgement, ``hn_rsp_tag``, ``hn_rsp_error``, ``STATUS.ack_error``, the
``hn_cmp`` rule, writeback data, both credit flows, the link handshake,
dropped-response counting and the AHB registers. Every run must also pass in
the four-state simulator. Each counterexample of the protocol models is kept
as a case file (``tests/cases/model_*.md``) that names the run whose directed
test covers it.

The project's own scripts cover what the sign-off command does not: a scan
shift simulation through every chain of both levels, a short four-state run
in which no control output is unknown after reset, flat timing across the
hierarchy, the floorplan and scan check (utilization, keep-out, pin sides,
macro orientation, chains, routing layers), and the protocol models.

Mutations that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutations of the sign-off's draw change no output of ``torrent_sf`` in
any run, and the bench keeps them as listed survivors with the arguments
below. Both follow the locked RTL of release 1.1.

Park slot 1 order bit 4 held at zero (``tsf_park_queue``, ``entry_seq[4]`` of
slot 1, in every bank instance):

1. The top gives each lookup ``lk_seq = {bank, index}``, so bit 4 is bit 0
   of the bank number. It is one in banks 1 and 3 and zero in banks 0 and 2.
2. The order number goes through the bank unchanged. The ingress, the
   pipeline stages and the park slots copy it, and it reaches only
   ``rsp_seq`` and, for a lookup that parks again, the park slot. No
   compare, select or count reads it.
3. In banks 1 and 3 the mutation clears ``rsp_seq[4]`` of a lookup replayed
   from slot 1. The bank's own output differs there.
4. The top reads ``rsp_seq[3:0]`` alone, as the order window index. Bits 5:4
   go only into an unread reduction, so no register and no port of the top
   depends on them.

The bench drives the bank only through the top (section Verification plan),
so no run can see the mutation. A bench of the bank alone would.

Grant request of the pool without its reset (``tsf_victim_pool``,
``pending``):

1. The bank's ``rst_n`` is the top's core reset register, which also resets
   the scheduler's ``nom_req``. At the first edge of a core reset
   ``nom_req`` falls, and the bank's registered copy falls one edge later.
2. The same edge resets the compare stage (``cmp_valid``), so
   ``grant_block`` is low, and resets every pool entry's nominated and
   issued state and ``pending_blocked``.
3. A request that stands is therefore granted in the next cycle, and the
   grant selects no entry because none is nominated. With the registered
   ``nom_req`` low, ``pending`` is low by the third edge of the reset and
   stays low until the reset ends.
4. While it is still high, ``pending`` reaches only the grant (no entry),
   ``withhold`` (low, since ``pending_blocked`` is reset) and the ingress's
   scanner start, which the array clear already holds off (``clearing`` is
   set by the reset).
5. The core reset lasts at least 16 cycles (section Minimum lengths), so
   every register is the same as in the design with the reset when the
   reset ends, and the two behave alike from then on. A fabric reset alone
   does not reset the banks and does not reach ``pending``.

RTL freeze
----------

The RTL was first frozen at commit ``eaf24cd``. The freeze was reopened for
the review fixes only, and the RTL is frozen again at commit ``6d69133``,
whose layouts of both levels were taken through the whole sign-off runs
recorded in the run records. The rows that reopened it:

==============================  ==============================================
row (design review)             change
==============================  ==============================================
second review case 2, B3        the grant acknowledgement input and the
                                waiting grants
second review case 6            ``hn_rsp_error`` and the parity outcomes
B2                              no background access takes a quiet lookup's
                                SRAM port
A1, A2, A12                     tag-indexed waiting grants that follow their
                                line, grant credits at the ingress, ``hn_cmp``
                                at the read's own response, 20 pool entries
A4, A5, A8, A9                  ``STATUS.ack_error`` and the meta-error
                                presence and outcomes
==============================  ==============================================

Any later change to ``rtl/`` needs a reason from a sign-off or flow report, a
review finding or a failing test, named in its commit message.

Release 1.1 plan
----------------

Release 1.0 meets every target but the sustained lookup rate, which is
98.99% in the workload run on the sign-off seed against 99%. Release 1.1
closes it with more waiting grants and pool entries a bank and with joined
reads, which let a read that meets a recall in flight be answered at once.
The goal is a lookup rate of at least 99% on every one of nine seeds of both
the workload and the interleave run, with a fill wait under 1%. The bench,
the home node's acknowledgement delay (4 to 30 cycles after the later of the
response and ``hn_cmp``), the mesh and the traffic stay as in release 1.0.
Every figure below comes from the RTL of release 1.0, with the sizes of the
design's package changed in scratch builds, unless a row says otherwise.

Why lookups stall
~~~~~~~~~~~~~~~~~

``hn_req_ready`` falls for every bank when any one bank fails a term of the
ingress rule (section Lookup ingress and order window). The run record of
the lookup stalls counts, in the measuring window of seeds 1 to 9, every
cycle in which a lookup was offered and not taken, by the term that failed:

==========  ===============  ==============  ===========  ===========  ======
run         rate, seeds 1-9  stalled cycles  grant count  window slot  demand
==========  ===============  ==============  ===========  ===========  ======
workload    98.22 to 99.45%  2,051           1,709        381          6
interleave  97.59 to 99.23%  2,059           1,474        595          6
==========  ===============  ==============  ===========  ===========  ======

The lookup credits, the window total, ``bank_ready`` and the link never
failed. The grant count follows Little's law. A bank applies 0.185 reads a
cycle, a read without probes holds its waiting grant for 27.7 cycles on
average and a probing read for 88.5 (61 of them waiting for ``hn_cmp``), so
a bank has 6.6 grants in use and 7.8 counted at the ingress, with a 99th
percentile of 14 of 16. The tail of that count puts a bank at its last
grant in 0.2 to 1.6% of the cycles.

The window slots fail for a different reason. A read that hits an issued
pool entry parks until the recall completes, for 26 to 99 cycles, and holds
the head of the order window meanwhile. The window releases one response a
cycle and the bench offers one lookup a cycle, so each cycle of such a wait
is lost for good. A deeper window only moves the loss to another term. The
head waits took 0.40% of the workload window and 0.78% of the interleave
window, and more than 1% on five of the eighteen seed runs. The pool never
filled, and ``nom_urgent`` never rose.

Candidate sizes
~~~~~~~~~~~~~~~

The sizes were run on the RTL of release 1.0 with the design's package
changed (``scripts/size_candidates.sh``). The first row is release 1.0. The
pool stays four entries above
the waiting grants, as in release 1.0 (section Grant acknowledgement). Rates
are per seed, 1 to 9:

==============  ==========  ============================================
grants, pool,   run         lookup rate (%)
window slots
==============  ==========  ============================================
16, 20, 16      workload    98.99 98.95 99.45 99.35 98.22 99.45 99.37 98.49 99.17
16, 20, 16      interleave  99.09 98.46 98.86 98.94 97.59 98.32 98.17 98.46 99.23
16, 20, 32      workload    98.43 99.45 99.52 99.18 99.07 99.01 99.13 98.70 99.29
16, 20, 32      interleave  98.86 98.76 98.86 99.08 98.34 99.16 98.80 99.47 99.51
20, 24, 16      workload    99.54 99.88 99.93 99.94 99.30 99.71 99.23 99.17 99.69
20, 24, 16      interleave  99.62 99.95 99.51 99.59 99.27 99.59 99.78 98.76 99.99
20, 24, 24      workload    99.97 99.99 99.56 99.94 99.77 99.85 99.97 99.64 99.29
20, 24, 24      interleave  99.84 99.62 99.77 99.68 99.93 99.69 99.84 99.70 98.98
24, 28, 16      workload    99.62 100.00 99.59 99.96 99.94 99.98 99.52 99.84 99.70
24, 28, 16      interleave  98.49 99.72 99.61 100.00 100.00 99.89 99.60 99.74 99.87
24, 28, 32      workload    99.92 99.94 99.64 99.49 100.00 99.67 99.94 99.59 99.60
24, 28, 32      interleave  99.12 99.36 99.54 99.79 99.49 100.00 99.96 100.00 99.97
==============  ==========  ============================================

The fill wait stayed under 0.15% in every run. Twenty grants take the grant
count's stalls from 1,709 and 1,474 cycles to 284 and 229 over the nine
seeds, and 24 take them to 14 and 0. No size removes the head waits: each
candidate still misses 99% on at least one seed, on the seed where the
longest head waits fell. With 32 slots the window term vanishes, and the
same cycles appear as grant stalls, because the backlog that a head wait
leaves holds reads in the window longer.

The synthesized cells come from the project's synthesis scripts
(``tools/size_synthesis.sh``), the top with the bank as a hardened cell.
The bank outline keeps the core height of 489 rows (132.03 um), which the
tag column and the age macro set, and takes the width that 52% starting
utilization gives. The cell area at the floorplan is taken as the
synthesized cell area times 1.056, the ratio of release 1.0. The top's side
is ``K + 2W + 2C`` with channels ``C`` of 12 um, rounded down to rows.

==============  ===========  ===========  ===========  ==========  ==================
grants, pool,   bank cells   cell area    bank width   top cells   top side, area
window slots                 (um²)        ``W`` (um)
==============  ===========  ===========  ===========  ==========  ==================
16, 20, 16      13,785       2,178.9      122.60       27,567      314.01 um,
                                                                   98,602 um²
20, 24, 16      15,605       2,461.9      126.95       28,023      322.65 um,
                                                                   104,103 um²
24, 28, 16      17,666       2,777.3      131.80       28,171      332.37 um,
                                                                   110,470 um²
24, 28, 32      18,871       2,858.9      133.06       34,210      335.07 um,
                                                                   112,272 um²
==============  ===========  ===========  ===========  ==========  ==================

Waiting grants cost more in the bank than their 18 bits suggest, because
every entry's location is compared with the set in the cycle before the
compare and every entry is rewritten when its line moves. Window slots cost
mainly at the top (40 bits a slot).

Plan
~~~~

Release 1.1 takes 20 waiting grants and 24 pool entries a bank, keeps 16
window slots a bank, the demand queue of 12 and the lookup credits of 8, and
adds joined reads:

======================  ===========  ===========  ===============================
size                    release 1.0  release 1.1  follows from
======================  ===========  ===========  ===============================
``ACK_ENTRIES``         16           20           the grant count's tail
``POOL_ENTRIES``        20           24           ``ACK_ENTRIES + 4``
high-water limit        16           20           ``POOL_ENTRIES - 4``
high-water reset        15           18           ``3 * POOL_ENTRIES / 4``
grant tag bits          6            7            ``2 + clog2(ACK_ENTRIES)``
``WINDOW_SLOTS``        16           16           no depth removes head waits
order window slot       40 bits      41 bits      ``36 + clog2(ACK_ENTRIES)``
tracker record          18 bits      19 bits      its waiting grant entry, 5 bits
demand queue entry      77 bits      78 bits      ``73 + clog2(ACK_ENTRIES)``
======================  ===========  ===========  ===============================

The pool may take ``ACK_ENTRIES + 1`` to 64 entries. The bank's pool entry
ports and pool count already hold 64 (6 and 7 bits), and the recall
tracker's record of a pool entry grows to 6 bits above 32.

``hn_rsp_tag`` and ``hn_ack_tag`` become 7 bits, ``{bank, entry}`` with the
bank in bits 6:5, and ``rsp_ack_entry`` and ``ack_entry`` 5 bits. Entries 20
to 31 do not exist, so an acknowledgement whose tag names one of them is
dropped and sets ``STATUS.ack_error``, as one that names a free entry does.
The ingress's grant count starts at 20 and keeps 5 bits.

Twenty grants rather than 24 leave the grant count at most 75 stalled cycles
in a seed (0.31% of the workload window), and the joined reads remove the
head waits that no size removes. Twenty-four grants would cost 4.9 um of bank
width and 9.7 um of top side for about 0.3% of rate that the goal does not
need.

Joined reads
~~~~~~~~~~~~

A ReadShared, ReadUnique or CleanUnique of core ``c`` whose line is in an
issued pool entry, where ``c`` is not in that entry's presence, joins the
recall instead of parking:

* The read is applied at once as a fill of its line into its set, with
  ``P = {c}`` and the state of a miss in the outcome table. A full set gives
  up a victim as for any fill, and with no free pool entry the fill parks on
  a full pool as any fill does, and joins or misses when it replays.
* The read takes a waiting grant that names the way that it fills.
* The issued entry is marked joined and keeps the read's waiting grant
  entry (6 bits with the flag). The read's core is taken from that waiting
  grant when the recall completes, which stays valid until its
  acknowledgement after ``hn_cmp``. A joined entry matches no later lookup
  except a read of a core in its presence, which parks until the completion
  as before, so later lookups of other cores find the copy in the tags. It
  still counts as issued, stays in the pool until its completion and is
  never granted. Freeing an entry clears its joined flag.
* The response gives ``hit`` set, the issued entry's presence and
  ``probe`` set. The bank raises no demand probe for it, since the recall's
  SnpInvalid flits are its probes. The bank flags the response on a new
  output ``rsp_joined``, and the order window gives ``hn_rsp_probe`` for a
  response with ``rsp_probe`` or ``rsp_joined``.
* When the recall completes (every target has answered and any dirty line
  has been written back), the bank frees the entry as before. It answers
  every completion on ``rcl_answer``, registered two edges after
  ``rcl_valid``, with a joined bit and, for a joined entry, the read's core
  and waiting grant entry. The tracker keeps the recall's entry until that
  answer. For a joined entry it turns the entry into a demand probe of the
  line, that core and that waiting grant, marked waiting, so the next retry
  reads its line from the macro and asks the order window (section Recall
  tracker). The probe completes to ``hn_cmp`` once the read's response has
  left the window, and the entry is then freed.

A read of a core in the issued entry's presence parks until the recall
completes, as in release 1.0. The recall's SnpInvalid to that core may still
be on its way, and the core holds a snoop of a line from its read's response
until the data, so an early response could hold the snoop that the
completion waits for. An Evict or WriteBack of a joined line applies to the
copy in the tags, or in the pool where a fill has since moved the copy there
held. Its response gives the union of that copy's presence and the joined
entry's, so the presence before the update still names every core that may
hold the line.

The join is decided in the update stage, against the entry's status at that
edge. A completion's free is bypassed into the update stage, as the pool
claim is (section Same-set stall and bypass). A read whose update finds the
entry still issued joins it, and the completion's answer takes the joined
fields from the update register as well as from the pool. A read whose
update finds the entry freed, although its compare saw it issued, is
answered as a plain fill (``hit`` and ``probe`` clear, presence zero, no
``rsp_joined``). The home node
acknowledges a joined read after its ``hn_cmp``, as for any probing read, and
reads the slice after ``hn_cmp``, so it reads the recall's dirty data. A
joined read takes a way, so ``FILLS`` counts it, but it is not a fill wait,
and ``FILL_WAITS`` counts only the reads that park.

The copy that a join writes holds the read's waiting grant, so a later fill
of a set whose ways are all named moves it into the pool held while the
recall is still issued. The pool then holds two entries of the line. A
joined entry is therefore matched apart from the other entries, with its
presence registered, and a read of a core in that presence parks on
whichever of the two it meets. Only reads take the bypassed free, so an
Evict or WriteBack in the cycle of a completion's free is answered as
against the issued entry, as in release 1.0.

The pool entry adds 6 bits (the joined flag and the waiting grant entry),
144 flip-flops a bank. At the marginal cost of the candidate sizes, 0.75 um²
a flip-flop with its select and fan-out, that is about 110 um² of cells and
1.6 um of width. The top widens every field that holds a waiting grant
entry: the order window's slot to 41 bits, the recall tracker's record to 19
bits and the demand queue's entry to 78 bits, about 204 flip-flops, and adds
the capture of ``rcl_answer`` and its path into a waiting probe record.

Rate with joined reads
~~~~~~~~~~~~~~~~~~~~~~

The joined reads were not yet in the RTL when the plan was made, so their
effect was estimated from a run at 20 grants and 24 pool entries with the
stall monitor (``scripts/size_candidates.sh``, run record of the lookup
stalls). Every read that parked in the eighteen runs of release 1.0 hit an
issued pool entry, and 23 of the 34 were by cores outside the entry's
presence, which would join. The head waits of those reads, and of lookups queued behind them, are
the removable cycles. The cycles left are the stalled cycles less the
removable ones, but never fewer than the stalls in which only the grant
count failed:

==========  =========  ==========================================
run         figure     lookup rate (%), seeds 1 to 9
==========  =========  ==========================================
workload    measured   99.54 99.88 99.93 99.94 99.30 99.71 99.23 99.17 99.69
workload    estimated  99.68 99.93 99.93 99.94 99.92 99.87 99.70 99.69 99.69
interleave  measured   99.62 99.95 99.51 99.59 99.27 99.59 99.78 98.76 99.99
interleave  estimated  99.62 99.95 99.51 99.79 99.64 99.59 99.88 99.64 99.99
==========  =========  ==========================================

The lowest estimate is 99.51% (interleave, seed 3), whose stalls the joined
reads do not touch. The estimate leaves out the pipeline cycles of the
answered read. A joined read holds its grant count from its acceptance to
its acknowledgement as a parked read does, so the grant count is no worse. The joined case came 0.05 to 0.08 times a 1,000 cycles. No
second read of a line arrived while a read of it was parked, because the
home node holds it until the first is acknowledged.

The RTL of release 1.1 now measures 99.57 to 99.98% in the workload run and
99.74 to 100.00% in the interleave run on seeds 1 to 9, with fill waits of
0.054% or less, so every seed of both runs meets the goal (run record Bench
on the RTL of release 1.1).

Floorplan
~~~~~~~~~

With joined reads the bank's cells cover about 2,710 um² at the floorplan
and the macros 5,969.0 um², so the core needs about 16,690 um² at 52%, which
is 126.41 um wide on 132.03 um. The bank is then 128.6 x 134.2 um, against
122.6 x 134.2 um in release 1.0. The top is ``45 + 2 x 128.6 + 2 x 12`` =
326.2 um, or 325.89 um on the rows (106,204 um²). Its height holds both bank
rows, the spine and the north gap with about 13 um to spare, which the spine
takes for the top's own cells. These are estimates from the RTL of release
1.0. The bank's outline is fixed from the synthesized RTL of release 1.1 at
52% before its floorplan, and the top's side follows from it.

In the bank's placement picture of release 1.0 the strips beside the tag
macros are full, while the east half of the band below the tag columns
holds almost no cells. The strips carry the datapath between the tag macro
pins, the compare stage and the ports on the north edge, and the band holds
the pool, the waiting grants and the age logic, which cluster at its west
end by the age macro and strip 1. The added width goes to the strips, 3.0 um
each, because every lookup's address and set reach all pool entries and
waiting grants from the compare stage in the strips. The added pool entries,
waiting grants and joined fields go into the empty east half of the band,
under strip 2 and columns C and D. Each group of eight pool entries there
has its own registered copy of the lookup address, so the band's east half
takes whole groups, and only their match vectors and the named-way mask
return to the compare stage. The core keeps its height, so the top keeps its
rows of banks, spine and north gap.

The outline goals of both levels follow from this plan: the bank at 52%
starting utilization (a core of about 16,690 um²), the top square with
channels of at most 12 um (about 106,200 um²). Release 1.0's goals of
16,500 um² and 98,000 um² no longer hold them.

Tests
~~~~~

The bench takes every size from the design's package, and the package says
whether the design joins reads (``JOINED_READS``, 0 in release 1.0). The tests
that release 1.1 needs are in the bench before its RTL:

* A read of a core outside the issued entry's presence is answered without
  waiting for the recall, with ``hit``, the issued presence and
  ``hn_rsp_probe`` set, ``hn_cmp`` after the recall's last snoop response
  and writeback, and a later lookup of another bank uncontended while the
  recall is in flight. A read of a core in the presence still waits.
* A recall that completes in each cycle around the join's SRAM access and
  update, every ``hn_rsp_probe`` followed by ``hn_cmp`` under a progress
  timeout, an Evict of the joined line by an old holder, and a read of a
  core in the presence after the join, which waits for the recall.
* An acknowledgement whose tag names an entry at or above ``ACK_ENTRIES``
  is dropped with ``STATUS.ack_error``, where the tag can name such an entry.
* The check that no SnpInvalid of a line leaves while a read of it awaits
  acknowledgement holds per core when the design joins reads: no SnpInvalid
  of a line goes to a core while that core's read of the line awaits its
  acknowledgement, nor in the four cycles after it.
* Probing reads on waiting grants 16 to 19 while reads on 0 to 3 are in the
  window, in both orders, with their tags, ``STATUS.ack_error`` clear and
  the order of their ``hn_cmp``.
* Joined reads while the slice stalls (``dirty_stall``).
* The workload and interleave runs on seeds 1 to 9, each at least 99% with a
  fill wait under 1% (``make sim-seeds``).

The first two fail on the RTL of release 1.0 when the package says that the
design joins reads, and the last fails on it at release 1.0's sizes. Their
failing lines are listed until the RTL of release 1.1 passes them.

Left out
~~~~~~~~

The protocol models hold joined reads within the limits of section Protocol
models. The message model's one pool entry is the recall's own, so a join
whose victim moves into another pool entry is not modelled, nor a joined
copy that a later fill moves into the pool held, which leaves two entries of
the line in the pool. The message model takes the bank's answer to a
completion in the same step as the completion, and the pipeline model,
which holds the answer's edges, has neither the tracker nor ``hn_cmp``. The
pipeline model keeps one read that may join in flight at a time and leaves
a read of a core in the presence and the Evict's answer to the message
model. In the reset configuration no two reads are in flight around the
reset, and the spare way takes only joined reads.

The plan keeps one response a cycle and request order on ``hn_rsp``. It does
not speed up the recall itself, which the mesh's answer of 20 to 60 cycles
sets, and a read of a core that the recall targets still waits for it. The
demand queue, the lookup credits and the window depth are unchanged, since
none limits the rate.
