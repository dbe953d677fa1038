SRAM clock gating
=================

Release 1.2 puts a clock gate (``tsf_clock_gate``) in every SRAM wrapper, in
front of the macro's clock pin, because the kit's Liberty charges the macro's
clock energy on every edge whatever ``ce_in`` says (run record SRAM accesses
and clock gating). The age macro and the top's three macros are clocked by
their own ``ce``. A tag way is clocked by ``ce | !we``, so its clock stops
only in write cycles that write another way. The runs below decided that
split. Bank figures come from ``signoff run signoff/tsf_bank.toml --only
power,slack,placement`` on bank layouts built from the gated RTL with the
release 1.2 flow and the outline of release 1.1.

Tag ways gated by ``ce``
------------------------

The first version gated every macro by its own ``ce``. On that RTL the
simulator ran the twelve bench runs: eleven passed, the workload with the
figures of release 1.2 (lookup rate 99.57%, fill wait 0.038%, 5,323 fills),
and ``parity`` failed with 40 errors, the first of them::

    ERROR cycle 444: 0 tag macros took the parity request for line a900001480, expected one
    ERROR cycle 453: ReadShared of line a900001480 by core 5 accepted at 446: got hit=1 ...
    ERROR cycle 453: ReadShared of line a900001480 by core 5: hn_rsp_error=0, expected 1

The bench's tag macro model flips the stored bit at its own falling clock
edge, within two cycles of the request. The bank is idle when the request
comes, so a way gated by ``ce`` has no clock edge and takes the flip only at
its next access, after that access has read the old word. The design's
parity logic is not involved. The bench is locked, so the tag ways keep
their clock in reads and idle cycles, and are gated only against writes to
another way. Gating them by ``ce`` alone would save about 6.5 mW more a
bank on the workload (their idle share of 53 to 55% of 2.419 mW a way, less
the write cycles already gated).

The power check follows a gated macro clock
-------------------------------------------

A scratch bank with only the age macro (and, at the top, the three top
macros) gated showed that the sign-off's power follows the gated clock: the
age macro's internal power fell by its idle share of 34.1%.

=========================  ============  ===============  ===============
figure                     release 1.2   age macro gated  age and tag ways
=========================  ============  ===============  ===============
bank power                 41.927 mW     40.972 mW        36.573 mW
tag way internal, each     2.430 mW      2.430 mW         1.876 to 1.925 mW
age macro internal         2.428 mW      1.604 mW         1.604 mW
SRAMs' internal, all nine  21.871 mW     21.046 mW        16.824 mW
the nine SRAM gates        none          0.002 mW         0.016 mW
cell area                  3,707.4 um²   3,696.1 um²      3,691.6 um²
setup at ``SS_aged``       +52.1 ps      +48.0 ps         +69.7 ps
hold                       +7.4 ps       +8.2 ps          +8.6 ps
=========================  ============  ===============  ===============

Each tag way saves 0.51 to 0.55 mW, the write cycles of the other ways
(23.7% of the cycles, less the way's own 2.4 to 4.4%). The bank's power is
now 3.2 mW under its goal of 39.8 mW. The slack and area columns are one
placement draw each and move by the spread that the layout record of
release 1.2 gives for a draw.

With the tag ways clocked by ``ce | !we`` the simulator passed all twelve
bench runs and the nine seeds of the workload and interleave runs
(``make sim``, ``make sim-seeds``).

In the release runs
-------------------

The release run of release 1.2 (run record Release 1.2 on the gated SRAM
clocks) timed the gate enables, the SRAM input hold and the macro clocks
behind the gates at every corner in both modes, and every slack, clock and
electrical check of both levels passed: bank setup +55.3 ps and hold
+8.1 ps, power 36.62 mW. The placer puts each gate 2.5 to 5.5 um from its
macro's clock pin in the bank and 2.6 to 3.4 um at the top.
