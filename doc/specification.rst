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
update. A fill (a ReadShared, ReadUnique or CleanUnique that misses) takes a
free way of its set. Where the set is full, the oldest way that no waiting
grant names moves into the bank's victim pool as nominated, and the fill takes
that way in the same update. The top's probe slot scheduler asks a bank for a
nominated entry, the bank grants it in order with lookups, and the scheduler
sends a back-invalidation snoop (SnpInvalid) to each holder. When every holder
has answered, and any dirty data has been accepted by the cache slice, the
completion frees the pool entry.

Demand probes (SnpUnique, SnpShared) are raised by lookups that must take a
line from other cores. They have priority over back-invalidations in every
probe slot. The home node learns that they are done from ``hn_cmp``.

The home node acknowledges every read on ``hn_ack`` once its core has the
data. Until then the bank keeps the read as a waiting grant, and the line is
neither recalled nor back-invalidated.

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
"Probe dirty" means that a target may hold the line modified, so a line of
the dirty recall buffer is reserved for it. A snoop response to SnpShared
from a core that held the line modified returns the data dirty, and the core
keeps a shared copy.

Every hit or fill makes the accessed way the youngest of its set.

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
* for a read (ReadShared, ReadUnique or CleanUnique), at most seven earlier
  reads of its bank lack an acknowledgement sampled at edge ``n - 3`` or
  earlier, so its bank has a free waiting-grant entry (section Grant
  acknowledgement).

The bound then holds whatever the scanner, its sweep and the grants do.
Background accesses never take the port that such a lookup needs (section
Arbiter), and the only grant that holds off lookups is urgent, which needs a
parked fill in the bank.

Arbiter
~~~~~~~

The arbiter picks one access each cycle in this order: the pending update
(a write), a parked lookup being replayed, the oldest lookup of the ingress
queue, a scanner read. No read is issued during the array clear, or while an
urgent grant request holds off reads so that the update stage drains
(section Grant). A read lookup is issued only while its bank has a free
waiting-grant entry for it (section Grant acknowledgement). The bank holds
``LK_CREDITS`` = 8 ingress entries and returns a credit each time it takes
one.

A pending update gives its slot, once, to the oldest lookup of the ingress
queue when all of the following hold:

* the lookup is of another set than the update,
* the lookup could otherwise issue in this cycle (a park slot is free for it
  and no same-set stall holds it),
* no parked lookup is ready to replay,
* the array clear is over and no urgent grant request is holding off reads,
* the compare stage holds no lookup, no replay and no scanner read of a full
  set, so that no second update is registered in the next cycle.

The update then stays in the update register and is written in the next
cycle, when it cannot give its slot again. Later readers of its set take it
by the usual bypass. Otherwise an update is written in the cycle after it is
registered.

No background access takes the port in a cycle in which a lookup could
issue. The background accesses are scanner reads and the updates of their
nominations, and two rules keep them out of a lookup's way:

* The scanner keeps at most one access in the pipeline. It issues a read
  only in a slot that no update, replay or lookup wants, and no further read
  until that read has passed the update stage and any nomination it made
  has been written.
* The update of a scanner nomination gives its slot to the oldest lookup of
  the ingress queue under the rules above, except that the lookup may be of
  the same set. That lookup then takes the update from the write in the
  previous access by the usual bypass.

With one scanner access at a time, the compare stage holds no scanner read
while a nomination's update is pending, and a lookup that meets no other
lookup has none ahead of it there. A nomination's update can therefore
always give way to such a lookup, and the scanner never delays it.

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
These are two sources, checked per way: the update register (newest) and the update written in the
previous access. A reader takes the way words and the age word from the update
register where its set matches, else from the last written update where that
matches, else from the SRAM read.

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

The pool holds ``POOL_ENTRIES`` = 24 entries a bank (the parameter allows 16
to 64). The plan took 32. The bank was built through the whole flow at
three sizes, and 24 comes nearest the planned 20,000 placed cells:

=======  ==========================
entries  placed cells after the ECO
=======  ==========================
16       17,632
24       21,835
32       25,866
=======  ==========================

