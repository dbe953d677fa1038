Torrent-SF integration notes
============================

Torrent-SF is placed once per home node, beside the home node's pipeline,
the mesh interface and the cache slice of its tile. The ports, registers and
outcomes are in the Torrent-SF interface document. This note gives what the
tile and the system must do for the block to work.

Address interleave
------------------

The bank and set hashes assume that the chip interleaves home nodes on
``addr[10:6]``, so that this home node sees lines with one value of those
bits. The hashes spread such lines over every bank and set. Another
interleave must leave ``addr[12:11]`` and ``addr[23:8]`` varying, or the
filter loses capacity and fills wait.

Home node
---------

The home node must take every response in the cycle it is given, because
``hn_rsp`` has no ready. A lookup with ``hn_rsp_probe`` set must not be
granted until its ``hn_cmp``. For a fill, the home node reads the line from
the slice after the response. The block makes a fill wait until any dirty
recall of the line has been written back, so that read is current. The home
node writes the data of a core's WriteBack to the slice before it issues a
later lookup of that line.

The home node acknowledges every ReadShared, ReadUnique and CleanUnique on
``hn_ack`` once the core has received the data, or the grant of a
CleanUnique, whether the lookup hit or missed and whether it raised probes.
It does not acknowledge Evict, WriteBack or reserved opcodes. Until the
acknowledgement the block neither recalls nor back-invalidates the line. The
lookup rate of the sustained workload assumes that acknowledgements come
within about 30 cycles of their responses. A bank holds only a few
unacknowledged reads (the specification, section Grant acknowledgement), so
slower acknowledgements hold back its reads and then ``hn_req_ready``.

Two rules outside the block keep the filter exact:

* From the time the home node has answered a core's read until the data (or
  the grant of a CleanUnique) arrives, the core holds any snoop of that line,
  then applies it to the line it received and answers. The hold has no time
  limit. It cannot deadlock, because the block sends no back-invalidation of
  a line that awaits acknowledgement, and the home node's read order below
  keeps demand probes of the line out of that time. Before the home node's
  answer the core answers a snoop at once.
* The home node does not issue a read lookup (ReadShared, ReadUnique,
  CleanUnique) of a line while an earlier read of that line has not been
  acknowledged. A downgrade's modified data stays in the dirty recall buffer
  until its writeback is accepted, while the line stays in the tags. Without
  this rule a second read hits the line with no probe and the home node
  reads the slice before the writeback. It also keeps two cores that wait for
  their grants from holding each other's snoops.

A CleanUnique whose response shows the requester's presence bit clear, or
that misses, means that the core lost its copy. The home node must then
supply the data, as for ReadUnique.

A response with ``hn_rsp_error`` set reports a parity error in a way of the
set that the lookup read (the specification, section Parity). After an error
in the presence or state field the response itself is correct, because every
core that may hold the line is probed. After a tag error a line of that set,
this lookup's own included, may be cached without being tracked. One bit
does not tell the two apart, so the home node completes the lookup as usual
and reports an uncorrectable error to the system for every response with
``hn_rsp_error`` set. The system must then flush this home node's lines from
the private caches before it relies on the filter again. Errors that the
scanner finds give no response and are seen only in
``STATUS.parity_error`` and the PARITY counter.

A core that has sent a WriteBack which the home node has not yet taken
answers the first snoop of that line with the data, dirty, and the WriteBack
then carries no data. The snoop's reserved buffer line takes the data, and
the probing read waits for its writeback. The protocol model takes a
WriteBack into the home node in the step the core sends it, so it does not
cover this case.

Mesh
----

The mesh must deliver the snoops to one core in the order the block sent
them, because a downgrade must reach a core before a later back-invalidation
of the same line. The protocol model fails without this. Every core must answer every snoop once, holding the line
or not. The mesh must not send a response beat without a response credit.

Link handshake: the mesh lowers ``mesh_link_ack`` only when
``mesh_link_active`` falls, and only after it has discarded every snoop and
response of this block that is in flight and cleared its credit counts. It
raises ``mesh_link_ack`` after ``mesh_link_active`` rises, then grants snoop
credits. It may grant up to 63. An old response that survives a core reset
would complete a new transaction with the same number, which the generation
bit cannot prevent because it restarts with the tracker. The block takes no
lookup after a core reset until it has seen ``mesh_link_ack`` low, so a slow
discard delays lookups.

Cache slice
-----------

The slice takes writeback beats by valid and ready. It may stall for any
time. While it stalls, back-invalidations stop and fills can wait on a full
pool, but demand probes and their responses go on, so a slice that waits on a
demand probe does not deadlock the block.

Resets
------

===========  =================  ============================================
reset        minimum length     effect
===========  =================  ============================================
``rst_n``    16 ``clk`` cycles  tracking lost, array clear of 256 cycles,
                                link down, configuration to reset values
``hresetn``  6 ``hclk`` cycles  configuration to reset values, lookups go on
===========  =================  ============================================

A core-domain reset restarts the filter empty, so every private cache must
hold no line of this home node when ``rst_n`` ends. The system must flush
(write back and invalidate) those lines before asserting ``rst_n``, or
invalidate them during it and accept the loss of modified data. Lines in the
dirty recall buffer and a writeback cut between its beats are lost. The home
node and the cache slice must be reset with ``rst_n``. The mesh need not be,
because the link handshake restarts its credits. After a core-domain reset
firmware must write the configuration again.

Scan
----

==============  =====================================  ===================================
level           ports                                  chains
==============  =====================================  ===================================
``torrent_sf``  ``scan_in[42:0]``, ``scan_out[42:0]``  0 to 31 the banks (``8*b + k``),
                                                       32 to 41 on ``clk``, 42 on ``hclk``
``tsf_bank``    ``scan_in[7:0]``, ``scan_out[7:0]``    0 to 7 on ``clk``
==============  =====================================  ===================================

Chains hold at most 1,000 flip-flops and shift at 10 ns with ``scan_en``
high and both clocks at 10 ns. Resets are synchronous, so none needs a scan
bypass. Clock gates take ``scan_en`` on their test enable.

Hand-off views
--------------

The top is handed over with its GDS (the banks merged), LEF, Liberty for the
``SS``, ``SS_aged``, ``TT``, ``FF`` and ``FF_aged`` corners, the netlist, SPEF
and the SDC of each mode (``func``, ``shift``). The bank's views of the same
kinds are used inside the top. ``SS_aged`` and ``FF_aged`` are written by the
grade script over the installed kit. The SRAM views are typical only, so
timing that rests on them is an estimate.
