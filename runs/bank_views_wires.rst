Bank views on their wires, and the top's tree
=============================================

The top's own run, which times the banks by their Liberty views, met setup
by 64.6 ps at ``SS_aged``, while the flat timing of the same layouts missed
it by 83.9 ps on the same path, from a bank's response register into the
top's ingress. The views were written from the routed bank after an
extraction, but the timer takes an extraction only when it is read back from
a SPEF, so the sessions that wrote the views saw no wire at all.

Top's own timing with the old view of ``u_bank2`` (clock pin at 281.6 ps)::

    281.6 ^ u_bank2/clk (tsf_bank)
    446.1  727.6 ^ u_bank2/rsp_seq[1] (tsf_bank)
    ...    102.3   slack (MET)

Flat timing of the same layouts::

    585.4 ^ u_bank2/u_pipeline.rsp_seq[1]$_DFF_P_/CLK
    919.1 ^ u_bank2/output8811/Y
    ...    -83.9   slack (VIOLATED)

The arc from the bank's clock pin to ``rsp_seq[1]`` was 446 ps in the view
against 637 ps flat, and the clock tree path of the view (226 ps at most)
left out about 90 ps of the bank's tree. The top's tree was built against
that clock tree path, so it clocked the banks' registers late.

Fix
---

The view session writes the extraction as a SPEF and reads it back
(``flow/bank/views.tcl``), which also gives the hand-off its bank SPEF. The
clock tree path of the ``SS_aged`` view is now 314 to 342 ps. The hand-off's
view check then finds every arc of all five views within 0.6 ps of the
bank's own session on its wires (1,344 arcs, ``make check-handoff``).

The top was then rebuilt from synthesis on the new views, so that its tree
is balanced against the banks' real insertion delay at the slow corner, and
its scan chains were reordered by leaf clock net (``scan_reorder.rst``).
The flat timing check was corrected at the same time so that every net
across the bank boundary carries both of its parts (``flat_stitch.rst``).

Results
-------

Partial sign-off runs (``placement,parasitics,slack,clocks,electrical``) of
the rebuilt bank and top, then ``make own-flat own-clock own-views`` on
them. RTL of commit eaf24cd.

======================================  ==================  =================
figure                                  before              after
======================================  ==================  =================
flat setup across the boundary, SS_aged  -123.3 ps (joined)  +95.8 ps
flat setup, SS_aged, all paths          -123.3 ps           +64.7 ps
flat hold, FF / FF_aged                 7.3 / 8.9 ps        4.1 / 8.1 ps
flat clk skew, SS_aged                  104.8 ps            59.0 ps
flat clk insertion, SS_aged             582.3 ps            579.3 ps
top's own setup, SS_aged (views)        +64.6 ps            +84.4 ps
top's own hold (views)                  +7.3 ps             +9.5 ps
======================================  ==================  =================

Views against flat, on the worst paths through the banks' pins
(``own-views``)::

    view agreement func SS_aged setup: flat 95.8 ps, views 84.4 ps, difference -11.4 ps (limit 10) FAIL
    view agreement func SS_aged hold: flat 62.4 ps, views 71.4 ps, difference +9.0 ps (limit 10) ok
    view agreement func FF_aged setup: flat 552.8 ps, views 549.9 ps, difference -2.9 ps (limit 10) ok
    view agreement func FF_aged hold: flat 26.5 ps, views 30.6 ps, difference +4.1 ps (limit 10) ok

The views are now slightly pessimistic for setup at ``SS_aged``. On the
worst path the view's arc from the clock pin to ``rsp_seq[1]`` is 662.8 ps
against 655.3 ps flat. The view reproduces its own session within 0.6 ps, so
the remaining difference lies in the split of the boundary nets (the top
drives a lumped pin capacitance, the bank's session a ramp at its port) and
in the view's coarse load index (0.26, 5.76, 46 and 92 fF). It is not closed
here, and the check stays in the own checks.