At 24 entries the workload run still measures a fill wait of 0.000%. An entry
holds the line address, presence, line state, the transaction number of its
recall and a status: free, nominated or issued. Only the bank changes an
entry's status. The pool is matched against every lookup in the compare stage,
against registered copies of the lookup address, one copy for every eight
entries, to keep the fan-out off the compare cycle.

Entry rules:

* A fill into a full set moves the oldest way of the set that no waiting grant
  names into a free entry as nominated and takes its way, in one update. With
  no free entry the fill parks and ``nom_urgent`` is raised while it waits.
* A ReadShared, ReadUnique or CleanUnique that hits a nominated entry cancels
  it. The line returns to a free way of its set, or else swaps with the set's
  oldest way that no waiting grant names, which takes the freed entry as
  nominated. The lookup is then applied to the line as in the outcome table.
* An Evict or WriteBack that hits a nominated entry clears the core's
  presence bit. An empty presence frees the entry, else it stays nominated.
* A ReadShared, ReadUnique or CleanUnique that hits an issued entry parks
  until that recall completes, then replays. Evict, WriteBack and reserved
  opcodes that hit an issued entry are answered at once with ``hit`` set, the
  entry's presence and no change.
* An issued entry is freed only by a recall completion whose entry index,
  transaction number and line address all match it.

Grant
~~~~~

The scheduler asks for a nominated entry with ``nom_req`` and a transaction
number. The request passes through the update stage in order with lookups.
The bank answers with ``nom_ack`` and either grants its oldest nominated
entry, which becomes issued with that transaction number, or answers that it
has none. At most one request is outstanding a bank. No snoop leaves before
the grant, so a lookup never cancels a recall that has been sent.

A request waits for a cycle in which the compare stage holds no read that
may change the pool (a pool match, or a fill or scanner read of a full set).
A request that is not urgent never holds off a lookup or a replay. It waits
for such a cycle among the lookups, and may hold off scanner reads only.
While a fill of the bank waits on a full pool (``nom_urgent``), the request
is urgent, and after one cycle of waiting it holds off every new read until
the grant can be made. A lookup held off in this way is not uncontended,
because the parked fill is an earlier lookup of its bank. No request
starves. A request that waits long does no harm until the pool fills, and
then the next fill into a full set waits and the request becomes urgent.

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
the home node acknowledges the read on ``hn_ack`` with its line address and
core (CHI CompAck). Every ReadShared, ReadUnique and CleanUnique is
acknowledged exactly once, whether it hit or missed, parked or raised
probes. Evict, WriteBack and reserved opcodes are not acknowledged.

From the update stage that applies a read until its acknowledgement, the
line awaits acknowledgement. Such a line is never nominated, whether as a
fill's victim, by the scanner, or as the way that swaps out when a cancelled
pool entry returns. It is therefore never granted for recall and never
back-invalidated.

Each bank keeps ``ACK_ENTRIES`` = 8 waiting grants in flip-flops:

=====  ====  ===================================
field  bits  content
=====  ====  ===================================
valid  1     the entry is taken
set    8     set of the line
way    3     way that holds the line
tag    24    tag of the line
core   5     requesting core
=====  ====  ===================================

A read takes a free entry when it is applied in the update stage. The entry
names the way that holds the line after the update: the way it hit, the way
it filled, or the way a cancelled line returned to. The entry is written
with the update. A read of the set read in the previous access waits a
cycle (section Same-set stall and bypass), so a fill sees the entry of every
earlier read of its set when it chooses a victim.

The arbiter issues a read lookup only while the free entries outnumber the
reads in flight (issued but not yet applied or parked) and the parked reads.
A replay keeps the reservation that its lookup was issued with and needs no
further entry. A read therefore always finds an entry when it is applied,
and no new reason to park is needed. A read that cannot be issued waits at
the head of the ingress queue with the lookups behind it, so the bank's
credits stop and ``hn_req_ready`` falls.

