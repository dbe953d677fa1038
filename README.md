# Torrent-SF

Torrent-SF is the snoop filter of one home node in a 32-core server processor.
It tracks 8,192 lines of the private caches in four banks of 256 sets and
eight ways, answers one home-node lookup per cycle, and back-invalidates
victims in probe slots that demand probes leave idle, so that fills rarely
wait on a recall. The home node acknowledges each read's grant, and a line
that awaits its acknowledgement is never recalled. It is built on ASAP7 at
900 MHz as two levels: the bank partition `tsf_bank` (nine SRAMs, placed four
times) and the top `torrent_sf` (the banks, the probe slot scheduler, the
recall tracker, the dirty recall buffer, the writeback port and the AHB-Lite
registers, with three SRAMs).

![The routed top](runs/top_layout.png)

The specification, the interface, the integration notes and the design
review are in `doc/`. Run records are in `runs/`.

## Status

The bank `tsf_bank` gives SIGNOFF PASS. The top `torrent_sf` is not signed
off, so the design as a whole is not signed off. The top's whole sign-off run
passes every check but one goal: the workload run's sustained lookup rate is
98.99% against 99%. Three different attempts at the grant acknowledgement's
capacity missed it, and it stays open in `tb/pending` with its best figure
and what limits it. Every project check that the sign-off command does not
make passes (flat timing, flat clock skew and insertion, the views against
flat timing, clock trunk share, SLVT share, scan shift).

The second review's cases 2 and 6 and the findings B1 and B2 are closed
(design review, sections Second review and RTL and testbench findings), and
so are the acknowledgement review's cases A1 to A12. Mutant survivors that the
bench cannot see at the ports are listed in `tb/pending` with the reason.

Figures below come from `make signoff` on a clean checkout of commit be18d6b
(`runs/closure.rst`, section Second closure run; `runs/signoff_*.txt`,
`runs/signoff.csv`), which repeated every figure of the run on 9d28ebd except
the top's mutants, and the project's own checks of the same layouts
(`runs/own_checks.rst`), unless a row names another run. Figures through
the SRAMs rest on their typical-only timing views and are estimates.

## Release 1.0

