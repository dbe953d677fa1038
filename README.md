# Torrent-SF

Torrent-SF is the snoop filter of one home node in a 32-core server processor.
It tracks 8,192 lines of the private caches in four banks of 256 sets and
eight ways, answers one home-node lookup per cycle, and back-invalidates
victims in probe slots that demand probes leave idle, so that fills rarely
wait on a recall. It is built on ASAP7 at 900 MHz as two levels: the bank
partition `tsf_bank` (nine SRAMs, placed four times) and the top `torrent_sf`
(the banks, the probe slot scheduler, the recall tracker, the dirty recall
buffer, the writeback port and the AHB-Lite registers, with three SRAMs).

![The routed top](runs/top_layout.png)

The specification, the interface, the integration notes and the design
review are in `doc/`. Run records are in `runs/`.

## Status

Neither level is signed off as a whole design. The bank `tsf_bank` gave
SIGNOFF PASS in its whole sign-off run (28 checks passed, the rest not
applicable), repeated on the tree of commit ab9dd67. The top `torrent_sf` is routed and streamed to GDS. Its whole sign-off run
on the RTL of commit eaf24cd passed 27 checks and failed two: `levels`,
because the bank's PASS was given before eaf24cd changed a file of the
bank's bench. The bank's whole run was repeated on that RTL (SIGNOFF PASS),
and the top's `levels` check then passed alone (`runs/signoff_*.txt`),
and `electrical`, which stays open in `tb/pending` with the flat timing:

* two pins over the 110 ps data slew limit at the slow corners, after the
  last grid change (no ECO round at the top yet), and
* the project's flat timing across both levels, which misses setup by
  123.3 ps at `SS_aged` on paths from the banks' response registers into the
  top, because the top's clock tree is not balanced against the banks'
  insertion delay. The top's own run, which times the banks by their
  Liberty views, meets setup. The flat clock skew misses its 100 ps by
  4.8 ps at `SS_aged`.

Open design items are listed in the design review (`doc/design_review.rst`):
the second review's case 2 (a recall can reach a core before its grant, and
no port tells the filter that a grant has finished), parity errors that no
bench run can inject, and the testbench's 200-cycle snoop hold at a core that
awaits its own fill (`tb/pending`). The RTL is frozen at commit eaf24cd
(specification, section RTL freeze).

Figures below come from the whole sign-off runs (`runs/signoff_*.txt`,
`runs/signoff.csv`) and the project's own checks (`runs/own_checks.rst`)
of the tree at commit eaf24cd (layout of 64948e3), unless a row names another run. Figures
through the SRAMs rest on their typical-only timing views and are
estimates.

## Targets and results

| target | limit | bank | top | source |
| --- | --- | --- | --- | --- |
| setup at `SS_aged`, 5% OCV and aging, 35 ps uncertainty | 0 ps or more | +73.7 ps | +64.6 ps (banks by their views) | sign-off slack |
| setup flat across both levels | 0 ps or more | | -123.3 ps at `SS_aged`, -57.8 ps at `SS` (miss) | own-flat |
| hold at SS and FF, fresh and aged, 10 ps uncertainty | 0 ps or more | +9.9 ps | +7.3 ps; flat +7.3 ps | sign-off slack, own-flat |
| max transition, data / clock | 110 / 60 ps | met | 2 pins at 119.5 and 120.5 ps (miss); clock met | sign-off electrical |
| clock skew, flat | 100 ps | 32 ps in the bank | 104.8 ps over both levels at `SS_aged` (miss) | own-clock |
| insertion delay, flat | 600 ps | 308 ps in the bank | 582.3 ps at `SS_aged` | own-clock |
| non-leaf clock wire on the trunk layers | 90% | 96.9% on M5 and M6 | 94.8% on M6 and M7 | own-trunk |
| SLVT share | 25% | 0.7% | 0% | own-vt |
| static IR drop | 0.6% bank, 1.4% top | 0.22% | 1.26% | sign-off ir, `runs/top_ir.rst` |
| starting utilization of the bank | 52% | 52.0% | | bank floorplan check |
| top channels | 12 um | | at most 11.95 um | top floorplan check |
| keep-out, 45 x 45 um, M1 to M7 | no cell or shape | | none | top floorplan check |
| routing layers | M6 bank, M7 top | M6 | M7 | sign-off routing |
| lookup rate, sustained | 99% | | 99.99% | bench `workload` |
| fills that wait on a recall | under 1% | | 0.000% of 5,318 fills | bench `workload` |
| lookup latency, uncontended | 7 cycles | | at most 7 in `same_set` | bench |
| placed cells | plan 20,000 a bank, 14,000 top | 21,870 | 44,134 (26,068 synthesized) | sign-off placement, specification section Cell counts |
| DRC and LVS | no marker | pass | pass | sign-off drc, lvs |
| mutants, coverage | 85% / 70%, 90% | 29 of 30, 20 of 20; 98.8% lines | 28 of 30, 19 of 20; 98.4% lines | sign-off |

## Building

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The
protocol models need the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants at both levels through the sign-off command, the bank through global placement with its equivalence proof, floorplan and scan check and early sign-off, and the top's early sign-off on its netlist (about 11 minutes) |
| `make model` | the two protocol models (outside CI, about 10 minutes) |
| `make sim`, `make xcheck` | every bench run in the simulator, and the short four-state check that no control output is unknown after reset (the four-state runs of every bench run are in `tools/sim.mk`) |
| `make gds-bank views-bank` | the bank from RTL to GDS, LEF and a Liberty view for each corner |
| `make gds-top` | the top from RTL to GDS, with the bank's views |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, the hand-off and its checks |
| `make handoff` | the hand-off of both levels under `build/handoff`: routed database, GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode (`doc/integration.rst`, section Hand-off views) |
| `make check-handoff`, `make check-handoff-cases` | the LEF pins against the netlists and each Liberty view against its level's port timing, then each of these checks on its bad input in `tests/cases/` |
| `make cell-split` | the placed-cell split of each level's final layout |
| `make own-checks` | flat timing, flat clock skew and insertion, clock trunk share, SLVT share and the scan shift simulation |
| `make own-stitch-bad` | the join of the two levels' parasitics on the bad inputs in `tests/cases`, which must each stop it |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package and wrappers of SRAMs, clock gate and synchronizer), `bank/`, `top/` |
| `tb/` | the self-checking testbench and reference model; `tb/macros/` the SRAM simulation models; `tb/pending` every open sign-off item |
| `model/murphi/` | the message and pipeline protocol models |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | grade script, stage runner, and the layout stages of each level |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations and the specification's limits |
| `designs/` | the design descriptions the sign-off command reads |
| `scripts/` | the project's own checks |
| `runs/` | run table (`runs.csv`), run records, pictures and sign-off excerpts |
| `tests/cases/` | protocol-model counterexamples and bad inputs for the checks |