Victim choice (a fill's victim, the swap of a cancelled entry, the scanner's
nomination) takes the oldest valid way that no waiting grant names. A full
set always has such a way when a fill or a cancelling read chooses.
``ACK_ENTRIES`` equals the eight ways, and the choosing read holds a
reservation that it has not used yet, so at most seven entries are taken
and at most seven ways of the set are named. The scanner nominates nothing
from a set whose every valid way is named.

An acknowledgement is registered at the top, routed to its bank by the bank
hash and registered again there. Sampled at edge ``m``, it frees by edge
``m + 4`` the entry whose set, tag and core match it, the lowest index where
more than one match. An acknowledgement that matches no entry is dropped
with no effect and is not counted. The latency only keeps a line protected a
little longer.

A later lookup of a line that awaits acknowledgement is applied at once, as
the outcome table says, and does not end the wait. An Evict or WriteBack
that empties the line frees its way as usual. The entry stays until the
acknowledgement and meanwhile also protects any line that fills that way. A
later read of the line takes its own entry and needs its own
acknowledgement, although the home node must not issue it before the first
read is acknowledged (integration notes).

A core reset (``rst_n``) clears every waiting grant, and ``hn_ack`` is
ignored while the core domain is in reset.

Victim scanner
~~~~~~~~~~~~~~

The scanner holds a queue of sets that a fill has just made full and, while
``CTRL.sweep_enable`` is set, a background sweep over every set. In an idle
access slot it reads a full set and moves the oldest way that no waiting grant
names into the pool as nominated. It moves a way only while pool occupancy
(nominated and issued) is below the high-water mark, which the hardware clamps
to at most ``POOL_ENTRIES - 4``. Scanner reads take the same bypass as lookups
and wait behind a lookup or replay of their set, but never hold back a read
(section Same-set stall and bypass). The scanner keeps at most one access in
the pipeline, and its nomination gives its slot to a lookup (section Arbiter).
The queue holds four sets, and a set pushed while it is full is dropped,
because a fill into a full set takes its own victim. Queued sets go ahead of
the sweep.

Age rule
~~~~~~~~

Each set has eight 4-bit ages in the age macro. A hit or fill makes the
accessed way's age 0 and adds one, saturating at 15, to every other valid way.
The oldest way is the valid way with the largest age, the lowest index on a
tie. Where a victim is chosen, the ways that a waiting grant names are left
out (section Grant acknowledgement). A freed way keeps no meaning for its age.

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
     - The presence is taken as every core and the state as unique, and the
       lookup is applied to that. A read probes every core but the requester
       with SnpUnique, probe dirty, and a ReadShared leaves the line shared
       with the requester alone. The response shows that presence.
     - The way keeps its tag. Wherever the way is used, as a fill's victim or
       a scanner nomination, its presence is taken as every core and its
       state as unique, so the recall goes to every core.

With a tag error the bank cannot tell which line the way held, and both
columns act alike. In every case the lookup's response has ``rsp_error``
set, and ``hn_rsp_error`` goes with it through the order window. A lookup
that parks and replays reports the errors of the read that it is applied
from. A response with ``hn_rsp_error`` set after a meta error is still
correct, because every possible holder is probed. After a tag error a line
of that set can be cached untracked, and the integration notes give what the
home node must do.

Every read that finds an error in one or more ways pulses
``evt_parity_error``, which adds one to the PARITY counter and sets the
sticky ``STATUS.parity_error`` bit. Scanner reads do so too, with no
response. An error is not corrected by a read, so each later read of the set
counts it again until the way is written.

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
its request register, tags the lookup with a 6-bit order number (the bank
and a slot of its window) and spends one of the bank's credits.
``hn_req_ready`` is registered, and is high in the next cycle only while all
of the following hold:

* every bank is ready and keeps a credit after this cycle's accept,
* every bank keeps a free window slot and the whole window holds fewer than
  64 responses after this cycle's accept,
* the mesh link is active, so after a reset no lookup is taken before the
  mesh has dropped the old link (section Mesh link),
