Top views against their session
===============================

The hand-off writes one Liberty view of the top for each corner, each in a
session of its own that loads only that corner's libraries and the bank's
view of the same corner, on the routed top (``5_eco.odb``) and its extracted
wires. The same session writes the port-path timing of the top, and
``make check-handoff-timing`` compares every port arc of the view with it
(limit 10 ps). In release 1.1.1 the top's clock-to-output arcs lay up to
9.57 ps below their session at ``SS_aged``, while the bank's were within
1.7 ps.

Figures below come from the views and port tables of the release build
(clean checkout of a49eef9), unless a line names another session. Sessions
named as scratch ran on copies of the release's ``5_eco.odb``, bank views
and ``SS_aged`` SPEF, and are not part of the flow.

Release check at ``SS_aged``::

    clock_to_output_early: 1012 arcs, worst -9.57 ps
      hn_cmp_addr[38] from clk, data rise: view 907.03, session 916.60, difference -9.57 ps
    clock_to_output_late: 1012 arcs, worst -8.66 ps
      hn_cmp_addr[38] from clk, data rise: view 942.72, session 951.38, difference -8.66 ps

Cause
-----

Every output pin of the view carries a capacitance, the top's own wire and
pins on the port net. It is 4.44 fF on ``hn_cmp_addr[38]``, the largest of
the 520 outputs (median 0.46 fF). The delay tables are indexed by the total
capacitance of the net, and their first load point is that capacitance. A
timer that reads the view adds the pin's capacitance to the load outside, so
for the session's 10 fF it reads the table at 14.44 fF. The check read every
table at 10 fF, which stands for 5.56 fF outside the top, and so found every
clock-to-output arc early by the delay of the missing load. The arcs with the
longest port wires showed the most.

The early rise arc of ``hn_cmp_addr[38]`` at ``SS_aged`` and zero clock
slew, with the load on the port changed in a scratch session (early paths,
no derates, as the port table is written):

====================  =======================  ==============================
load outside the top  session (``set_load``)   view, read at load + 4.44 fF
====================  =======================  ==============================
0 fF                  896.24 ps                896.12 ps (table point)
10 fF                 916.60 ps                915.75 ps
46.08 fF              986.57 ps                986.44 ps
====================  =======================  ==============================

The open timer (OpenSTA) read the ``SS_aged`` view alone, instantiated in a
scratch netlist with ``set_load 10`` on the port, and counted the pin's
capacitance as described::

      Cap     Slew    Delay     Time   Description
     14.444   70.342  915.752  915.752 ^ u_top/hn_cmp_addr[38] (torrent_sf)

The remaining 0.85 ps is the interpolation between the table's load points
of 4.44 and 46.08 fF. The other known sources of such a difference were
looked at and are not the cause. Each view session reads one folder of the
kit's Liberty (12 files) and the bank's view of its corner. The constraints
of the views hold no ``set_driving_cell``, nothing else sets a driver or a
transition at ``clk`` or ``hclk``, and the session reports a slew of 0 at
both. The clock-to-output arcs through the banks (``scan_out``), which rest
on the bank's insertion delay, agree within 1.1 ps.

Fix
---

The view check (``scripts/check_view_timing.py``) reads each clock-to-output
table at the session's load plus the pin's own rise or fall capacitance in
the view, as a timer does. The views themselves needed no change. The
hand-off of this branch, run on copies of the release's top database, bank
views and grade libraries (``make -o handoff-layouts handoff-top``, 2 min),
wrote the five Liberty views, the port tables and the LEF byte for byte as
the release did.

The check is not weaker for it. A copy of the release ``SS_aged`` view with
the late rise table of ``hn_cmp_addr[38]`` raised by 12 ps passes the old
reading and fails the new one::

    old:  clock_to_output_late: 1012 arcs, worst -7.14 ps
          view timing: PASS: 0 arcs over 10 ps, 0 only in the view, 0 only in the session
    new:  hn_cmp_addr[38] from clk, data rise: view 963.44, session 951.38, difference +12.06 ps
          view timing: FAIL: 1 arcs over 10 ps, 0 only in the view, 0 only in the session

A pin capacitance that does not parse stops the check (``cannot compare``),
and the bad input of ``make check-handoff-cases`` still fails (+14.00 ps).

