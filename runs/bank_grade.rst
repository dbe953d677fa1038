Bank: aged corners from the grade script
========================================

The grade script writes ``SS_aged`` and ``FF_aged`` under ``build/grade``
from the kit's SS and FF cell libraries (AO, INVBUF, OA, SEQ and SIMPLE in
RVT, LVT and SLVT) and from the typical-only views of the four SRAM macros.
Every ``cell_rise``, ``cell_fall``, ``rise_transition`` and
``fall_transition`` table is scaled by 1.05. Constraint, power and
capacitance tables are left as the kit gives them.

The first run scaled 123,580 tables in 38 libraries in about 5 s on 8
processes::

    grade: 38 libraries, 123580 tables scaled by 1.05

A copy of ``fakeram_256x64.lib`` with one entry of a ``cell_rise`` table
changed to ``n/a`` was then given to the script. It stopped without writing
the library::

    grade: bad_table.lib:132: 'n/a' is not a number

The script also stops on a table group with no values statement, on
unbalanced braces, and when the number of tables it scaled differs from the
number of delay and transition groups in the file. Only the first of these
was run on a bad input.

======================  ========  ===============
table                   kit       ``SS_aged``
======================  ========  ===============
fakeram_256x64 clk to   0.218 ns  0.2289 ns
rd_out (``cell_rise``)
======================  ========  ===============

Not checked here: the aged libraries against a characterization of aged
devices, which the project does not have. The factor is the specification's
ten-year derate.
