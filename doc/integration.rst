Torrent-SF integration notes
============================

Torrent-SF is placed once per home node, beside the home node's pipeline,
the mesh interface and the cache slice of its tile. The ports, registers and
outcomes are in the Torrent-SF interface document. This note gives what the
tile and the system must do for the block to work, and what is handed over.

Outline and pins
----------------

The block is a square with its origin at the southwest corner, 326.16 x
326.16 um. It routes on M1 to M7. Each interface has its pins
on one edge, at the ends of the spine that runs east to west across the
middle of the block, or for the mesh at the south arm between the two
southern banks. The LEF gives every pin's shape, and the spans below are
those of the pins' origins in the final layout of release 1.1.

======================================  =====  =====  ======================
pins                                    edge   layer  span
======================================  =====  =====  ======================
``hn_*``                                west   M4     y = 139.0 to 170.8 um
``ahb_*``                               west   M4     y = 140.0 to 180.8 um
``rst_n``, ``hresetn``                  west   M4     y = 148.4 and 144.4 um
``scan_en``, ``scan_in``, ``scan_out``  west   M4     y = 137.1 to 184.6 um
``clk``                                 west   M6     y = 165.39 um
``hclk``                                west   M6     y = 164.11 um
``cs_*``                                east   M4     y = 145.6 to 184.7 um
``mesh_*``                              south  M3     x = 141.7 to 193.8 um
======================================  =====  =====  ======================

Keep-out
~~~~~~~~

The northeast corner, 45 x 45 um (from (281.16, 281.16) to (326.16, 326.16)
um), is kept free for the tile's aging monitor. The block has no
cell there and no shape on M1 to M7. The LEF leaves the corner open on M1 to
M7 and on the implant layers, so that the monitor can be placed in it as a
macro that overlaps the block's outline. ASAP7's technology LEF defines no
OVERLAP layer, so the outline stays the full square, and the chip's placement
check must accept the monitor's overlap in the corner. The monitor's wires
must leave the corner to the north or east, or on M8 and above, because the
block obstructs M1 to M7 on its other two sides.