Two further changes guard the same comparison. The top's view session
(``flow/top/views.tcl``) stops before it writes a view if any clock port has
a slew, because the view would add that driver to every arc. It stopped on a
scratch copy of the constraints with a ``BUFx4_ASAP7_75t_R`` driving ``clk``
(slew 19.43 ps). A view written from that copy without the stop was 17.86 ps
from its session at worst, with 2,632 arcs over 10 ps, so the check also
fails it. ``make check-handoff-timing`` now compares all five corners of both
levels, keeps each report under ``build/handoff/work/view_timing/`` and ends
with the largest difference of each level and corner.

Before and after
----------------

The worst arc of each kind at the top, in ps, on the same views. Before is
the release check, after is the check of this branch (``make -o handoff
check-handoff-timing``). The late ``scan_out`` arcs rest on the bank's
views and are estimates.

===========  ===========================  ===========================  ========================================  ========================================
corner       clock to output, late        clock to output, early       setup                                     hold
===========  ===========================  ===========================  ========================================  ========================================
``SS``       -8.28 / +1.05 (scan_out)     -9.17 / -0.90                +0.29 / +0.29                             -5.05 / -5.05 (``hn_req_op[2]`` fall)
``SS_aged``  -8.66 / +1.09 (scan_out)     -9.57 / -0.95                +0.33 / +0.33                             -5.04 / -5.04 (``hn_req_op[2]`` fall)
``TT``       -5.20 / +1.13 (scan_out)     -6.12 / -0.66                +0.20 / +0.20                             -3.83 / -3.83 (``hn_req_op[2]`` fall)
``FF``       -3.96 / +0.61 (scan_out)     -4.22 / -0.42                +0.16 / +0.16                             +0.00 / +0.00
``FF_aged``  -4.19 / +0.64 (scan_out)     -4.77 / -0.54                +0.19 / +0.19                             +0.01 / +0.01
===========  ===========================  ===========================  ========================================  ========================================

Before, every worst clock-to-output arc was ``hn_cmp_addr[38]`` rise. Its
early arc at each corner, in ps:

===========  =======  ====================  ===========================
corner       session  view, read at 10 fF   view, read at 10 + 4.44 fF
===========  =======  ====================  ===========================
``SS``       866.07   856.90                865.24
``SS_aged``  916.60   907.03                915.75
``TT``       601.06   594.94                600.66
``FF``       451.70   447.48                451.61
``FF_aged``  475.66   470.89                475.25
===========  =======  ====================  ===========================

The bank's largest difference moved from -1.68 ps (``nom_addr[21]``, early, at
``SS_aged``) to +0.98 ps (``scan_out[3]``, late), and is under 1 ps at every
corner. Every check passed before and after.

Hold of the request opcode
--------------------------

Three hold arcs stay just over 5 ps at the slow corners: ``hn_req_op[2:0]``
with falling data, 5.05 ps at ``SS``, 5.04 ps at ``SS_aged`` and 3.83 ps at
``TT``, with the view below the session. The session's worst falling path
runs to ``u_ingress.grant_credit[1][0]`` through the full adder ``_45159_``
from ``CI`` to ``CON`` and from ``CON`` to ``SN``, an arc between two output
pins that the kit's ``FAx1`` Liberty holds. The sign-off timer takes the same
path on the release layout::

    625.177 v _45159_/CI (FAx1_ASAP7_75t_L)
    641.523 ^ _45159_/CON (FAx1_ASAP7_75t_L)
    654.525 v _45159_/SN (FAx1_ASAP7_75t_L)

The view writer does not follow that arc. With it disabled on this one
instance in a scratch session, the session's margin fell from 382.56 to
377.52 ps, the view's figure, and the view written there did not change. A
scratch netlist of one ``FAx1`` into a flip-flop gave the same: a hold arc
of -21.64 ps for a falling ``CI`` in the view, against -14.02 ps in its
session through ``CON``. The view is therefore 5 ps less pessimistic than
the top's own timing on these three inputs. The hold slack of that path is
+105.7 ps at ``SS_aged``, so the chip cannot miss hold behind it, and the
arcs are within the check's limit. Neither disabling one of the two arcs nor
timing the adder's inputs one by one in place of together made the writer
count the path, so this stays open.

Not checked
-----------

Only the top's views were written again. The bank's views and port tables
are those of the release and were only compared again. No sign-off group was
run, and the views were read by no timer other than the layout tool's own
sessions and the one OpenSTA reading above. The SDC of each mode was written
again by the hand-off and not read elsewhere. The integration notes (section
Hand-off views) still give the release figures of the old reading.
