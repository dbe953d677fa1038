Top sign-off checks on the routed layout
========================================

Sign-off was run on the routed top in parts, with ``--only``, after the
bank's final views were in place (die 311.58 um)::

    signoff run signoff/torrent_sf.toml --only lock,placement,macros,grid,routing,electrical,slack,clocks,sdc,constrained,exceptions --out build/top/so_layout
    signoff run signoff/torrent_sf.toml --only crossings,structure,size --out build/top/so_logic
    signoff run signoff/torrent_sf.toml --only design,bench --out build/top/so_bench
    signoff run signoff/torrent_sf.toml --only drc --out build/top/so_drc

The layout and timing checks passed, every mode at every corner::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    figures: die_area_um2=97082 cell_area_um2=6872.9 setup_slack_ns=0.043412 hold_slack_ns=0.006075

The bank is timed there by its Liberty views, not flat, and paths at the
top's SRAMs rest on their typical-only views, so the slack figures are
estimates.

Crossings first failed with 435 unlisted crossings between clk and hclk, and
structure with 24 unread inputs and 14 constant outputs. The configuration
now lists the synchronizers, the reset synchronizers and the data that they
qualify, and the address, size and write-data bits and flit bits that the
specification leaves unused; both checks pass.

The first DRC run failed one rule inside the banks' outlines::

    fail rule/V6.S.1-2-3: 9471 of 'Min. spacing between V6 : 45nm' at (195.60, 172.63) in torrent_sf ...

All 9,471 markers lay where the top's M7 straps meet the banks' M6 supply
pins. The core grid's M6 to M7 connections already had a wider cut pitch;
the banks' grid now has the same, and the next run passed::

    PASS  drc          3 of 3 items passed, 884 s
        note: the deck ran on 205 of the die's 1024 windows; --seed draws others

The other 819 windows were not checked.

==================  ========  ========  =================================
check               before    after     note
==================  ========  ========  =================================
crossings           fail      pass      four entries
structure           fail      pass      unused ports listed
drc V6.S.1-2-3      9,471     0         cut pitch at the banks' grid
==================  ========  ========  =================================

Not run: lvs, power, ir, gatesim, equiv, rtl, coverage, mutants and the
levels check, and no flat timing across the hierarchy (the flat session of
the own checks stopped on a net without reported wire capacitance).

After the denser upper grid (see the IR record), the same layout and timing
checks passed but for two pins over the data slew limit at SS and SS_aged::

    fail slew/func/SS_aged: 2 pins over; worst rebuffer5663/A 0.1205 ns (at most 0.11), load_slew13655/A 0.1195 ns (at most 0.11)
    figures: setup_slack_ns=0.06456 hold_slack_ns=0.007348

A route with a 25% slew margin in the repair at global route left 71
router violations at the arm's mouth beside the southeast bank, so the
margin stays at 15% and the two pins remain open; the layout as built is the
one with no router violation. DRC on the denser grid passed on 205 of 1024
windows. Flat timing across both levels is recorded with the own checks.