* the demand queue has room for a probe of every probing lookup still at the
  banks, plus one. With ``q`` probes queued and ``p`` lookups (ReadShared,
  ReadUnique or CleanUnique) accepted whose bank response has not yet come
  back, this cycle's included, ``12 - q >= p + 1`` must hold.

The order window has 16 slots a bank, 64 in all, and releases responses in
request order. It also counts epochs: an epoch ends once every lookup
accepted before it began has left the window, so a lookup accepted in
epoch ``e`` has had its response sent by epoch ``e + 2``.

A fill that waits on a recall holds the window while later lookups go on.
The window covers a wait of about 57 cycles (64 entries less the seven-cycle
pipeline) without dropping ``hn_req_ready``. A recall at the mesh's slowest
answer of 60 cycles, with the grant and the replay (about 15 cycles), can
drop it for up to about 20 cycles. This is an estimate, and the sustained
workload measures the cost.

Probe slot scheduler
~~~~~~~~~~~~~~~~~~~~

One snoop flit leaves per cycle, to one target core. Demand probes go first,
in the order their lookups were answered by the banks. A bank response with
``rsp_probe`` set enters the demand queue of 12 entries (75 bits each). The
head of the queue takes a tracker entry, and a dirty-buffer line if it is
probe dirty, and moves to one of two allocated entries, where it waits for its
tracker record to be written and then sends its flits.

A back-invalidation is sent only in a slot that demand probes leave idle, and
only while snoop credits, free tracker entries and free dirty-buffer lines
are each above their demand reserve (``RESERVE``). While a bank raises ``nom_urgent``, that bank's
request is made at demand priority and ignores the reserves. The scheduler
asks the banks for grants in turn, one request outstanding a bank, and sends
one SnpInvalid to each holder of a granted entry.

The scheduler asks for no grant while the mesh link is not active (section
Mesh link), even for an urgent bank. No snoop could leave, and a granted
entry would hold its tracker entry, and stay issued, until the link
returned. Lookups are taken from the time ``mesh_link_active`` rises, before
the mesh raises ``mesh_link_ack``, so banks can hold nominated entries while
the link is still down.

A back-invalidation flit is sent only while no demand probe that has reached
the top is waiting to be sent. A downgrade (SnpShared) leaves a line shared in
the filter while its owner still holds it modified, and the line can then be
granted for recall as shared. The owner must see the downgrade first, so that
it answers the back-invalidation clean, and the mesh keeps the order of
snoops to one core. A recall whose entry is unique takes its dirty-buffer
line when the granted entry is written into the tracker, and only while the
free lines are above the buffer's demand reserve, unless its bank is urgent.
A demand probe needs only one free line.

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
demand probes start. It is freed on completion. A response is checked
against the entry: one whose entry is free, whose generation differs, or
whose core is not an outstanding target is dropped, its data discarded and
its credit returned, and counted. When the last target has answered and any
dirty line has been written back, the entry completes to the owning bank
(``rcl_valid``) or to ``hn_cmp``.

A demand probe records the order window's epoch when it is allocated, and
gives ``hn_cmp`` no earlier than two epochs later, when its lookup's response
has surely left the window. A probe that completes sooner keeps its tracker
entry until then, and its ``hn_cmp`` address is read back from the tracker
macro.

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
its second beat has been accepted, and a fill of that line parks until then. A
demand probe whose line came back dirty gives ``hn_cmp`` only then, and the
home node holds later reads of the line until the probing read is acknowledged
(integration notes). So the home node never reads stale data from the slice.
When the slice stalls, free dirty-buffer lines fall to the demand reserve and
back-invalidations stop, while demand probes and response credits go on. Fills
then wait on a full pool. This is back-pressure, not deadlock.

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
clears both sides of every crossing.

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

Each tracker entry also has a 17-bit record in flip-flops beside the macro:
its kind (recall or demand probe), bank, pool entry or requesting core, a
flag for a reserved buffer line, the count of targets still to answer and
its start epoch. Its busy and generation bits are separate flip-flops.

