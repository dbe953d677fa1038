Bank: cell count against the pool size
======================================

The bank was synthesized at ``SS_aged`` with the registers kept by name,
for four values of ``POOL_ENTRIES``. The default of 32 was then taken
through the flow to placement, where scan flip-flops, port buffers and the
placer's repair are in.

============  ==================  =========  ======================
entries       synthesized cells   registers  area with macros (um²)
============  ==================  =========  ======================
16            10,328              3,423      7,621
32            15,247              5,079      8,489
48            21,987              6,991      9,597
64            29,387              9,159      10,796
============  ==================  =========  ======================

At 32 entries the placed bank held 23,439 cells besides 1,969 taps and end
caps, with 1,781 SLVT cells (7.6%), and met the placed setup check at
``SS_aged`` with 78.7 ps to spare::

    worst slack max 78.74
    tns max 0.00

The pool's entries and their age matrix grow with the square of the entry
count in the registers that order them, so each step of 16 entries costs
about 5,000 to 7,000 synthesized cells. The figures above rest on the
typical-only SRAM views and are estimates. The RTL has changed since (5,161
registers at 32 entries), and the later runs carry their own counts.

Later, with the RTL at its current state and the whole flow (scan, clock
tree, hold repair to 10 ps, routing and the ECO round), the bank was built
again at three pool sizes. The 16 and 24 entry builds set the parameter in a
copy of the synthesis script under the build folder; the committed flow
builds the RTL's default of 32.

==============  ==========  ================  ============  ============
entries         synthesis   after ECO round   core (um)     setup (ps)
==============  ==========  ================  ============  ============
16              10,434      17,632            113.2 x 132.0  29.7
24              12,748      21,835            119.2 x 132.0  59.2
32              15,750      25,866            126.4 x 132.0  16.9
==============  ==========  ================  ============  ============

Setup is the flow's own extracted figure at ``SS_aged``; every build met
hold at FF with 10 ps in hand and left the router no markers. About 20,000
cells after the ECO round fall between 16 and 24 entries, while the outline
of about 127 x 132 um that the top's floorplan takes comes with 32. Only the
32 entry build was simulated.
