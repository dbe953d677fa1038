Hand-off views of both levels
=============================

``make handoff`` ran on the routed top (``4_route``, with its grid on M7 to
M9) and the bank's final layout, at two threads, with the bank's views
rewritten by its own view target as it stands. Every session of the top took
8 to 10 s, each bank session 3 s, and each mode's SDC session, with all five
corners, 10 s (bank) and 19 s (top).

===========================  ====================  ==================
view                         ``torrent_sf``        ``tsf_bank``
===========================  ====================  ==================
database (``.odb``)          104.6 MB              52.0 MB
DEF                          61.1 MB               29.9 MB
GDS                          103.6 MB              34.5 MB
LEF                          156.3 kB              57.3 kB
Liberty, five corners        2.33 to 2.36 MB each  733 to 775 kB each
netlist                      8.4 MB                4.1 MB
SPEF, five corners           72.7 MB each          28.6 MB each
SDC, ``func`` and ``shift``  5.3 kB, 3.5 kB        2.4 kB, 2.5 kB
===========================  ====================  ==================

The five SPEF files of a level are the same, because ASAP7 has one set of
extraction rules. The top's GDS was kept from ``gds-top``, whose stamp
matched the routed DEF.

Checks
------

``make check-handoff`` passed both LEF checks (936 signal pins and ``VDD``
and ``VSS`` on M7 only at the top, 341 pins and the M6 supplies in the bank)
and the top's Liberty checks, and failed the bank's::

    view timing: build/handoff/tsf_bank/tsf_bank_SS_aged.lib against build/handoff/work/bank/checks/tsf_bank_SS_aged.ports.tsv, 1344 arcs, limit 10 ps
      clock_to_output_late: 426 arcs, worst -225.60 ps
        nom_presence[9] from clk, data rise: view 419.43, session 645.03, difference -225.60 ps
    view timing: FAIL: 1259 arcs over 10 ps, 0 only in the view, 0 only in the session

