SRAM accesses and clock gating of the SRAMs
===========================================

Every SRAM of both levels takes its clock on every edge, and the kit's
Liberty charges 1.345 pJ on each rising and each falling clock edge whatever
``ce_in`` says. At the sign-off's edge rate that is 2.419 mW a macro, 99.5%
of each macro's internal power, on top of the 1.5 mW a macro (3.0 mW for a
``fakeram7_64x256``) that the limits add. This record counts, on the
workload run of the RTL at 9069a3f, the cycles in which each SRAM is read,
written or left idle, and which unit asks for each access. From these counts
and the sign-off's own power arithmetic it estimates what gating each
macro's clock by its own enable saves against the release 1.2 figures (bank
41.93 mW against a goal of 39.8 mW, top 192.26 mW against 183.1 mW). The
power figures rest on the typical-only SRAM views and the limits' fixed
macro power, and are estimates.

Measurement
-----------

``scripts/sram_access.sv`` holds three monitors that are bound into
``tsf_tag_pipeline``, ``tsf_recall_tracker`` and ``tsf_dirty_buffer`` and
compiled with the bench, which is unchanged. At every rising edge of
``clk`` each monitor takes the enables at the macro wrappers and names the
unit that the RTL's own select gives the port to:

============================  ==========================================================
column                        RTL condition
============================  ==========================================================
lookup read                   ``issue_valid`` without ``issue_scan``, a lookup or the
                              replay of a parked lookup (59 of the 16,322 in bank 0)
scanner read                  ``issue_valid`` with ``issue_scan``
update write                  ``write_now`` for a hit's update (``tags_apply``) or a
                              cancel, only in the ways of ``upd_tag_we``
fill write                    ``write_now`` for a fill (``fill``)
scanner write                 ``write_now`` for a scanner nomination (``scan_victim``),
                              which writes the nominated way invalid