Supply pins
~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` are the straps of the block's grid on M7.
``VDD`` has 60 vertical straps and ``VSS`` 61, 0.544 um wide at a pitch of
5.4 um, with every ``VDD`` strap 1.024 um east of a ``VSS`` strap. The straps
run the height of the block, and those east of x = 281.16 um (eight of
``VDD``, nine of ``VSS``) end at y = 281.09 um, below the keep-out. The chip's straps onto the M7 pins
are described in section Power.

Clocks
------

``clk`` and ``hclk`` enter on M6 at the west edge. Each has one tree. From the
root buffer of ``clk`` a trunk apart from that tree, with a buffer at each
bank, drives the clock pins of the four banks, whose own trees continue to
their flip-flops. The trunk's transitions stay under the clock limit of 60 ps
(at most 46.4 ps at ``SS_aged``), and each bank's clock pin is driven with
about 11 ps. The table gives the arrival of the rising edge at the flip-flops'
clock pins, without derates, for the block's own flip-flops and for those in
the banks. Insertion is the latest of these arrivals and skew the spread over
both levels. The figures are those of the top's run with its repeated trunk
(run record Trunk transitions). They come from the sessions of ``make handoff``
on the routed top (with its grid on M1 to M7) and the bank's final layout, each
timed on its own extracted wires. Their reports are kept in the hand-off's
``work`` folder. The top reaches each bank's clock pin through the bank's LEF
and Liberty view, and the banks' column adds the arrivals of the bank's own
session to the top's arrival at that pin. The skew and insertion targets are
therefore signed off on the flat timing of both levels together, which the own
checks' record gives.

===========  =============  ==============  =========  =====  ========  =============
corner       ``clk``, top   ``clk``, banks  insertion  skew   ``hclk``  ``hclk`` skew
===========  =============  ==============  =========  =====  ========  =============
``SS``       473 to 498 ps  435 to 481 ps   498 ps     64 ps  61 ps     2 ps
``SS_aged``  500 to 527 ps  458 to 508 ps   527 ps     69 ps  64 ps     2 ps
``TT``       335 to 352 ps  316 to 349 ps   352 ps     36 ps  44 ps     2 ps
``FF``       257 to 270 ps  248 to 276 ps   276 ps     28 ps  35 ps     2 ps
``FF_aged``  270 to 284 ps  260 to 289 ps   289 ps     29 ps  37 ps     2 ps
===========  =============  ==============  =========  =====  ========  =============

The clock pins load the chip with 2.49 to 2.91 fF (``clk``) and 5.46 to 5.88 fF
(``hclk``) over the corners (the hand-off's Liberty views), and each must be
driven with a transition of at most 60 ps. ``clk`` and ``hclk`` are
asynchronous, and the block bounds every crossing between them itself.

Port budgets
------------

Every port is budgeted against the mean clock arrival at the block's
registers. A path from an input to its first register, or from the last
register to an output, may take the period less the external delay below,
less setup and uncertainty. Minimum external delays are zero. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

===========================  ========  ====================  =========
ports                        clock     external delay        mode
===========================  ========  ====================  =========
``hn_*``, ``rst_n``          ``clk``   40%, 0.444 ns         ``func``
``mesh_*``                   ``clk``   50%, 0.556 ns         ``func``
``cs_*``                     ``clk``   45%, 0.500 ns         ``func``
``ahb_*``, ``hresetn``       ``hclk``  45%, 1.125 ns         ``func``
``scan_en``, chains 0 to 41  ``clk``   10%, 0.111 ns         ``func``
chain 42                     ``hclk``  10%, 0.250 ns         ``func``
every port but the clocks    both      40% of 10 ns, 4.0 ns  ``shift``
===========================  ========  ====================  =========

The mean arrival depends on the corner. The hand-off SDC therefore names one
register clock pin as the reference of every budget, the one nearest the
mean at all five corners, and needs no script of the sign-off installation.
The committed constraints take the mean of the one corner, and the difference
between their budgets and those of the hand-off SDC was not measured on the
final layout. The SDC carries the means as comments, which were in release
1.0:

========  ========  ===========  ========  ========  ===========
clock     ``SS``    ``SS_aged``  ``TT``    ``FF``    ``FF_aged``
========  ========  ===========  ========  ========  ===========
``clk``   516.7 ps  546.7 ps     365.6 ps  280.3 ps  294.8 ps
``hclk``  79.1 ps   83.8 ps      55.3 ps   42.4 ps   44.7 ps
========  ========  ===========  ========  ========  ===========

Bank port timing
----------------

Each bank is closed alone, against port budgets that the top must keep. A
budget is an external delay counted from the bank's reference register, the
register whose clock arrives nearest the mean of the bank's tree. It assumes
that the top's side of every path through the group's pins, from the top's
launching register to the bank pin or from the bank pin to the top's
capturing register, takes no more than that part of the period at
``SS_aged``, including the skew between the two levels' registers. A minimum
at an input assumes that data from the top changes no earlier than that
many picoseconds after the bank's reference register is clocked at ``FF``
and ``FF_aged``. A minimum of 0 at an output guarantees only the bank's own
hold check, and the top's hold check at its capturing register covers the
rest.

==================  ============================================  ==============  ========  =================
group               bank pins                                     top's side at   minimum   top on release
                                                                  most (setup)              1.2, setup / min
==================  ============================================  ==============  ========  =================
lookup              ``bank_id``, ``lk_valid``, ``lk_addr``,       64%, 711 ps     41 ps     58.2% / 63.6 ps
                    ``lk_op``, ``lk_core``, ``lk_seq``
grant               ``ack_valid``, ``ack_entry``, ``ack_core``,   61%, 678 ps     29 ps     55.9% / 51.5 ps
                    ``nom_req``, ``nom_txn``
recall completion   ``rcl_valid``, ``rcl_entry``, ``rcl_txn``,    53%, 589 ps     63 ps     47.5% / 85.3 ps
                    ``rcl_addr``
configuration       ``cfg_*``                                     62%, 689 ps     54 ps     56.1% / 76.9 ps
response            ``lk_credit``, ``ack_free``, ``rsp_*``        70%, 778 ps     0         64.2% / -22.5 ps
nomination          ``nom_ack``, ``nom_granted``, ``nom_entry``,  65%, 722 ps     0         59.0% / -5.0 ps
                    ``nom_addr``, ``nom_presence``,
                    ``nom_dirty``
status              ``bank_ready``, ``nom_avail``,                74%, 822 ps     0         68.9% / 7.2 ps
                    ``nom_urgent``, ``rcl_answer*``
events              ``evt_*``                                     59%, 655 ps     0         53.9% / -6.5 ps
reset               ``rst_n``                                     49%, 544 ps     127 ps    43.2% / 149.6 ps
pool count          ``pool_count``                                50%, 556 ps     0         not read
scan enable         ``scan_en``                                   50%, 556 ps     0         held low
scan chains         ``scan_in``, ``scan_out``                     64%, 711 ps     0         58.4% / 1.3 ps
==================  ============================================  ==============  ========  =================

The figures of the last column are the largest share and the smallest
minimum delay over the four banks on the layouts of release 1.2. A negative
minimum means that the top's capturing register needs the bank's data held
that much longer than the bank guarantees; the top's own hold check is at
least +31.0 ps at those pins. In the shift mode every bank port takes 40% of
the 10 ns period, and the inputs of the first four groups and ``rst_n`` keep
the minimums above.

The layouts of release 1.2 leave at least 5.1% of the period between the
top's share and the budget, for the skew between the levels and later
changes of either layout. Against the bank layout that closes these budgets,
whose reference register is clocked 13 ps earlier, at least 3.8% (42 ps,
grant) is left. A change of the top that takes more
than a group's budget, or that lets an input change earlier than its
minimum, is no longer covered by the bank's own sign-off and needs new
budgets and a new bank layout. ``make port-budgets`` gives the shares of any
pair of layouts.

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
recall of the line has been written back, or answers it as a joined read
(below), so that read is current. The home node writes the data of a core's
WriteBack to the slice before it issues a later lookup of that line.

The home node keeps the 7-bit ``hn_rsp_tag`` of every ReadShared, ReadUnique
and CleanUnique response and returns it unchanged on ``hn_ack_tag``, with
the read's core on ``hn_ack_core``, once the core has received the data, or
the grant of a CleanUnique. For a read with ``hn_rsp_probe`` set the
acknowledgement must also follow its ``hn_cmp``. Every read is acknowledged
once, whether it hit or missed and whether it raised probes, and Evict,
WriteBack and reserved opcodes are not acknowledged. Until the
acknowledgement the block grants no recall of the line and sends no
back-invalidation of it to the read's core.

A read of a line whose recall is in flight, by a core that the recall does
not target, joins the recall. Its response has ``hit`` and
``hn_rsp_probe`` set and gives the recall's targets as the presence, and its
``hn_cmp`` comes after the recall's last response and any writeback of the
line. The home node treats it as any read with ``hn_rsp_probe`` set. It
grants the line only after ``hn_cmp`` and reads the data from the slice only
then, because the recall's dirty data may reach the slice until then.

Each bank holds 20 unacknowledged reads, and eight were measured to lose the
lookup rate (the specification, section Grant acknowledgement). Slow
acknowledgements, or many probing reads, use up a bank's waiting grants, and
``hn_req_ready`` then falls for every bank until an acknowledgement comes. In
release 1.0's sustained workload, whose home node acknowledges 4 to 30 cycles
after the later of the response and ``hn_cmp``, a bank had about 6.6 grants in
use on average, and the rest covers the longer hold of probing reads. With
release 1.0's 16 grants a bank and no joined reads the workload measured
98.99% of one lookup a cycle, just under the 99% target, and 99.09% with home
nodes interleaved on ``addr[10:6]``. With 20 grants and joined reads,
release 1.1 measures 99.57% and 99.98%, and 99.57 to 99.98% and 99.74 to
100.00% on seeds 1 to 9 of the two runs. The home node should acknowledge as early as it can.

An acknowledgement whose tag names a free waiting grant, one of another
core, or one of entries 20 to 31 (bits 4:0 of the tag), which do not exist,
is dropped and sets ``STATUS.ack_error``. The bit shows a fault of the home
node, such as an acknowledgement sent twice, with a stale tag or with a tag
that it did not receive. Such a fault may already have freed the waiting
grant of another read of the same core, whose line could then be recalled
before its grant arrives. A read that is never acknowledged keeps its
waiting grant until ``rst_n``, and once a bank has lost all twenty in this
way the block takes no lookup. After either fault the system recovers the
filter by the flush and ``rst_n`` given below for a tag error.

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
core that may hold the line is probed, and the requester's own bit is clear,
so a CleanUnique is given its data. After a tag error a line of that set, this
lookup's own included, may be cached without being tracked. One bit does not
tell the two apart, so the home node completes the lookup as usual and reports
an uncorrectable error to the system for every response with ``hn_rsp_error``
set. The system must then flush (write back and invalidate) this home node's
lines from the private caches and assert ``rst_n``. The array clear that
follows rewrites every tag word, which removes the error, and the filter
restarts empty (section Resets). A flush alone does not recover the filter,
because the error stays in the array and every later read of the set reports
it again. Errors that the scanner finds give no response and are seen only in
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
time. While it stalls, no further recall is granted once the free buffer
lines reach the reserve, recalls already granted go on, and fills can wait on
a full pool, but demand probes and their responses go on, so a slice that
waits on a demand probe does not deadlock the block.

Configuration
-------------

The AHB-Lite transfers and the register map are in the interface document,
sections AHB-Lite and Registers.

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

Both resets are synchronous, so each clock must run for the reset's whole
minimum length. At power-up both resets are asserted together, and they may
be released in either order. After ``rst_n`` rises the block holds
``hn_req_ready`` low through the array clear and until the mesh link
handshake has completed, so the home node needs no timer of its own.

Scan
----

The top has ``scan_in[42:0]`` and ``scan_out[42:0]``, and each bank
``scan_in[7:0]`` and ``scan_out[7:0]``. The bank chains pass straight
through the top to the banks' pins. Every chain has one clock, and its output
repeats its input after as many shift cycles as it has flip-flops, inverted
where the table says so, because ASAP7's scan flip-flop drives only its
inverted output.

==============  ==============================================  ========  =====================  =====================
level           chains                                          clock     flip-flops             output
==============  ==============================================  ========  =====================  =====================
``tsf_bank``    1, 2, 3, 5, 6, 7                                ``clk``   617 each               inverted
``tsf_bank``    0, 4                                            ``clk``   616 each               true
``torrent_sf``  0 to 31, bank ``b`` chain ``k`` at ``8*b + k``  ``clk``   as bank chain ``k``    as bank chain ``k``
``torrent_sf``  32 to 41                                        ``clk``   964 each               true
``torrent_sf``  42                                              ``hclk``  76                     true
==============  ==============================================  ========  =====================  =====================

``scan_en`` is the only test control, and there is no test-mode port. Chains
hold at most 1,000 flip-flops and shift at 10 ns with ``scan_en`` high and
both clocks at 10 ns. Capture runs on the functional clocks with ``scan_en``
low. Resets are synchronous, so none needs a scan bypass. Clock gates take
``scan_en`` on their test enable. The synchronizer flip-flops of the
crossings are on no chain, and the top has 16 flip-flops without scan in
all. The chain lengths are those that the floorplan checks traced in the
final layouts of release 1.1.

Power
-----

The block's supply pins are its vertical M7 straps, 0.544 um wide, with a VSS
strap centred at x = 1.0 um and a VDD strap at 2.024 um in every 5.4 um. They
run the height of the die, except where the straps east of the keep-out's west
edge (x = 281.16 um) stop below the aging-monitor keep-out.
Nothing of the block lies above M7. The chip feeds the block from horizontal
M8 straps of its own, with a via array at every crossing of an M8 and an M7
strap of one net, and must provide at least these straps over the block:

=====  ==========  =======  ======  ==========================  ===========
layer  direction   pitch    width   offset of the first centre  net order
=====  ==========  =======  ======  ==========================  ===========
M8     horizontal  10.8 um  1.6 um  2.7 um                      VSS, VDD
=====  ==========  =======  ======  ==========================  ===========

The pitch is that of a VSS and VDD pair, and each VDD strap is centred
5.4 um above its VSS strap. Offsets count from the block's lower left
corner with the block upright, so the block must be placed upright or
mirrored about the y axis, on the chip's M8 pitch. The block's static drop
(1.4% of the supply at the top and 0.6% inside the banks) is signed off with
ideal supplies at these crossings. They are 1,781 on VDD and 1,794 on VSS,
taken from the floorplan of the 326.16 um die (``flow/top/feeds.py``), and in
the sign-off of release 1.1 the drop measured 0.807% on VDD and 0.640% on VSS
at the top, and 0.208% inside a bank. The drop of the chip's own grid down to
its M8 straps counts against the chip's share of the supply. The block draws
about 275 mA a rail at the typical corner on the sustained workload.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff``,
one folder a level, with a list of every file's size and checksum. The top's
views are below. The bank's folder holds the same kinds, with its own LEF
(supply pins on M6) and its Liberty views as its flow writes them on the
bank's extracted wires, and it is needed only for timing or checks inside
the top. Each Liberty view and SPEF is
written for ``SS``, ``SS_aged``, ``TT``, ``FF`` and ``FF_aged`` (``CORNER``
in the table), in a session with that corner alone. The grade script, which
writes the aged corners' libraries from the installed kit, is handed over
with the views.

========  =======================================  ===============================================================================================
view      files of ``torrent_sf``                  rests on
========  =======================================  ===============================================================================================
database  ``torrent_sf.odb``                       the routed layout, in the layout tool's own database
DEF       ``torrent_sf.def``                       the final layout after the ECO step
GDS       ``torrent_sf.gds``                       the final DEF merged with the kit's cells and the bank's GDS, SRAMs as the kit leaves them
LEF       ``torrent_sf.lef``                       an abstract of the routed layout with the keep-out opened and the supply pins on M7 only
Liberty   ``torrent_sf_CORNER.lib``                the routed layout and its wires, the bank's views, the ``func`` constraints without drivers, one corner a session
netlist   ``torrent_sf.v``                         the final netlist with its scan chains and no supply connections
SPEF      ``torrent_sf_CORNER.spef``               the layout tool's extraction with the kit's rules
SDC       ``torrent_sf_func.sdc``, ``_shift.sdc``  the committed constraints with each budget's reference resolved on this layout
========  =======================================  ===============================================================================================

The Liberty views were written from constraints without the inputs' driving
cells, so that the chip's own drivers count once. Their delay arcs carry no
derate, and the chip derates them like any cell's. Their setup and hold arcs
already hold the block's 5% derates (10% on the SRAMs) and no clock
uncertainty, so the chip must not derate them again. ASAP7 has one set of
extraction rules, so the five SPEF files are the same. The SDC of each mode
propagates the clocks, because the layout has its trees, and needs no file of
the sign-off installation.

The top's Liberty views time the banks by the bank's own views and the SRAMs
by their typical-only views, derated 10%. The top's arcs of ``scan_in[31:0]``
and ``scan_out[31:0]`` pass through the banks and rest on the bank's views,
which the view check lists apart. No port arc passes through an SRAM.

``make check-handoff`` checks the views. The LEF of each level must have
exactly the ports of its netlist, with their directions, and its supply pins
(on M7 at the top). Each Liberty view must give every port arc within 10 ps
of the level's own port-path timing, written from its routed layout and wires
in a session with the same libraries and constraints. The top's views are
compared with the session that wrote them, the bank's with a session of the
bank's routed layout on its extracted wires.

At the hand-off of release 1.1 every check passed. The LEF checks found 957
signal pins at the top and 373 in the bank, each with its ``VDD`` and
``VSS``, against 955 and 358 in release 1.0, for the wider grant tags and
entries, ``rsp_joined`` and the ``rcl_answer`` group. The top's Liberty views
lay at worst 9.57 ps from their session's timing at ``SS_aged`` (a
clock-to-output arc) and 4.77 ps at ``FF_aged``, and the bank's at worst
1.68 ps and 0.79 ps. The check then read each output arc at the session's load alone.
A timer that reads a view adds the pin's own capacitance, the top's wire to
the port (up to 4.44 fF), to the outside load, and the check now does the
same and covers all five corners. Read so, the release 1.1.1 views of the
top lie within 1.13 ps of their session on every clock-to-output arc. Three
hold arcs of ``hn_req_op[2:0]`` stay 5.04 to 5.05 ps apart at SS and
``SS_aged``, through an output-to-output arc of a full adder that the view
writer does not follow (run record of the top's views).
