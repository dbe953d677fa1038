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