clear write                   ``clearing``, through reset and the 256-set clear
response read                 tracker, ``s1_read`` (last beat of a snoop response)
retry read                    tracker, ``wait_fire`` (a demand probe that waits on its
                              lookup's response)
writeback read                tracker ``wb_read_fire`` (line address), buffer
                              ``read_fire`` (the line's beat)
recall write, demand write    tracker, ``pending_fire`` for a back-invalidation or a
                              demand probe
response write                buffer, ``line_open`` (beat 0) and ``line_fill`` (beat 1)
before reset                  an enable before the first reset edge, from the random
                              start state (one cycle in 20 of the 39 macros)
============================  ==========================================================

The AHB-Lite configuration reaches no SRAM. It acts only through the
scanner's sweep enable and the pool's high-water mark. The write kind of a
bank's update is registered beside the update registers, and held with them
through a deferral. Every count is taken over the whole run (69,838 edges,
which the sign-off's activity covers) and over the bench's measurement
window (the 23,999 edges in which the bench counts offered lookups).

``make sram-access SRAM_ACCESS_SIGNOFF=/var/cache/torrent-sf/rel12-build/signoff``
builds the bench with the monitors (3 threads), runs ``+test=workload`` on
seed 1 at ``+period_ns=1.111``, and runs ``scripts/sram_access.py``, which
fails on any of these:

* a count file line that does not parse, or a macro, bank or scope missing
* the counts of a macro not adding up to its cycle count
* an enable that the select does not explain (``UNATTRIBUTED``)
* a cycle count more than one away from the bench's (69,838 and 24,000) or
  from the clock edges of the sign-off's activity run (69,837)
* the share of cycles with ``ce_in`` high more than 0.002 away from the
  duty in the sign-off's ``activity.tcl`` (bank 0's nine macros and the
  top's three), and for the top's macros the same for ``we_in``
* the sign-off's ``power_mw`` not rebuilt to 1 uW from its instance table,
  the limits' macro power and, at the top, four banks at the bank's figure
* a macro's clock pin energy not between 99% and 100% of its internal power
  in the sign-off's table

Every check passed. The largest ``ce_in`` difference is 0.0001 (bank 0, way
1, 0.4667 against 0.4666), so the RTL run and the sign-off's netlist run
agree cycle for cycle, and 41.927 and 192.258 mW were rebuilt exactly. The
sign-off folder is that of the release run of release 1.2
(``/var/cache/torrent-sf/rel12-build/signoff``), whose bank folder equals
the recording run's under ``build-rel12``. ``make sram-access-fault`` gives
the report four bad inputs made from the run, and each was refused:

.. code-block:: text

   PASS sram-access-fault extra_cycle: FAIL top tracker run: the counts add up to 69839 of 69838 cycles
   PASS sram-access-fault unattributed: FAIL bank0 way3 run: 1 accesses match no unit
   PASS sram-access-fault missing_bank: FAIL no counts for bank2 way0 over the run
   PASS sram-access-fault activity: FAIL bank0 way5: ce high in 0.4540 of the cycles, the sign-off's activity 0.4300

Bank accesses
-------------

Shares are in percent of the cycles. Read, write and idle add up to 100.
Bank 0, whole run:

=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============
macro  read %  write %  idle %  lookup read  scanner read  update write  fill write  scanner write  clear write  before reset
=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============
way0   42.24   4.44     53.32   23.37        18.87         2.54          1.18        0.33           0.40         0.00
way1   42.24   4.43     53.33   23.37        18.87         2.67          1.10        0.26           0.40         0.00
way2   42.24   3.71     54.05   23.37        18.87         1.98          1.07        0.26           0.40         0.00
way3   42.24   3.72     54.04   23.37        18.87         2.14          0.97        0.21           0.40         0.00
way4   42.24   3.42     54.35   23.37        18.87         1.98          0.87        0.17           0.40         0.00
way5   42.24   3.16     54.60   23.37        18.87         1.71          0.88        0.19           0.40         0.00
way6   42.24   2.82     54.94   23.37        18.87         1.52          0.77        0.13           0.40         0.00
way7   42.24   2.41     55.35   23.37        18.87         1.27          0.64        0.11           0.40         0.00
age    42.24   23.67    34.09   23.37        18.87         15.80         7.48        0.00           0.40         0.00
=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============

Bank 0, measurement window:

=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============
macro  read %  write %  idle %  lookup read  scanner read  update write  fill write  scanner write  clear write  before reset
=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============
way0   47.77   3.98     48.25   24.11        23.66         2.88          0.80        0.31           0.00         0.00
way1   47.77   4.25     47.99   24.11        23.66         3.14          0.80        0.30           0.00         0.00
way2   47.77   3.25     48.99   24.11        23.66         2.22          0.75        0.28           0.00         0.00
way3   47.77   3.48     48.76   24.11        23.66         2.58          0.67        0.23           0.00         0.00
way4   47.77   3.12     49.11   24.11        23.66         2.31          0.60        0.20           0.00         0.00
way5   47.77   3.07     49.16   24.11        23.66         2.19          0.68        0.19           0.00         0.00
way6   47.77   2.61     49.62   24.11        23.66         1.89          0.55        0.17           0.00         0.00
way7   47.77   2.17     50.06   24.11        23.66         1.51          0.54        0.12           0.00         0.00
age    47.77   24.11    28.12   24.11        23.66         18.72         5.39        0.00           0.00         0.00
=====  ======  =======  ======  ===========  ============  ============  ==========  =============  ===========  ============

Every tag way is read in the same cycles, because a read takes all nine
macros. A way is written only when it is the way that an update, fill or
nomination changes, so its write share is 2 to 5%. The age macro is written
by every hit update and fill, which is why it is idle in only 26 to 34% of
the cycles. The lowest ways are written most, because a fill takes the
lowest free way. The spread of the four banks:

=====  ==============  ==============  ==============  ==============
macro  read %          write %         idle %          scanner read %
=====  ==============  ==============  ==============  ==============
way0   42.20 to 42.88  4.41 to 4.72    52.48 to 53.32  18.55 to 19.30
way1   42.20 to 42.88  4.17 to 4.44    52.70 to 53.63  18.55 to 19.30
way2   42.20 to 42.88  3.71 to 4.05    53.16 to 54.05  18.55 to 19.30
way3   42.20 to 42.88  3.64 to 3.78    53.39 to 54.15  18.55 to 19.30
way4   42.20 to 42.88  3.35 to 3.58    53.55 to 54.45  18.55 to 19.30
way5   42.20 to 42.88  3.03 to 3.33    54.00 to 54.60  18.55 to 19.30
way6   42.20 to 42.88  2.70 to 3.07    54.13 to 54.95  18.55 to 19.30
way7   42.20 to 42.88  2.38 to 2.52    54.60 to 55.39  18.55 to 19.30
age    42.20 to 42.88  23.67 to 24.52  32.68 to 34.09  18.55 to 19.30
=====  ==============  ==============  ==============  ==============

=====  ==============  ==============  ==============  ==============
macro  read %          write %         idle %          scanner read %
=====  ==============  ==============  ==============  ==============
way0   47.77 to 48.56  3.93 to 4.22    47.32 to 48.25  22.73 to 23.66
way1   47.77 to 48.56  3.59 to 4.25    47.31 to 48.35  22.73 to 23.66
way2   47.77 to 48.56  3.25 to 3.82    47.63 to 48.99  22.73 to 23.66
way3   47.77 to 48.56  3.48 to 3.66    47.83 to 48.76  22.73 to 23.66
way4   47.77 to 48.56  3.12 to 3.45    48.08 to 49.11  22.73 to 23.66
way5   47.77 to 48.56  2.70 to 3.46    48.09 to 49.32  22.73 to 23.66
way6   47.77 to 48.56  2.53 to 3.05    48.39 to 49.62  22.73 to 23.66
way7   47.77 to 48.56  2.17 to 2.55    48.96 to 50.06  22.73 to 23.66
age    47.77 to 48.56  24.11 to 25.82  25.63 to 28.12  22.73 to 23.66
=====  ==============  ==============  ==============  ==============

Top accesses
------------

The recall tracker's macro is read at the last beat of every snoop
response, so it is busy in 57% of the cycles. Each dirty line is written
once into each buffer macro and read once for its writeback. Whole run:

=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============
macro    read %  write %  idle %  response read  retry read  writeback read  recall write  demand write  response write  before reset
=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============
tracker  39.45   18.02    42.53   29.46          0.27        9.72            8.24          9.78                          0.00
beat0    9.72    9.72     80.55                              9.72                                        9.72            0.00
beat1    9.72    9.72     80.55                              9.72                                        9.72            0.00
=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============

Measurement window:

=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============
macro    read %  write %  idle %  response read  retry read  writeback read  recall write  demand write  response write  before reset
=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============
tracker  42.55   17.53    39.92   35.60          0.05        6.90            7.75          9.78                          0.00
beat0    6.90    6.90     86.19                              6.90                                        6.90            0.00
beat1    6.90    6.90     86.19                              6.90                                        6.90            0.00
=======  ======  =======  ======  =============  ==========  ==============  ============  ============  ==============  ============

Victim scanner
--------------

The scanner does not keep the tag SRAMs busy in most otherwise idle cycles.
In the measurement window it reads in 23 to 24% of the cycles, which is 47
to 49% of the slots that no lookup, update, fill or clear takes. It may
read at most once in three cycles, because a scanner read waits while
either of the two previous accesses was one (specification, section Victim
scanner). Of its reads in the window only 7.6 to 9.4% nominate a way that the pool takes,
and the rest find a set that is not full (filter occupancy 75.7%). Whole
run:

====  =====  ===========  ===============  =========  ==========  ============  ==================  =============
bank  reads  % of cycles  % of free slots  nominated  % of reads  set not full  pool at high water  set read next
====  =====  ===========  ===============  =========  ==========  ============  ==================  =============
0     13177  18.9         36.8             1159       8.8         11951         65                  1
1     13009  18.6         36.6             1123       8.6         11817         68                  0
2     12956  18.6         37.5             1274       9.8         11624         56                  1
3     13482  19.3         38.0             1183       8.8         12235         63                  0
====  =====  ===========  ===============  =========  ==========  ============  ==================  =============

Measurement window:

====  =====  ===========  ===============  =========  ==========  ============  ==================  =============
bank  reads  % of cycles  % of free slots  nominated  % of reads  set not full  pool at high water  set read next
====  =====  ===========  ===============  =========  ==========  ============  ==================  =============
0     5679   23.7         47.3             433        7.6         5246          0                   1
1     5518   23.0         47.9             455        8.2         5062          0                   0
2     5454   22.7         49.2             511        9.4         4943          0                   0
3     5614   23.4         47.8             462        8.2         5152          0                   0
====  =====  ===========  ===============  =========  ==========  ============  ==================  =============

With the clocks gated by their enables the scanner's reads still clock all
nine macros of a bank. Its reads without a nomination take 17.2% of the
cycles over the run (21.9% in the window), which is 3.7 mW of clock power a
bank (4.8 mW in the window) at 2.419 mW a macro.

Saving by gating
----------------

The sign-off's power of a macro is its Liberty energy per edge times the
edge rate of its pins in the activity, plus the limits' fixed figure. Gated
by its enable, a macro's clock has no edges in its idle cycles, so the
saving is 2.419 mW times its idle share over the whole run, which is what
the sign-off simulates. The fixed macro power and the other pins' internal
power (about 0.011 mW a macro) stay.

The cost is one ``ICGx1_ASAP7_75t_R`` a macro, timed by OpenSTA with the
kit's TT Liberty as the sign-off's power check does: clock slew 40 ps, the
macro's clock pin (0.025 pF) as the load, the enable at its ``ce_in``
activity from the sign-off and the gated clock at two edges per busy cycle.
That is 3 to 8 uW a gate, most of it the switching of the macro's clock
pin, which the tree's buffer drives today at every edge and which is not
taken off as a saving.

=====  =======  ============  ======  =========  =======  ======  =============  =============
level  macro    clock pin mW  idle %  saving mW  gate uW  net mW  window idle %  window net mW
=====  =======  ============  ======  =========  =======  ======  =============  =============
bank   way0     2.419         53.32   1.290      6.14     1.284   48.25          1.161
bank   way1     2.419         53.33   1.290      6.13     1.284   47.99          1.155
bank   way2     2.419         54.05   1.307      6.05     1.301   48.99          1.179
bank   way3     2.419         54.04   1.307      6.05     1.301   48.76          1.173
bank   way4     2.419         54.35   1.315      6.02     1.309   49.11          1.182
bank   way5     2.419         54.60   1.321      5.99     1.315   49.16          1.183
bank   way6     2.419         54.94   1.329      5.95     1.323   49.62          1.194
bank   way7     2.419         55.35   1.339      5.91     1.333   50.06          1.205
bank   age      2.419         34.09   0.825      8.28     0.816   28.12          0.672
top    tracker  2.419         42.53   1.029      7.32     1.021   39.92          0.958
top    beat0    2.419         80.55   1.949      2.85     1.946   86.19          2.082
top    beat1    2.419         80.55   1.949      2.85     1.946   86.19          2.082
=====  =======  ============  ======  =========  =======  ======  =============  =============

The top counts each bank at the power of the bank's own run (instance
``u_bank0``), so four times the bank's saving, and its own three SRAMs with
its own activity:

===============  ==============  =========  ========  ===========
level            release 1.2 mW  saving mW  gates mW  estimate mW
===============  ==============  =========  ========  ===========
bank             41.93           11.32      0.057     30.66
top, own SRAMs                   4.93       0.013
top, four banks                  45.29      0.226
top              192.26          50.22      0.239     142.28
===============  ==============  =========  ========  ===========

On these estimates the bank would fall to 30.7 mW and the top to 142.3 mW,
both below their goals. In steady state (the window's idle shares) the net
saving is 10.1 mW a bank and 5.1 mW for the top's SRAMs, because the
scanner reads more there than in the warm-up and the drain.

Not checked
-----------

The banks 1 to 3 rest on the monitor alone, since the sign-off's activity
holds only bank 0, and the monitor's classification follows the RTL's own
select, so it would not notice a select that the RTL gets wrong. The write
share of the tag macros was not checked against ``we_in``, which is high in
every write cycle whatever way is written. The gate's power used one clock
slew and no wire, and the enable's timing at the gate (``ce`` is a late
output of the arbiter) was not looked at. The tree's smaller load behind
the gates and the read data that the macro no longer drives in idle cycles
are left out of the saving. Nothing was run on the gated RTL, so the
figures are an estimate for that change, not a measurement of it.
