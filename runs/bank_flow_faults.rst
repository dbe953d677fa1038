Bank: flow through global placement on bad inputs
=================================================

The bank's flow through global placement must stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and the floorplan check must fail on a layout that
misses its targets. Each case was built from the passing design under
``build/bank/faults`` and run through ``flow/bank/global.tcl`` or
``scripts/check_floorplan.py``.

=======================================  ==========================================================  ======
fault                                    how it was planted                                           exit
=======================================  ==========================================================  ======
unconstrained endpoint                   output delay of ``scan_out`` taken out of the SDC            1
constraint matching nothing              port name ``nom_avail`` misspelt in the SDC                  1
illegal macro                            one tag macro moved onto the macro above it                  1
unconnected supply                       global connection rules cleared, one cell's VDD cut          1
tag macro turned away from its strip     macro ``g_way[2]`` mirrored in the placed DEF                1
=======================================  ==========================================================  ======

The messages were::

    Error: global.tcl, 29 check_setup reports unconstrained or unclocked points
    constraint in build/bank/faults/nomatch.sdc: get_ports {... nom_availble ...} matches nothing
    check: macro g_way\[1\].u_tag.u_macro lies outside the core
    check: macros g_way\[1\].u_tag.u_macro and g_way\[0\].u_tag.u_macro overlap
    check: _16330_/VDD is not on a POWER net
    FAIL macro g_way[2].u_tag.u_macro faces macro g_way[4].u_tag.u_macro with its pins

A first attempt at the supply fault only disconnected the cell's VDD pin.
The stage's own ``global_connect`` joined it again and the run passed, which
is right: the fault is a supply pin that no rule joins, so the case was
rebuilt with the rules cleared.

The floorplan check also failed on the first real placement, before any
planted fault: 84 ports stood over the middle tag columns, because the pin
placer's exclusions skipped macros whose top edge lay a few nanometres below
the core's after snapping to the M4 pitch. The exclusion now takes every
macro within 5 um of the spine edge, and the check passes.

The same cases now stand as ``[[fault]]`` entries in the bank's sign-off
settings, each planted in a copy of the project by sign-off's ``faults``
check. All six were caught (``faults  6 of 6 items passed``). In the copy,
the overlapping macros were already refused by the macro placement command
itself (MPL-0041), ahead of the flow's own macro check, and the unconnected
supply left 14,710 supply pins off their net in the floorplan stage.
