Runs
====

Every run of the flow that decided something has a row in ``runs.csv``
(stage reached, worst setup slack, total negative slack, worst hold slack,
global-route overflow, router markers, area and cell count) and a record
below. Slacks are in ns at ``SS_aged`` for setup and at the fast corners for
hold. Rows of the bank start with ``bank_`` and rows of the top with
``top_``. Figures through the SRAMs rest on their typical-only timing views
and are estimates.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

=============================  =====================================================
record                         what it decided
=============================  =====================================================
``bank_grade.rst``             the aged Liberty of the grade script
``bank_flow_faults.rst``       the bank flow stops on each planted fault
``bank_pool_size.rst``         ``POOL_ENTRIES`` from the cell counts at 16, 24 and 32
``bank_macro_stack.rst``       spacing of the tag macros in a column
``bank_drc_black_box.rst``     SRAM cells kept empty in the GDS
``bank_hold_margin.rst``       the hold repair margin of the bank
``bank_signoff_layout.rst``    the bank's sign-off runs on the routed layout
``top_floorplan_check.rst``    the top's floorplan check on a bad input
``top_placement.rst``          closed channels and repeater spacing at the top
``top_route.rst``              pin layers, spine width and the pocket
``top_eco.rst``                the top's ECO stage for the slew misses after routing
``top_signoff_checks.rst``     crossings, structure and V6 spacing at the top
``top_ir.rst``                 the top's grid and bump array for its IR share
``top_grid_m7.rst``            the top's grid on M1 to M7, fed by the chip's M8
``own_checks.rst``             flat timing, skew, insertion, trunk, SLVT and scan
``bank_views_wires.rst``       the bank views on their wires and the top's tree against them
``scan_reorder.rst``           scan chains reordered by leaf clock net after the tree
``handoff_views.rst``          the hand-off views and their checks, the cell split
``flat_stitch.rst``            both parts of every net across the bank boundary
``bench_review_fixes.rst``     the bench runs of the review fixes, failing first
``closure.rst``                the closure runs of the frozen RTL from a clean checkout
``bench_mutants.rst``          tests for top mutants 5 and 106, the gap check's bad input
``lookup_stalls.rst``          why lookups stall, by ready term and by park
``bench_sizes.rst``            the bench on the design's sizes, its tests of release 1.1
``bench_bounds.rst``           the bench's fixed bounds and their derivations, unreached branches
``release_1_1_bench.rst``      the bench, seeds, stalls, mutants and coverage of release 1.1
``release_1_1_layout.rst``     the outlines, floorplan, slacks and cells of release 1.1
``release_1_1_1_bench.rst``    the survivors of release 1.1 and the phases that catch them
``release_1_1_1_signoff.rst``  the top's undecided compare points and the DRC windows
``area_power_baseline.rst``    where release 1.1.1's cell area and power go, by class, stage and net
``top_view_timing.rst``        the top's views against their session, read at the pins' own load
``bank_port_budgets.rst``      the share of the period that the top takes at each bank pin
``release_1_2_layout.rst``     the layout runs of release 1.2 for cell area and power
``bank_synthesis_1_2.rst``     the bank synthesized with ``scan_en`` held, and clock gates placed by their registers
``sram_access.rst``            SRAM accesses by unit and the saving of clock gating
``sram_clock_gating.rst``      the SRAM clock gates, and why a tag way is gated only against other ways' writes
``release_1_2_rtl.rst``        release 1.2 on the gated RTL: outline, placement draws, the release run
``view_timing_1_2.rst``        the bank views on sign-off's extraction, against flat timing
``bank_port_budgets_1_2.rst``  the bank's port budgets from the release 1.2 layouts, applied and closed
``release_1_2_repairs.rst``    the three repairs of release 1.2's top RTL, their tests and the run
``top_clock_spine.rst``        the top's clock trunk to the bank pins, apart from its tree
``trunk_transitions.rst``      repeaters on that trunk, which keep it inside the clock transition limit
=============================  =====================================================

``release_tsf_bank.txt`` and ``release_torrent_sf.txt`` keep the verdict
lines of the release runs of release 1.2, with their notes, and
``release_handoff.txt`` the lines of its own checks and hand-off checks.
These runs are ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 85acc32, with the bank's run repeated at 5ecc1b5
(``release_1_2_rtl.rst``), and ``signoff.csv`` held their figures. The
``release_1_2_part1_*.txt`` files keep the lines of the release run of part
1 (clean checkout of b2c84a3, ``make -k signoff SIGNOFF_FLAGS=--release``),
and ``signoff_tsf_bank.txt`` and ``signoff_torrent_sf.txt`` those of the
runs in the working tree at e610689 that recorded part 1's figures. Those
of release 1.1.1 are in the history at tag ``v1.1.1``.

``repairs_*.txt`` keep the lines of the run of the release 1.2 repairs
(clean checkout of 3bde203), and ``clock_spine_torrent_sf.txt`` and
``clock_spine_handoff.txt`` those of the top's run with its clock spine
(clean checkout of 0411bfb, ``top_clock_spine.rst``), and
``trunk_transitions_torrent_sf.txt`` and ``trunk_transitions_handoff.txt``
those of the top's run with its repeated trunk (clean checkout of 2e7c20a,
``trunk_transitions.rst``). ``signoff.csv`` now holds the top's figures of
that run and the bank's of the repairs' inputs, repeated on the machine of
that run with the same figures.
