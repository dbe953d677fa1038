Bank: router markers between stacked tag macros
===============================================

The first routed bank left four markers, all M4 spacing, at the same height
in each tag column::

    violation type: Metal Spacing
        srcs: net:_05195_ inst:g_way\[1\].u_tag.u_macro
        bbox = (17.7760, 91.0560) - (17.8000, 91.1040) on Layer M4

The two macros of a column abutted at y = 91.056 um. The wire to the upper
macro's lowest pin (``rd_out[0]``, 48 nm above its edge) ran within the M4
spacing of the lower macro's obstruction, and no route to that pin could
avoid it. The macros of a column now stand 0.96 um apart (20 M4 tracks),
which leaves the channel 1 um shorter.

==============================  ========  ========
figure                          abutted   0.96 um
==============================  ========  ========
router markers                  4         0
setup slack, global route (ps)  n/a       24.2
hold slack, global route (ps)   n/a       8.1
==============================  ========  ========

The routed run also failed filler placement (``No fillers found for
SLVTN``), because only the RVT fillers were named. Fillers and decaps of all
three flavours are now listed.