The worst arc of each kind, in ps (the top's 256 arcs of ``scan_in[31:0]``
and ``scan_out[31:0]`` rest on the bank's views and are estimates):

=====  ===========  ======================  ====  ===========================  ======  =======  ==========
level  corner       kind                    arcs  worst arc                    view    session  difference
=====  ===========  ======================  ====  ===========================  ======  =======  ==========
top    ``SS_aged``  clock to output, early  996   ``cs_wb_data[117]`` rise     636.74  642.51   -5.77 ps
top    ``SS_aged``  clock to output, late   996   ``hn_cmp_valid`` rise        794.10  798.82   -4.72 ps
top    ``SS_aged``  setup                   794   ``hn_req_addr[11]`` fall     22.91   22.57    +0.34 ps
top    ``SS_aged``  hold                    794   ``mesh_rsp_data[127]`` rise  289.28  289.29   -0.01 ps
top    ``FF_aged``  clock to output, early  996   ``cs_wb_addr[7]`` rise       419.55  422.65   -3.10 ps
top    ``FF_aged``  clock to output, late   996   ``cs_wb_addr[7]`` fall       436.70  439.18   -2.48 ps
top    ``FF_aged``  setup                   794   ``hn_req_addr[11]`` fall     11.28   11.09    +0.19 ps
top    ``FF_aged``  hold                    794   ``mesh_rsp_data[163]`` rise  168.33  168.32   +0.01 ps
bank   ``SS_aged``  clock to output, early  426   ``rsp_addr[18]`` rise        377.46  602.70   -225.24 ps
bank   ``SS_aged``  clock to output, late   426   ``nom_presence[9]`` rise     419.43  645.03   -225.60 ps
bank   ``SS_aged``  setup                   246   ``rcl_txn[6]`` fall          13.20   -85.02   +98.22 ps
bank   ``SS_aged``  hold                    246   ``rcl_txn[6]`` fall          65.39   173.48   -108.09 ps
bank   ``FF_aged``  clock to output, early  426   ``nom_presence[9]`` rise     190.35  315.55   -125.20 ps
bank   ``FF_aged``  clock to output, late   426   ``nom_presence[9]`` rise     204.93  333.73   -128.80 ps
bank   ``FF_aged``  setup                   246   ``rcl_txn[6]`` fall          -5.86   -62.77   +56.91 ps
bank   ``FF_aged``  hold                    246   ``rcl_txn[6]`` fall          42.29   108.73   -66.44 ps
=====  ===========  ======================  ====  ===========================  ======  =======  ==========

The bank's view sessions extract the routed wires but never hand them to the
timer, so each view is the bank's timing without wires. In such a session
the same comparison passes within 0.7 ps, which shows that the views are
written as the session times them. On the wires the bank's clock tree takes
277 to 314 ps at ``SS_aged`` against 226 ps in the view, and the register
paths to the pins grow by more than 100 ps. The top's flow balances its tree
X
timing across the bank boundary. The fix belongs in the bank's view script,
and the row ``handoff_views`` of ``tb/pending`` stands until then.

``make check-handoff-cases`` showed both checks failing on their bad inputs
(a LEF with a pin missing, another of the wrong direction and a supply pin
off the supply layer, and a Liberty view 14 ps off its port timing on one
arc).

Constraints
-----------

The resolved SDC of each mode names ``u_scheduler.slot_line[2][27]$_DFFE_PP_/CLK``
(``clk``) and ``u_ahb_slave.cross_data[20]$_DFFE_PP_/CLK`` (``hclk``) as the
reference of the port budgets. Read alone by the layout tool on the top at
``SS_aged``, in a session that propagated the clocks itself, it gave a
worst setup slack of 47.35 ps against 45.36 ps with the committed SDC, whose
reference is picked for that corner alone, and the same hold slack (27.53
ps). The first resolved files left the clocks ideal, because the helper that
they no longer source also propagates the clocks of a built tree. Read in
OpenSTA on the hand-off netlist and SPEF, the ``func`` SDC then gave a worst
setup slack of 74.90 ps. The resolved files now propagate the clocks in the
helper's place, and the same reading gave 57.88 ps and a hold slack of 27.53
ps. The mean ``clk`` arrival runs from 245.9 ps at ``FF`` to 488.1 ps at
``SS_aged``, so one plain number in place of the reference would be off by
up to 242 ps at some corner. The means stand in the SDC as comments.

Cell split
----------

``make cell-split`` on the final DEF of each level, fillers and decaps left
out (34,624 in the bank and 69,981 at the top):

======================  ============  ==============
cells                   ``tsf_bank``  ``torrent_sf``
======================  ============  ==============
logic                   7,969         16,996
flip-flops              0             14
scan flip-flops         4,328         8,905
clock buffers           478           758
clock gates             63            273
hold cells              2,328         4,134
repeaters               6,394         12,729
port buffers            275           656
taps                    1,962         3,353
tie cells               35            18
placed cells            23,832        47,836
placed cells less taps  21,870        44,483
macros                  9             7
======================  ============  ==============

Clock buffers drive clock nets. Hold cells are the hold repair's buffers and
the kit's delay cells. Repeaters are the repair steps' buffers and inverters
on signal nets, and port buffers those at the ports and on the scan ports.
Logic holds the synthesized gates with their own buffers and inverters.

Not checked
-----------

OpenROAD read both LEFs (938 and 343 pins with the supplies, 28 and 12
obstruction boxes), and no other tool read the hand-off GDS. The top's LEF was
written from the present grid, whose M7 straps stand beside M8 and M9 straps,
so the supply pins were checked on M7 straps that will move with the new
grid. The SDC of ``shift`` and both of the bank were read only in the
sessions that wrote them.

Final hand-off
--------------

``make handoff check-handoff`` ran on the final layouts of RTL 6d69133 in
the integration worktree: the bank at 122.634 x 134.19 um and the top as a
312.93 um square whose grid lies on M1 to M7, with no shape on M8 or M9. The
top's sessions ran at four threads and took 7 to 10 s each, the bank's at
eight threads and 2 to 3 s, and the SDC sessions 9 and 10 s (bank) and 14
and 18 s (top). The whole run took 2 min 11 s.

The bank's view sessions now write their extraction to a SPEF and read it
back before they write the Liberty views, so the views are timed on the
bank's wires. Both Liberty checks of the bank now pass at ``SS_aged`` and
``FF_aged``, and the top's pass as before::

    view timing: build/handoff/tsf_bank/tsf_bank_SS_aged.lib against build/handoff/work/bank/checks/tsf_bank_SS_aged.ports.tsv, 1412 arcs, limit 10 ps
      clock_to_output_early: 440 arcs, worst -1.56 ps
        pool_count[0] from clk, data rise: view 473.02, session 474.58, difference -1.56 ps
    view timing: PASS: 0 arcs over 10 ps, 0 only in the view, 0 only in the session

The worst arc of each level and corner, against the first hand-off above:

=====  ===========  ============================================  ========================================================
level  corner       first hand-off                                final hand-off
=====  ===========  ============================================  ========================================================
bank   ``SS_aged``  -225.60 ps, ``nom_presence[9]`` rise, late    -1.56 ps, ``pool_count[0]`` rise, early
bank   ``FF_aged``  -128.80 ps, ``nom_presence[9]`` rise, late    -0.73 ps, ``pool_count[0]`` rise, early
top    ``SS_aged``  -5.77 ps, ``cs_wb_data[117]`` rise, early     -6.04 ps, ``cs_wb_addr[22]`` rise, early
top    ``FF_aged``  -3.10 ps, ``cs_wb_addr[7]`` rise, early       -2.67 ps, ``scan_out[4]`` rise, early (rests on the bank)
=====  ===========  ============================================  ========================================================

At both corners the bank's view covers 1,412 arcs (440 clock to output of
each kind, 266 setup and 266 hold) and the top's 3,656 arcs (1,010, 818 and
818), of which 256 rest on the bank's views. Setup and hold arcs agree
within 0.01 ps in the bank and 3.44 ps at the top (``hn_req_addr[11]``
fall at ``SS_aged``).

The top's LEF carries ``VDD`` and ``VSS`` on M7 only, 58 straps a net, and
obstructs M1 to M7 and the implant layers outside the keep-out. Both LEF
checks passed::

    lef pins: build/handoff/tsf_bank/tsf_bank.lef against build/handoff/tsf_bank/tsf_bank.v: 358 signal pins, 358 ports, supplies VDD VSS
    lef pins: PASS: 0 faults
    lef pins: build/handoff/torrent_sf/torrent_sf.lef against build/handoff/torrent_sf/torrent_sf.v: 955 signal pins, 955 ports, supplies VDD VSS
    lef pins: PASS: 0 faults

The bank's miss recorded above is closed, and ``tb/pending`` no longer lists
it. ``make check-handoff-cases`` was not run again on this hand-off. The
top's database and its Liberty, SPEF and LEF views were written from the
routed layout (``4_route``), and its DEF, netlist and GDS from the final
layout after the ECO step, whose stage was kept unchanged from an earlier
run. No tool but the layout tool's own sessions read the new views.