The kit's SRAM views are typical only, so timing derates them by 10% at every
corner, and every figure that rests on them is an estimate.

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
flush that goes with this reset). The event counters clear. The
configuration registers return to their reset values in both domains, so
readback always shows what the hardware uses, and an AHB access that needs
the core domain returns an error while the core domain is seen in reset.
After the clear, the link comes up again by the mesh link handshake.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A reset of ``hclk`` alone returns the configuration to its reset values in
both domains, clears the snapshot and status registers, and ends any AHB
transfer. Lookups, probes and recalls go on, under the reset values from the
cycle the ``clk`` side sees the reset.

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

The bank's 5,196 scan flip-flops fill its eight chains to about 650 each. The
top's own ``clk`` flip-flops must number at most 10,000 to fit chains 32 to
41, and the stitched top holds 854 or 855 in each of them. Its ``hclk``
flip-flops must number at most 1,000. A chain of 1,000 flip-flops shifts in 10
us. In the RTL the scan outputs are tied low and the flow stitches the chains
by location after a first global placement. Clock gates take ``scan_en`` on
their test enable.

Floorplan
---------

Bank
~~~~

The bank measures 121.4 x 134.2 um, with a core of 119.2 x 132.0 um inside a
1.08 um margin. Its ports are on the north edge (its spine edge), over the
ends of two north to south datapath strips. Every fakeram pin is on the
macro's west edge, so each strip is faced by two columns of two tag macros
with their pin edges turned toward it:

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
with that channel. At the floorplan the cells cover 2,214.5 um² and the
macros 5,969.0 um² (eight tag macros of 16.72 x 42.0 um and the age macro of
8.36 x 42.0 um), so the core needs 15,737 um² and is 119.232 um wide. That
width holds the four tag columns (66.88 um) and two strips of 26.136 um.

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

The top is 311.58 um square. The spine runs east to west across the middle.
The northwest (``u_bank2``) and northeast (``u_bank3``) banks lie north of
it, mirrored about the x axis so that their ports face the spine, and the
southwest (``u_bank0``) and southeast (``u_bank1``) banks lie south of it.
The 45 x 45 um aging-monitor keep-out sits at the northeast corner, with a
placement blockage and routing blockages on M1 to M7. The top routes to M7.

============================  =================  ===========
instance                      origin (um)        orientation
============================  =================  ===========
``u_bank0``                   (11.95, 1.89)      upright
``u_bank1``                   (188.21, 1.89)     upright
``u_bank2``                   (11.95, 171.18)    mirrored x
``u_bank3``                   (145.15, 171.18)   mirrored x
dirty buffer, beat 0          (278.33, 171.46)   upright
dirty buffer, beat 1          (278.33, 218.54)   upright
recall tracker                (147.42, 142.85)   upright
keep-out                      (266.58, 266.58)
============================  =================  ===========

The sizes follow from the bank outline, ``W`` = 121.4 um wide and ``H`` =
134.2 um tall, the keep-out ``K`` = 45 um and the channel limit of 12 um.
Positions are then snapped to the rows (0.27 um) and sites (0.054 um), and
the figures below are as placed:

* Die: the north row holds the west gap, two banks, the gap between them and
  the keep-out, and neither gap may pass 12 um. The die is therefore
  ``K + 2W + 24`` = 311.8 um, rounded down to whole rows, 311.58 um.
* North row: the rest, ``311.58 - K - 2W`` = 23.78 um, is split between the
  west gap (11.95 um) and the gap between the north banks (11.80 um), and the
  northeast bank meets the keep-out's west edge.
* South row: the south banks stand 2 um from the south and east edges (1.89
  and 1.97 um as placed). The south arm between them is 54.86 um wide.
* North gap: the pocket under the keep-out holds the two dirty-buffer macros
  against the east edge, a row apart and a halo below the keep-out, 2 x 46.8
  + 0.27 + 1.08 + 0.27 = 95.22 um. The north gap is then ``95.22 + K - H`` =
  6.02 um, or 6.2 um on the rows.
