Bank: SRAM pins in the GDS
==========================

The first sign-off DRC of the routed bank counted 64 markers of M4.S.2
(horizontal spacing, 40 nm) and 8 of M4.W.5, all at the pin edges of the
tag macros::

    fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (48.20, 91.12) ...
    fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm' at (81.59, 65.44) ...

A fakeram signal pin is 24 nm wide and, at every sixteenth pin, lies 24 nm
from one of the macro's own M4 supply rails. The GDS stream had written the
DEF reader's pin shapes (M4.PIN) and labels into each SRAM cell, so sign-off
took the cells as drawn layouts and judged their abstract pins as metal of
the block. The GDS script now leaves a macro without a layout as an empty
cell. Sign-off then draws it from its LEF pins and sets aside the markers
that lie within them.

The DRC of that run covered 37 of the die's 182 windows, as the deck's
sampling chose them.
