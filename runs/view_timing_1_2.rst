Bank views against flat timing, release 1.2
===========================================

The top is timed with one Liberty view of the bank a corner. ``make
own-views`` times the top's routed netlist and parasitics with those views and
compares the worst setup and hold through the bank pins with the flat session
of both netlists and their sign-off parasitics, at ``SS_aged`` and
``FF_aged``, with a limit of 10 ps. The release run of release 1.2 (clean
checkout of b2c84a3) failed it at ``SS_aged``::

    view agreement func SS_aged setup: flat 59.7 ps, views 48.5 ps, difference -11.2 ps (limit 10) FAIL
    view agreement func SS_aged hold: flat 69.4 ps, views 75.2 ps, difference +5.8 ps (limit 10) ok
    view agreement func FF_aged setup: flat 527.2 ps, views 523.1 ps, difference -4.1 ps (limit 10) ok
    view agreement func FF_aged hold: flat 30.8 ps, views 32.3 ps, difference +1.5 ps (limit 10) ok

Unless a line names another session, the figures below come from sessions in
a scratch build on the release's inputs (bank and top netlists and sign-off
parasitics, grade libraries, views and ECO database of the bank), which gave
the release's figures above again.

Cause
-----

Both sessions report the same worst path, from
``u_bank1/u_pipeline.rsp_seq[3]$_DFF_P_`` through the port ``rsp_seq[3]`` to
``u_ingress.outstanding[5]$_SDFF_PP0_``. Everything outside the bank is equal
in the two sessions: the top's clock tree to the bank pin (199.78 ps), the
capture clock (493.3 ps), the clock reconvergence credit (13.41 ps) and the
top's logic after the first load. All of the 11.2 ps lies in the bank part,
from the clock pin to the input of ``load_slew53191``, in ps at ``SS_aged``
(the flat clock slew is that at the bank's first clock buffer):

=================================  ===============  ===============  ===============
part                               flat             views, 1.2       views, fixed
=================================  ===============  ===============  ===============
clock slew at the bank pin         26.2             24.9             24.9
bank clock tree, pin to register   337.3            in the arc       in the arc
register, clock to ``QN``          106.3            in the arc       in the arc
inverter, buffers and wires        150.9            in the arc       in the arc
view arc (derated by the top)                       604.5            594.2
load and slew at the port          4.66 fF, 32.3    4.69 fF, 32.4    4.66 fF, 32.2
bank part in all                   594.5            605.6            595.3
derate on the bank part            1.05, each cell  1.05 on the arc  1.05 on the arc
                                   and net
slack                              59.70            48.53            58.98
=================================  ===============  ===============  ===============

The hypothesis of a second derate does not hold. The view's delay arcs carry
no derate: a view written from the bank's constraints with both 5% derates
taken out had the same clock-to-output tables as the release's, and only its
setup and hold tables differed, which the top does not derate again. The
top's 5% on the view cell is therefore the only one, as flat timing applies
it to every cell of the bank. Taking it off the view cell in the views
session gave setup 77.3 ps and hold 98.0 ps at ``SS_aged``, 17.6 and 28.6 ps
beyond flat timing.

The other candidates were ruled out as follows. Both sessions propagate the
clocks, and the view's arcs hold the bank's propagated tree. The clock
reconvergence credit is 13.41 ps in both. A view written with the scan enable
held low (``constraints/tsf_bank_scan_quiet.sdc`` added) lost the four setup
and hold arcs of ``scan_en`` and had every other arc of its 1,472 unchanged.
The output slew of the view at the pin's load is within 0.2 ps of the flat
session's.

The difference is in the parasitics. The views were written on the layout
tool's own extraction of the bank, while flat timing and sign-off read the
open extractor's. Both use the kit's rules, but on the release's bank the
layout tool's extraction reads 40,528.5 fF of wire capacitance where sign-off
reads 37,303.6 fF (+8.6%, and a median of +12.5% a net over the 19,928 nets
with wire), and the same layout tool extracting sign-off's DEF gave the same.
The bank alone, with the views' constraints, no derates, zero clock slew and
10 fF on the port, gives the rising ``rsp_seq[3]`` late:

=========================  =====================  ============================
part                       sign-off's extraction  layout tool's extraction
=========================  =====================  ============================
clock tree                 311.99                 315.77
register                   101.27                 103.40
inverter, buffers, wires   156.56                 160.51
clock to output            569.82                 579.68
=========================  =====================  ============================

The view of the release read 580.47 ps there, and the top's 5% then made the
9.9 ps the 11.2 ps of the check. The extra wire load makes every bank output
late, which is pessimistic for setup and optimistic for hold at the top: the
hold path through ``rsp_seq[3]`` read 546.53 ps of slack with the views
against 537.14 ps flat.

Fix
---

The bank's views are now written on the open extractor's parasitics of the
bank's routed DEF, with the kit's rules and the via resistances of the kit's
RC settings, as sign-off extracts them (``flow/bank/extract.tcl``, run once
by ``make views-bank`` before the five view sessions). On the release's bank
that SPEF equals sign-off's below its header, byte for byte. The hand-off's
bank session reads the same file and hands it over as the bank's SPEF of
every corner, so that the port tables that check the views rest on the same
parasitics. Neither the constraints nor the layouts changed, and the top's
sign-off timing, which reads these views, sees the bank's outputs as sign-off
times the bank.

Across the 468 clock-to-output arcs of the ``SS_aged`` view the fix moved
the late arcs by a median of -6.4 ps (at most -14.7 ps, ``nom_presence[26]``),
the setup arcs by +2.1 ps and the hold arcs by -2.3 ps. The hand-off check of
the new bank views against their port tables (``check_view_timing.py`` on
each corner) passed with at most 0.91 ps at ``SS_aged`` and 0.87, 0.55, 0.53
and 0.55 ps at ``SS``, ``TT``, ``FF`` and ``FF_aged``. The new views against
the release's port tables, which rest on the layout tool's extraction, fail
it with 54 arcs over 10 ps.

``make own-views`` with the new views, against the release's flat sessions::

    view agreement func SS_aged setup: flat 59.7 ps, views 59.0 ps, difference -0.7 ps (limit 10) ok
    view agreement func SS_aged hold: flat 69.4 ps, views 69.1 ps, difference -0.3 ps (limit 10) ok
    view agreement func FF_aged setup: flat 527.2 ps, views 527.1 ps, difference -0.1 ps (limit 10) ok
    view agreement func FF_aged hold: flat 30.8 ps, views 30.8 ps, difference +0.0 ps (limit 10) ok

=======================  ========  ==========  ===========
figure                   flat      views, 1.2  views, fixed
=======================  ========  ==========  ===========
setup at ``SS_aged``     59.7      48.5        59.0
hold at ``SS_aged``      69.4      75.2        69.1
setup at ``FF_aged``     527.2     523.1       527.1
hold at ``FF_aged``      30.8      32.3        30.8
=======================  ========  ==========  ===========

The views' hold at ``FF_aged`` fell by 1.5 ps to the flat figure, so they no
longer hide that much hold from the top. The hold path through ``rsp_seq[3]``
at ``SS_aged`` now reads 536.80 ps with the views against 537.14 ps flat.

The sign-off's timing group of the top was run on the new views, the
release's top layout and grade libraries (``signoff run
signoff/torrent_sf.toml --only timing`` into a scratch folder, 49 min). All
eight of its checks passed (SIGNOFF PARTIAL for the group alone), and the
figures line read ``setup_slack_ns=0.044905 hold_slack_ns=0.009538``, as in
the release. The worst setup and
hold of both modes at all five corners equal the release's to the reported
0.1 ps (setup +44.9 ps at ``SS_aged``, hold +9.5 ps at FF), because those
paths lie inside the top. Its reports show bank pins only on shift paths, for
example ``u_bank1/scan_in[5]`` at ``SS_aged`` with 5.2215 ns of slack against
5.2228 ns in the release.

The check
---------

``make own-views`` now first holds the views' SPEF to the bank parasitics of
the flat session below the header, and stops with a message where they
differ or the views have none (the release's views, written before the fix,
stop it as missing). The views sessions also run again whenever other views
are named or one changes, which they did not do before. ``make
own-views-bad`` still fails the 20 ps summary, and a copy of the bank's SPEF
with the capacitance of one net changed fails the extraction check::

    own checks: the bank views rest on build/own/bad/views_other_extraction.spef, which is not the extraction in .../signoff/tsf_bank/parasitics/SS_aged.spef

Not checked
-----------

Only the bank's views and the bank's part of the hand-off were written again,
from the release's ECO database and DEF. The top's synthesis and layout,
which read the bank's views, were not run again, and no full sign-off run was
made. The top's own views are still written on the layout tool's extraction
of the top, and the layout stages of both levels still time on it, so their
own slack figures are somewhat pessimistic against sign-off's. Why the two
extractions differ was not traced further.