* Spine: from the south banks' north edge (136.08 um) to the north banks'
  south edge (171.18 um), 35.10 um.
* Dirty buffer: the macros start one row above the spine. The upper macro
  ends at 265.34 um, 1.24 um below the keep-out, and the channel between the
  macros and the northeast bank is 11.78 um wide.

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
and output (``rst_n`` and the scan ports included) therefore gets an external
delay of **50% of the period, 0.556 ns**, with a minimum of zero. That leaves
the bank 520 ps from its pin to a register, or from a register to its pin,
and leaves the top 556 - 140 - 100 = 316 ps for its register's clock-to-output
or setup and its buffering. In shift mode the bank's scan ports take 40% of
10 ns. Every bank input has a ``BUFx4_ASAP7_75t_R`` driver and every output a
10 fF load.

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
farthest bank clock pin, the northeast bank's at about (206, 171) um, some 220
um of M6 and M7. The IR budget splits the 2% per rail between the levels
because their drops add. At the slow corner's 0.63 V that is 3.8 mV in the
bank and 8.8 mV at the top. The macros dissipate 1.5 mW each (256x64, 256x32,
128x64) and 3 mW each (64x256). Hold repair at the SRAM inputs can add about
3,000 buffers a bank, which the placed count includes. At least 90% of the
non-leaf clock wire lies on the trunk layers.

Cell counts
~~~~~~~~~~~

The bank at 24 pool entries synthesizes to about 12,700 cells and lays out at
21,870 placed cells, with scan, hold repair and the port buffers in.

The plan gave the top's own logic 14,000 cells. The flow's synthesis of the
top gives 26,068 cells, 8,919 of them flip-flops, because of the storage that
the design needs in flip-flops:

* the order window, 64 responses of 34 bits,
* the recall tracker's 128 records of 17 bits beside its macro,
* the demand queue, 12 entries of 75 bits,
* nine 32-bit event counters and their snapshots,
* two 256-bit data registers, one for a response beat and one for a
  writeback beat.

A synthesis of each unit alone at SS with RVT cells and no derate, which
comes to about 26,900 cells, splits them as below (the last row is
rounded):

=====================  =======  ===========
unit                   cells    flip-flops
=====================  =======  ===========
recall tracker         8,781    2,849
probe scheduler        6,434    1,465
order window           5,174    2,448
event counters         1,885    596
dirty recall buffer    1,500    538
others                 3,000    1,000
=====================  =======  ===========

The locked ceiling of 28,000 cells for the top's own logic stands, and the
sign-off size check allows 1.5 times it.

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

The message model holds one bank with one set of one way, a pool of one entry,
two park slots, two tracker entries, a dirty recall buffer of two lines with a
demand reserve of one, two cores and two lines, and the mesh holds up to two
snoops for each core. Each line has a version number that a core's write
raises. Its messages are the lookup of each opcode, the fill, the nomination,
the grant request and answer, the cancel and swap, demand probes and
back-invalidations, clean and dirty responses, the recall completion, the
writeback acceptance, the demand completion and the home node's grant, and the
core reset with the link handshake. A message that its receiver does not
expect is an error: a response for a free entry, another generation or a core
that is not a target, a completion that does not match its entry, a dirty
response without a reserved line, and a grant without a request.

===========  ==============================================================
property     check
===========  ==============================================================
ownership    a core that holds a line unique is its only holder
tracking     a core that holds a line has its presence bit in the tags or
             the pool, or an outstanding snoop of that line
data         a shared copy is the latest version, a core writes only the
             latest version, and the home node never reads a stale line
             from the slice
order        no lookup is applied while an earlier lookup of its line is
             parked
progress     from every state every request, lookup and snoop can complete
             (deadlock freedom), with the slice taking writebacks after any
             delay
stall        with the slice stalled for good, every snoop is answered and
             every response taken, except a snoop that a core holds until
             its grant
===========  ==============================================================