Release 1.0 is commit 204d88c, tagged `v1.0`. Its RTL, constraints, flow and
sign-off configurations are those of commit 9d28ebd. A clean checkout of
9d28ebd, with an empty build folder, built both levels to GDS with
`make signoff` and ran the whole sign-off of each, the own checks and the
hand-off; then `signoff run signoff/NAME.toml --release` ran at both levels
on the same builds. Commit 204d88c adds the run records and has the hand-off
take the top's views from its ECO database, and `make handoff
check-handoff` was repeated there on the same builds (`runs/closure.rst`).

The release holds the RTL, the testbench and its SRAM models, the protocol
models, the constraints, the flow of both levels with its ECO stages, the
sign-off configurations with the locked limits, the project's own checks and
the hand-off flow (`make handoff`: routed databases, GDS with the banks
merged, LEF with the keep-out open and the M7 supply pins, Liberty and SPEF
at five corners, netlists with scan, a stand-alone SDC a mode, and the grade
script, described in the integration notes).

The design is not signed off. The bank gives SIGNOFF PASS in both its plain
and its release run. The top gives SIGNOFF OPEN in its plain run and fails its
release run on the one open item, which a release does not allow:

| open item | figure | limit | reason |
| --- | --- | --- | --- |
| sustained lookup rate (`torrent_sf:goals:bench_lookup_rate_pct`) | 98.99% | 99% | three attempts at the grant acknowledgement's capacity missed it (`runs/closure.rst`) |
| mutant survivors the bench cannot see at the ports | bank 27, top 96 | caught share met | listed in `tb/pending` with the reason; bank 96 is caught since the bench measures the grant hold-off (`runs/bench_sizes.rst`) |

## Release 1.1 (in progress)

Release 1.1 aims to close the one open item of release 1.0: a sustained
lookup rate of at least 99% on every one of nine seeds of both the workload
and the interleave run, with a fill wait under 1%, and then both levels
signed off with every target met. Its first part has landed: the run record
of the lookup stalls (`runs/lookup_stalls.rst`) gives why lookups stall, the
specification's section Release 1.1 plan gives the candidate sizes with
their rates per seed and areas and the plan (20 waiting grants and 24 pool
entries a bank, 7-bit grant tags, and joined reads for a read that meets a
recall in flight), and the design review has its rows (section Release 1.1
review). The RTL and the bench take every size from the design's package,
and the bench holds the tests that the plan needs (`runs/bench_sizes.rst`):
a reference model of joined reads and their directed tests, which run where
the package sets `JOINED_READS`, the acknowledgement range test and the
nine-seed runs. The tests that must fail on release 1.0's RTL are listed in
`tb/pending` with their failing lines. The RTL on main keeps the function
and the sizes of release 1.0, and the figures below are release 1.0's.

## Targets and results

| target | limit | bank | top | source |
| --- | --- | --- | --- | --- |
| setup at `SS_aged`, 5% OCV and aging, 35 ps uncertainty | 0 ps or more | +82.7 ps | +25.1 ps (banks by their views) | sign-off slack |
| hold at SS and FF, fresh and aged, 10 ps uncertainty | 0 ps or more | +12.4 ps | +6.1 ps | sign-off slack |
| setup and hold flat across both levels | 0 ps or more | | setup +30.1 ps at `SS_aged`, hold +6.1 ps at `FF` | own-flat |
| the top's timing by the bank views against flat, through bank pins | 10 ps | | setup -5.0 / -1.6 ps, hold +6.2 / +2.6 ps at `SS_aged` / `FF_aged` | own-views, `runs/bank_views_wires.rst` |
| max transition, data / clock | 110 / 60 ps | met (worst data 95.6 ps) | met (worst data 82.5 ps) | sign-off electrical |
| clock skew, flat | 100 ps | 30 ps in the bank | 62.7 ps over both levels at `SS_aged` | own-clock |
| insertion delay, flat | 600 ps | 318 ps in the bank | 572.5 ps at `SS_aged` | own-clock |
| non-leaf clock wire on the trunk layers | 90% | 95.3% on M5 and M6 | 95.9% on M6 and M7 | own-trunk |
| SLVT share | 25% | 1.6% | 0% | own-vt |
| static IR drop | 0.6% bank, 1.4% top | 0.22% | 0.75% | sign-off ir, `runs/top_grid_m7.rst` |
| supplies of the top | M7 at most | | M1 to M7, pins on the M7 straps | sign-off grid, routing |
| die area | 16,500 um², 98,000 um² | 16,456 um² | 97,925 um² | sign-off goals |
| starting utilization of the bank | 52% | 52.0% | | bank floorplan check |
| top channels | 12 um | | 11.4 um | top floorplan check |
| keep-out, 45 x 45 um, M1 to M7 | no cell or shape | | none | top floorplan check |
| routing layers | M6 bank, M7 top | M6 | M7 | sign-off routing |
| lookup rate, sustained | 99% | | 98.99% (miss, listed) | bench `workload`, sign-off goals |
| lookup rate with home nodes interleaved on `addr[10:6]` | 99% | | 99.09% | bench `interleave` |
| fills that wait on a recall | under 1% | | 0.037% of 5,474 fills | bench `workload` |
| lookup latency, uncontended | 7 cycles | | at most 7 on every such lookup of every run | bench |
| update hand-over, once | second lookup behind a handed-over slot waits one cycle | | 7, 7, 8 at gap 4 in every bank | bench `same_set` |
| cells | ceiling 52,000 top; plan 20,000 a bank | 21,881 placed, 13,776 synthesized | 44,933 placed, 27,560 synthesized | sign-off placement and size, specification section Cell counts |
| DRC and LVS | no marker | pass | pass | sign-off drc, lvs |
| mutants, coverage | 85% / 70%, 90% | 29 of 30, 19 of 20 (1 equivalent); lines 100%, branches 99.0% | 30 of 30, 19 of 20 (1 equivalent); lines 99.6%, branches 98.3% | sign-off mutants, coverage |
| protocol models | no error, each under 5 minutes | | every configuration, 727 s in all | `make model` |

## Building

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The
protocol models need the Debian package `rumur`.

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command: bench and mutants at both levels through the sign-off command, the bank through global placement with its equivalence proof, floorplan and scan check and early sign-off, and the top's early sign-off on its netlist, the top's function checks in a lane of their own | 11 minutes |
| `make model` | the two protocol models (outside CI) | 12 minutes |
| `make sim`, `make xcheck` | every bench run in the simulator, and the short four-state check that no control output is unknown after reset (the four-state runs of every bench run are in `tools/sim.mk`) | 1 minute |
| `make ack-gap-fault`, `make xcheck-fault` | the bench's check of back-invalidations after an acknowledgement, and the four-state check, each on its bad input, which it must report | 3 minutes |
| `make size-fault` | the bench's size rules, each on a package with one size broken, which the bench must report | 6 minutes |
| `make sim-seeds` | the workload and interleave runs on seeds 1 to 9, each held to the lookup rate and fill-wait goals; at release 1.0's sizes 7 of the 18 pass, as `tb/pending` lists | 8 minutes |
| `scripts/lookup_stalls.py`, `scripts/size_candidates.sh OUT G:P:W ...` | the workload and interleave runs on seeds 1 to 9 with the stall monitor bound in, at the package's sizes or at candidate sizes (`runs/lookup_stalls.rst`) | 4 minutes a candidate |
| `tools/size_synthesis.sh`, `tools/compare_rtl.py` | synthesis of both levels at candidate sizes, and the netlists of an RTL change against a reference commit (`tools/README.rst`) | minutes |
| `make gds-bank views-bank` | the bank from RTL to GDS, LEF and a Liberty view and SPEF for each corner | 3 minutes |
| `make gds-top` | the top from RTL to GDS through its ECO stage, with the bank's views | 4 minutes |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, the hand-off and its checks (`SIGNOFF_FLAGS=--release` for a release, `--record` after a change that moves the recorded figures) | 60 minutes |
| `make handoff` | the hand-off of both levels under `build/handoff`: routed database, GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode (`doc/integration.rst`, section Hand-off views) | 4 minutes |
| `make check-handoff`, `make check-handoff-cases` | the LEF pins against the netlists and each Liberty view against its level's port timing, then each of these checks on its bad input in `tests/cases/` | 3 minutes |
| `make cell-split` | the placed-cell split of each level's final layout | seconds |
| `make own-checks` | flat timing, flat clock skew and insertion, the views against flat timing, clock trunk share, SLVT share and the scan shift simulation | 10 minutes |
| `make own-stitch-bad`, `make own-views-bad` | the join of the two levels' parasitics, and the views' agreement with flat timing, on bad inputs, which must each fail | seconds |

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
