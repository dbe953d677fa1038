Top routing: pins, spine width and the pocket
=============================================

The first routes of the top stopped before detailed routing, and the later
ones left violations at three places. Each run below used the bank's timing
views written from its routed database in a build of its own, so the timing
figures are estimates until the bank's final views are read.

Pins on the power straps. Detailed routing found no access to 17 cache-slice
pins::

    [ERROR DRT-0073] No access point for PIN/cs_wb_addr[17]. 17 pins have none.

The pins had been placed on M4 and M6 before the grid existed, and some M6
pins lay on the grid's M6 straps. Pins now go in after the grid, on M3 and
M4, which carry no straps, and the clock pins stand on M6 in a gap between
two strap pairs.

Spine and arm too narrow. With the bank at 129.8 x 134.2 um and 8 um gaps,
the spine was 30.5 um and the arm 39.5 um, and global routing overflowed in
4,651 gcells around the arm's mouth::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (181.8, 315.1) um:
    1440 nets must cross its edge, and at these settings the router counts 1791 tracks across it.

Every east-west net between the arm and the dirty buffer crosses the spine,
since the banks close M1 to M6. The banks now stand 4 um from the die's
edges, which gives a spine of 36.5 um and an arm of 47.5 um, and placement
is routability driven (484 gcells). Global routing then keeps a 10% reserve
on M2 alone and passes its last hot spot to the detailed router.

Rail vias and the keep-out corner. The first detailed route left 31
violations: mesh pins on M3 at the south edge against the via pads of the
rail at y = 0, and cells in the 3 um strip between the dirty buffer and the
keep-out whose pins could only be reached through the keep-out. Placing the
pins after the grid cleared the first. The strip is now closed to cells.

Pocket. With a 4 um north gap the pocket under the keep-out was 93.2 um for
93.6 um of macros, and the upper macro reached 0.6 um into the keep-out (23
violations). The north gap is now derived from the pocket that the two
macros need, a row apart and a halo below the keep-out, and comes to
6.2 um.

======================================  ===========  ===========  ==========
run                                     GRT          DRC          WNS (ns)
======================================  ===========  ===========  ==========
8 um gaps, adjustment 0.25              4,651 hot    not routed
4 um gaps, routability driven           484 hot      not routed
reserve on M2 only                      passed       31           0.000
pins after the grid, corner closed      passed       23
north gap from the pocket               passed       0            0.000
======================================  ===========  ===========  ==========

A sign-off run of the layout, timing and electrical checks on the clean
route (``--only`` with the bank's views from its routed database) passed
slack at every mode and corner, with 53 ps of setup and 6.3 ps of hold to
spare, and failed only the electrical check, on 1,292 pins over the slew
limit at SS_aged, 1,038 of them the scan enable's tree. The flow had held
``scan_en`` at 0 as the functional constraints do, so its tree was never
buffered. The stages now leave ``scan_en`` free and repair with a 15% slew
margin; the next run passed electrical and failed the shift mode, since the
specification had meanwhile grown the top to 43 scan chains. Drc, lvs,
power and ir were not run.