It runs in four configurations: ``main``, ``reset`` (one core-domain reset
at any point, with old snoops and responses left in the mesh, and one park
slot), ``stall`` (the slice never takes a writeback) and ``window`` (the
order window, which holds a read's answer until every older read's answer
has left it, with one snoop a core and no writes).

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has two sets of two ways and a pool of one entry. One rule
firing is one ``clk`` edge, at which every register of the bank input,
arbiter, SRAM access, read, compare and update stages and the write are
loaded together. A way word is a small counter and the age word names the
youngest way, so a lost or stale update changes the set. A reference copy of
every set is updated in request order at the update stage. At every compare
the bypassed view must equal the reference set, no pool entry may be claimed
twice, and an idle pipeline's SRAM must equal the reference.

Results
~~~~~~~

Every run passes on two threads. The state counts and times of one
``make model`` run on the project's machine are:

==================  ==========  ========
run                 states      time (s)
==================  ==========  ========
pipeline            4,969,431   117
messages, main      4,379,628   161
messages, reset     3,772,385   135
messages, stall     4,379,628   96
messages, window    1,915,504   63
==================  ==========  ========

With one design rule switched off, each model finds the fault below. The
four new rules of the design and three integration rules were written from
these results.

===================  =========================================  ==========================
rule switched off    counterexample                             outcome
===================  =========================================  ==========================
same-set stall       a read of the set read in the previous     rule of the plan confirmed
                     access misses the update being computed
compare bypass       reads at distance 2 and 3 miss an update   rule of the plan confirmed
                     registered or written after them
pool claim           two fills into full sets one cycle apart   new rule (section Same-set
                     take one pool entry                        stall and bypass)
completion check     an Evict frees an issued entry, and the    rule of the plan confirmed
                     old completion frees its next victim
demand first         a back-invalidation reaches an owner       new rule (section Probe
                     before its downgrade and finds modified    slot scheduler)
                     data
mesh order           the same, with the flits sent in order     integration rule
                     and delivered out of order
window rule          a demand probe waits for its response,     new rule (section Probe
                     which waits behind a parked lookup that    slot scheduler)
                     waits for room in the demand queue
parked line order    a later lookup is applied ahead of a       rule of the plan confirmed
                     parked lookup of its line
ack low              an old response arrives after the link     rule of the plan confirmed
                     is up again
link before lookups  an old snoop invalidates a line taken      new rule (section Mesh
                     again after a reset, and its data is lost  link)
core holds snoop     a recall reaches a core before its grant,  integration rule, second
                     and the core keeps an untracked line       review case 2 stays open
hold at the bank's   with the hold taken from the home node's   second review case 2 stays
answer               answer, a recall reaches a core whose      open
                     answer waits in the order window
home read order      a second read of a line hits while the     integration rule
                     first read's downgrade data is still in
                     the dirty buffer, and the home node reads
                     the slice before the writeback
===================  =========================================  ==========================

Decisions
~~~~~~~~~

Writing the models forced these decisions, which the design follows:

* A core whose read has been answered holds a snoop of that line until its
  data arrives, then applies it, and the home node does not issue a read of a
  line while another read of it is in progress. The block cannot enforce
  either, because it has no input that marks a grant as done.
* A read's answer can wait in the order window behind a parked lookup, and a
  recall of the line can reach the core in that time, before any answer has
  told it to hold snoops. This is the open part of second review case 2. The
  message model takes the hold from the bank's answer, which no port shows.
* A CleanUnique whose copy is invalidated before its grant leaves the core
  unique without data. The home node supplies the data when the response
  shows the requester's presence bit clear.
* A recall's dirty-buffer line is reserved when its granted entry is written
  into the tracker, because the entry's state is known only at the grant.

Limits
~~~~~~

The models were cut down to finish in under five minutes, and leave out the
following:

* In the message model a lookup is applied in one step (the pipeline model
  covers its cycles), and there is one set of one way and a lookup queue of
  one.
* Snoop and response credits are not counted, and the mesh holds at most two
  snoops a core.
* The home node takes a request in the step the core makes it, so a snoop
  never meets a WriteBack that the home node has not yet taken.
