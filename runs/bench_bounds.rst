Bounds of the bench
===================

Every fixed limit that the testbench holds the design to is listed below
with the rule it comes from. Cycles are ``clk`` cycles unless marked as
``hclk``. Where the bench's value differed from the derived one it was set
to the derived value, so the column before shows what release 1.1's bench
used.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 8 8

   * - bound
     - where
     - derivation
     - before
     - used
   * - uncontended lookup latency
     - ``tsf_scoreboard.sv``, ``respond``
     - seven edges from acceptance to ``hn_rsp`` (specification, section
       Bank pipeline)
     - 7
     - 7
   * - joined read's answer, and a lookup of another bank behind it
     - ``check_join``, ``join_held``
     - a join is answered by the same pipeline as a hit
     - 7
     - 7
   * - joined read's ``hn_cmp``
     - ``JOIN_PROGRESS``, ``wait_joined_cmp``
     - from the later of the read's answer and the recall's last response
       or second writeback beat: completion in the tracker's update stage at
       the third edge, the bank's answer applied at the sixth, the retry
       picked at the seventh, ``hn_cmp`` registered at the tenth and sampled
       at the eleventh, one more where a writeback read takes the tracker
       port first
     - 200
     - 12
   * - AHB access
     - ``AHB_ACCESS_CYCLES``, ``ahb_access``
     - two ``hclk`` cycles to the crossing, seven for the handshake
       (``d + 4 T`` in each domain, specification, section Minimum
       lengths), three on the master's side, three more while the previous
       handshake returns to idle, four more for an ERROR when the core domain
       enters reset during the wait
     - 4000 hclk
     - 19 hclk
   * - link up after a core reset
     - ``link_cycles``, ``wait_link``
     - the 256-cycle array clear and six register stages (or the mesh's
       held acknowledge plus three), the mesh's raise delay (8, or its held
       raise) plus two, and one snoop credit a cycle
     - 2000 to 4000
     - 296 at the mesh's defaults
   * - recall of a join test's victim
     - ``held_recall``
     - two cycles to acceptance, nomination at the fill's update two edges
       after an acknowledgement's release, the 40 cycles of
       ``held_entry_sixteen`` to the first flit, one flit a cycle
     - 400
     - 44 plus holders
   * - a released dirty response
     - ``joined_reset_setup``
     - the bench mesh's longest latency and two beats
     - new
     - latency + 4
   * - lookup counter at a snapshot after a fabric reset
     - ``test_fabric_reset``
     - a lookup is counted two edges after its acceptance, and the core side
       takes the snapshot at least three ``hclk`` cycles after the write
       starts
     - 64 lookups below
     - 0 below
   * - ``hn_req_ready`` low after a core reset
     - the core clock process
     - the array clear (specification, section Array clear), a lower bound
     - 256
     - 256
   * - snoop credit count of a snapshot
     - ``test_ahb_limits``
     - the acknowledge's two ``hclk`` synchronizer stages
     - 2 hclk
     - 2 hclk
   * - SnpInvalid after an acknowledgement
     - ``tsf_scoreboard.sv``, ``just_acknowledged``
     - sampled at ``c + 1``, the grant freed at ``c + 3``, a grant from
       ``c + 4`` (specification, section Grant acknowledgement)
     - 4
     - 4
   * - recall from an acknowledgement
     - ``RECALL_BOUND``, ``held_entry_sixteen``
     - freed at the fourth edge, six edges to the pool, 15 blocked cycles and
       the hold-off, the tracker write and the flit
     - 40
     - 40

Bounds that are not derived
---------------------------

The scoreboard's response and ``hn_cmp`` timeouts (6,000 and 8,000 cycles),
the drain limits of ``wait_quiet`` and ``drain`` (2,000 to 40,000 cycles at
each call), the waits of ``joined_stall`` (3,000 and 2,000 cycles), the
1,000-cycle age after which ``final_checks`` reports an unanswered snoop or
an unwritten dirty line, and the run watchdog ``max_cycles`` (6,000 to
200,000) are margins, not bounds. A lookup parked on a recall whose dirty
line the slice holds back waits as long as the slice stalls, which the
specification allows as back-pressure (section Writeback), and each phase
applies its own stalls and mesh delays, up to 3,000 cycles of slice stall
and 9,000 cycles of held link acknowledge. The waits of 8 and 6 ``hclk``
cycles before reading ``STATUS.ack_error`` follow a dropped acknowledgement
whose ``clk`` edge the bench does not time, so the four ``hclk`` cycles of
the interface document (section Registers) cannot be counted from it.

Branches that no input reaches
------------------------------

The coverage on release 1.1 missed eight branches, seven of them in the
top's own units. The sweep of
core resets against a waiting configuration write in ``ahb_limits``
(``ahb_crossing_checks``) now reaches ``tsf_ahb_slave.sv`` lines 120 and 121
in 8 of its 16 offsets, and the write then ends with ERROR. The others are
not reached, for these reasons:

* ``tsf_ahb_slave.sv`` line 99, the wait for an idle crossing. The previous
  handshake is back to idle three ``hclk`` edges after its transfer ends,
  and the slave looks again four edges after it even with transfers back to
  back. An acknowledge that a core reset cuts short reaches the ``hclk``
  side at the same edge as the reset itself. The branch needs a synchronizer
  to take its extra metastable cycle, or the crossing delay, and the
  simulation models neither.
* ``tsf_writeback.sv`` line 68. Beat 0's read is refused only in a cycle
  that opens a dirty-buffer line, and a line opens only while no other line
  is open, so the read is never refused in two cycles running.
* ``tsf_writeback.sv`` line 85. The completion of the previous line leaves
  the tracker in the cycle after the writeback leaves idle, because that
  cycle's port was free, so ``wb_done_valid`` is low in every cycle of the
  second beat's read, and beat 1's read is refused only in a cycle that fills
  a line, never twice running.
* ``tsf_writeback.sv`` line 100 and ``tsf_probe_scheduler.sv`` lines 418
  and 419, the ``default`` arms. The state registers are written only with
  listed states and are reset synchronously, and scan is stitched in
  synthesis, so the RTL has no path to the unlisted encodings.
* ``tsf_victim_pool.sv`` line 469, the bank's own clamp of the high-water
  mark. The top's register clamps every write to ``HIGH_WATER_MAX`` = 20
  and resets to 18, and the banks are built with the same limit, so
  ``cfg_high_water`` never exceeds it.
* ``tsf_probe_scheduler.sv`` line 409 is reachable but not reached. It needs
  two banks to refuse grant requests in the same cycle, so one bank's
  request must wait exactly one cycle longer than the other's while both
  nominated entries are cancelled into a free way. A sweep of cancels
  against the write that releases both banks' requests did not reach it in
  32 trials and was left out.
