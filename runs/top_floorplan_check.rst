Top floorplan check on a bad input
==================================

The floorplan check was run on the placed top and on a copy of its DEF with
the northeast bank moved 10 um west and an M5 strap drawn through the
aging-monitor keep-out. The placed top passed all 45 items of that time.
The copy failed eight::

    FAIL bank/northeast_offset: 55.036 um west of the east edge, 45.0 wanted
    FAIL keepout/shapes: 1 shapes on M1 to M7 inside, such as VDD M5 at (300.000, 250.000)
    FAIL channel/3/east/u_dirty_buffer.u_beat0.u_macro: 21.79 um wide (21.79 um across, 46.5 um along), at most 12.0 allowed
    FAIL channel/3/west/die edge: 130.24 um wide (130.24 um across, 134.0 um along), at most 12.0 allowed
    41 passed, 8 failed

A DEF cut short in the middle was refused::

    FAIL floorplan check could not run: build/top/bad/cut.def: no END DESIGN, the file is cut short

The first version checked every via as a 1 um square and failed the placed
top on the rail vias of the row just below the keep-out, 0.36 um from it.
Vias are now taken at the size of their definition in the DEF.

The chain items were added later. On the placed top they fail the six clk
chains, which hold 1,307 or 1,308 flip-flops each against a limit of 1,000.