* The grant reaches the core in the step of the response or of ``hn_cmp``.
  Its latency in a real home node is covered only by the core's hold rule.
* The order window is modelled only in the window configuration, which has
  one snoop a core and no writes. The AHB registers, parity, the scanner's
  sweep and the high-water mark are not modelled, and the scheduler may ask
  for any nominated entry.
* The reset configuration parks one lookup at a time and resets once.
* The pipeline model leaves out the replay of parked lookups, grants and
  completions (a pool release is an input) and the outcome table.
* The pipeline model's arbiter is stricter than the bank's. It always writes
  a pending update first and stalls every read behind the previous read of
  its set, so it contains neither the update's slot hand-over (section
  Arbiter) nor the scanner's give-up of its nomination (section Same-set
  stall and bypass). Those two rules are checked only by the ``same_set`` and
  ``hot_sets`` bench runs.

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
                   way, a scanner read racing a fill
``pool_races``     cancel into a full set, a lookup in each cycle around a
                   grant
``recall_races``   an Evict crossing an issued recall, completions with a
                   wrong transaction or address
``dirty_stall``    ``cs_wb_ready`` held low while the line is requested
                   again, a long stall while demand probes go on
``link_reset``     link handshake, credits across a link reset, old
                   responses after a reset
``core_reset``     ``rst_n`` alone mid-traffic at its minimum length, a
                   lookup in the first cycle after the array clear
``fabric_reset``   ``hresetn`` alone mid-traffic, in each cycle of a
                   configuration write and of a counter snapshot, both
                   resets together
``reset_random``   both resets at their minimum lengths from a random start
                   state
``ahb_limits``     AHB settings at their limits during traffic
``hot_sets``       every core on four overfull sets of each bank with a slow
                   mesh, the reserve and high-water mark switched under
                   traffic
``ack_window``     lookups of a line that awaits acknowledgement,
                   acknowledgements out of order and late, a bank with every
                   waiting grant taken, an acknowledgement that matches
                   nothing
``parity``         single-bit errors in the tag, presence and state of
                   matching and other ways, on lookups and scanner reads
=================  =========================================================

The ``parity`` run flips one stored bit of one word through the bench's own
SRAM models, which watch variables of a bench package, so the same run
serves the RTL and the netlists, whose macro instances keep their names.
The bench's home node acknowledges every read when it delivers the data to
the core model, at a random delay of a few to about 24 cycles after the
response.

The sustained workload models 32 cores, each with a private cache of 256
lines of this home node's share, over a footprint eight times the filter's
capacity. It offers one lookup every cycle, with fills about one lookup in
four, half of the core evictions notified and half silent, and the mesh
answering after 20 to 60 cycles with dirty data in one response in five. Over
its measurement window after warm-up it prints ``FIGURE lookup_rate_pct``
(at least 99.0), ``FIGURE fill_wait_pct`` (at most 0.99) and ``FIGURE
fills`` (at least 4,000).

The bench checks the tracking invariant (a core that holds a line has its
presence bit set), the outcome table, response order, the seven-cycle bound on
every uncontended lookup (section Bank pipeline) in every run, that no
SnpInvalid of a line is sent between a read's response and its
acknowledgement, ``hn_rsp_error``, the ``hn_cmp`` rule, writeback data, both
credit flows, the link handshake, dropped-response counting and the AHB
registers. Every run must also pass in the four-state simulator. Each
counterexample of the protocol models is kept as a case file
(``tests/cases/model_*.md``) that names the run whose directed test covers it.

The project's own scripts cover what the sign-off command does not: a scan
shift simulation through every chain of both levels, a short four-state run
in which no control output is unknown after reset, flat timing across the
hierarchy, the floorplan and scan check (utilization, keep-out, pin sides,
macro orientation, chains, routing layers), and the protocol models.

RTL freeze
----------

The RTL is frozen at commit ``eaf24cd``, whose layouts of both levels were
taken through the sign-off runs recorded in the run records. Any later
change to ``rtl/`` needs a reason from a sign-off or flow report, a review
finding or a failing test, named in its commit message.
