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

Release 1.1.1 is signed off at both levels (tag `v1.1.1`). Release 1.2
reworks the physical flow for standard-cell area and power (section Release
1.2): the bank's cell area fell 7.8% and the top's 3.5%. Its release run,
`make -k signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
b2c84a3 beside the locked files, passed every check of both levels but the
goals, where the four area and power targets of release 1.2 are missed and
stand in `tb/pending`, and the top's levels check, which needs the bank's
run to pass. The verdict of both levels is therefore SIGNOFF FAIL, and
release 1.2 is not signed off. Of the project's own checks, the views
against flat timing fail at `SS_aged`, 11.2 ps apart against a limit of
10 ps (section Release 1.2); the others pass.

Release 1.1.1 kept the RTL, constraints
and flow of release 1.1 and gives the bench a test for each mutant survivor
of release 1.1. From a clean checkout of commit a49eef9, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the bank `tsf_bank` and the
top `torrent_sf`, with the lock check passing, and the layout figures are
those of release 1.1 (section Release 1.1.1). Every project check that the
sign-off command does not make passes (flat timing, flat clock skew and
insertion, the views against flat timing, clock trunk share, SLVT share,
scan shift).

The sustained lookup rate is 99.57% on the sign-off seed, and every one of
the nine seeds of the workload and the interleave run is at 99.57% or more
with a fill wait of 0.054% or less. The two mutant survivors that no port of
the top can show are kept in `tb/pending` with their proofs.

The table of section Targets and results comes from the release run of
release 1.2 (commit b2c84a3, `runs/release_*.txt`) and the project's own
checks of the same layouts, unless a row names another run. Later commits
change only records and documents.
Figures through the SRAMs rest on their typical-only timing views and are
estimates. What the sign-off's notes leave out of each passed check is in
the section What the sign-off leaves out.

## Release 1.2

Release 1.2 reworks the physical flow of both levels for standard-cell area
and power, on the RTL, bench, outlines and macro places of release 1.1.1.
Its RTL is that of commit 3652311, its bench that of 837a337. The figures
below come from the release run from a clean checkout of commit b2c84a3
(`runs/release_*.txt`), equal to those of the recording runs in the working
tree at e610689 (`runs/signoff_*.txt`), and from the layout runs in
`runs/release_1_2_layout.rst`. Later commits change only records and
documents. What the runs found and changed:

* The bank's functional mode holds `scan_en` low, as the top's does, in a
  second constraint file that synthesis does not read, so the bank's
  netlist stays that of release 1.1.1. Both levels free the enable only for
  the slew repair of its tree.
* Timing-driven placement keeps none of its own repair. It had buffered on
  rough wires and kept 568 um² in the bank, which no later stage took back.
* The bank's east band region is gone (placement before,
  `runs/bank_placement.png`, and after, `runs/bank_placement_1_2.png`), and
  the bank places at a density of 0.75 with placement seed 3.
* Setup repair gives spare slack to area, the bank's hold repair pads only
  the ends that miss its 10 ps margin, and the bank's clock leaves drive at
  most 30 pins.
* Scan stitching removes the buffers behind a scan output's tie, which
  placement no longer removed for it.

Each setting and margin is derived in the specification, section Layout
settings, and the bank's port budgets against what the top's side takes
in section Bank port budgets. Where the area and power of release 1.1.1
went is in `runs/area_power_baseline.rst`.

| figure | release 1.1.1 | release 1.2 | target of release 1.2 |
| --- | --- | --- | --- |
| bank cell area | 4,021.0 um² | 3,707.4 um² (-7.8%) | 3,619 um², missed |
| bank power | 41.91 mW | 41.93 mW | 39.8 mW, missed |
| top cell area (own cells) | 7,540.0 um² | 7,272.8 um² (-3.5%) | 6,786 um², missed |
| top power (all levels) | 192.71 mW | 192.26 mW | 183.1 mW, missed |
| bank placed cells (taps out) | 27,851 | 22,234 | |
| bank repeaters / hold cells / clock buffers | 8,363 / 2,147 / 518 | 3,726 / 846 / 621 | |
| top placed cells (taps out) | 45,759 | 44,974 | |
| top repeaters / hold cells / clock buffers | 13,446 / 1,510 / 1,227 | 12,742 / 1,566 / 1,103 | |
| bank setup at `SS_aged` / hold at FF | +62.7 / +10.7 ps | +52.1 / +7.4 ps | +20 / +5 ps |
| top setup at `SS_aged` / hold at FF | +53.8 / +8.9 ps | +44.9 / +9.5 ps | +20 / +5 ps |
| flat hold at FF | +8.9 ps | +7.4 ps | +5 ps |
| bank clock skew / insertion at `SS_aged` | 35.1 / 325.6 ps | 34.5 / 319.9 ps | 100 / 600 ps flat |
| top clock skew / insertion at `SS_aged` | 26.6 / 553.6 ps | 28.3 / 520.0 ps | |
| bank wire length | 228,966 um | 208,987 um | |
| top wire length | 531,126 um | 526,365 um | |

Power by group, in mW at the sign-off's power corner with the bench's
activity (the SRAMs with the power that the limits add to their Liberty
power):

| group | bank 1.1.1 | bank 1.2 | top's own cells 1.1.1 | top's own cells 1.2 |
| --- | --- | --- | --- | --- |
| clock network | 1.590 | 1.629 | 2.981 | 2.688 |
| registers | 2.207 | 2.219 | 3.242 | 3.233 |
| combinational logic | 0.537 | 0.569 | 0.737 | 0.800 |
| repeaters | 0.753 | 0.648 | 2.546 | 2.296 |
| hold cells | 0.067 | 0.035 | 0.096 | 0.067 |
| port buffers | 0.023 | 0.075 | 0.202 | 0.213 |
| SRAMs | 36.735 | 36.752 | 15.250 | 15.254 |

The power targets are out of the layout's reach: the bank's SRAMs take
36.75 of its 41.93 mW, their clock energy per edge and the limits' 1.5 mW
each, and all its standard cells 5.18 mW, of which the repeaters and hold
cells that the flow can take back are 0.68 mW. Five percent of the bank is
2.1 mW. The top's power counts the four banks' at their own figure. The
area targets were missed after the runs in `runs/release_1_2_layout.rst`:
the repair at its cause, power recovery by the repair's own power mode and
by giving spare slack to area, and the placement density and draw. The
bank's area moves by up to 150 um² between placement draws. The four
targets stay in `tb/pending` with their best figures.

The release run took 2 h 44 min. Every check of the sign-off command passed
at both levels but these:

| level | check | reason |
| --- | --- | --- |
| `tsf_bank` | goals `cell_area_um2`, `power_mw` | 3,707.4 um² and 41.93 mW against 3,619 um² and 39.8 mW, open in `tb/pending` |
| `torrent_sf` | goals `cell_area_um2`, `power_mw` | 7,272.8 um² and 192.26 mW against 6,786 um² and 183.1 mW, open in `tb/pending` |
| `torrent_sf` | levels | the bank's own run ends in FAIL on its goals |

Mutants and coverage are those of release 1.1.1 (bank 29 of 30 and 20 of
20, top 30 of 30 and 19 of 20). The project's own checks gave flat setup
+44.9 ps at `SS_aged` and hold +7.4 ps at FF, flat skew 64.3 ps and
insertion 537.7 ps at `SS_aged`, trunk shares of 92.5% and 95.1%, SLVT
8.6% and 0%, and every chain of both levels shifted as predicted. The
hand-off checks passed, every view arc within 3.07 ps of its session. The
check of the top's timing by the bank views against flat timing failed at
`SS_aged`: through the bank pins the views read setup 48.5 ps where flat
timing reads 59.7 ps, 11.2 ps apart against its limit of 10 ps (release
1.1.1: 4.5 ps). The worst such path runs from a response output of
`u_bank1` to `u_ingress.outstanding[5]`, so the bank's views give its
response outputs a later clock-to-output than flat timing. The views err on
the safe side there, and the cause was not traced.

Still open, and candidates for a later release:

| item | figure or reason |
| --- | --- |
| the bank views against flat timing | 11.2 ps at `SS_aged` through the bank's response outputs, over the check's 10 ps; the views were written on the layout tool's own extraction, and written again on sign-off's they agree within 0.7 ps (`runs/view_timing_1_2.rst`), which needs a new release run |
| bank SRAM clocks | the tag and age SRAMs draw their clock energy on every edge whatever `ce_in` says; gating their clocks in the RTL when no lookup or fill uses them is the largest power at stake (21.9 mW of Liberty power a bank) |
| synthesis of the bank with `scan_en` held | after release 1.2 the bank's synthesis holds the enable low; over four placement draws its cell area after the ECO moved by -60 to +64 um² against release 1.2's netlist, and neither sign-off nor the top ran on it (`runs/bank_synthesis_1_2.rst`) |
| the top's netlist | the top's synthesis times the bank pins by the bank's new views, so its netlist changed from 28,599 to 28,491 cells with the same RTL and script |
| bank port budgets | at `SS_aged` the top takes more than 50% of the period on eight of the eleven pin groups; the response, nomination and status groups would miss budgets derived with a 5% margin by 10 to 29 ps |
| the bank's south band | at a density of 0.75 the cells leave the band's southern half empty, which a smaller outline could give back |
| clock gates placed by their flip-flops | tried once and not kept: the tree builder moves the gates to their loads anyway, and the bank's tree grew by 16 buffers and 520 um of wire (`runs/bank_synthesis_1_2.rst`) |
| the top's views, hold of `hn_req_op[2:0]` | 5.04 to 5.05 ps from the session at SS and `SS_aged` on release 1.1.1's views, through a full adder's output-to-output arc that the view writer does not follow (`runs/top_view_timing.rst`); on release 1.2's views every arc lies within 3.07 ps |
| `rsp_seq[4]` of the bank | an output that the top never reads |

## Release 1.1.1

Release 1.1.1 is tagged `v1.1.1`. Its figures come from commit a49eef9, and
the commits after it add only records and documents. Its RTL, constraints,
flow and sign-off configurations are those of release 1.1, and a clean
checkout of a49eef9 built both levels with `make signoff
SIGNOFF_FLAGS=--release`. The new
phases of the bench and the mutant each one catches are in
`runs/release_1_1_1_bench.rst`, and the bench's fixed bounds with their
derivations in `runs/bench_bounds.rst`.

| item | release 1.1 | release 1.1.1 |
| --- | --- | --- |
| bank mutants, all / control | 26 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| top mutants, all / control | 27 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| bank coverage, lines / branches | 100%, 99.54% | 100%, 99.54% |
| top coverage, lines / branches | 99.59%, 98.67% | 99.72%, 98.84% |
| bank runs, cycles in all | 478,421 | 503,692 |

What is still open:

| item | reason |
| --- | --- |
| bank mutant 27 | changes only the bank's `rsp_seq[4]`, which the top never reads, so the bench, which drives the bank through the top, cannot see it (specification, section Mutations that no port shows) |
| top mutant 100 | the pool's grant request without its reset falls by the third edge of every core reset, so no port differs (same section) |
| `tsf_probe_scheduler.sv` line 409 | reachable with two banks refusing grant requests in the same cycle, and not reached; a 32-trial sweep did not hit it |
| six other unreached branches, the bank's high-water clamp among them | no input at the top's ports reaches them (`runs/bench_bounds.rst`, section Branches that no input reaches) |
| the top's RTL proof | 5 compare points rest on random cycles in the sign-off; `make miter-exhaust` on every value of their 34 inputs found no difference (`runs/release_1_1_1_signoff.rst`) |
| bench run time | 107 s (top) and 120 s (bank) noted by the sign-off with other jobs on the machine, against its advice of 40 s |

The items open in release 1.1 that this release does not touch remain: the
bank's setup at `SS_aged` (+62.7 ps against +82.7 ps in release 1.0), the
top's views at `SS_aged` (9.57 ps from the session, limit 10 ps) and the
reset run of the message model with one waiting grant.

### What the sign-off leaves out

The sign-off command reports each of these checks as passed and says in a
note what it did not judge (`runs/release_*.txt`).

| check | level | what the note leaves out |
| --- | --- | --- |
| RTL against the netlist (`rtl`) | top | 5 of 30,833 compare points, the bits of the recall tracker's remaining-target count (`u_tracker.s2_init_record[9:5]`), rest on 64 random runs of 20,000 cycles and are not proved; why, and the project's exhaustive run, in `runs/release_1_1_1_signoff.rst` |
| RTL against the netlist, netlist against the layout (`rtl`, `equiv`) | both | functional mode only, with `scan_en` held at 0 and the scan outputs not compared; the chains are checked by the project's scan shift simulation |
| DRC | both | the deck ran on 37 of the bank's 182 windows and 218 of the top's 1,089, and not on the rest; markers in the 10 (bank) and 14 (top) rules that the kit's own blocks also break are not judged; the SRAMs are black boxes |
| LVS | both | the kit has no LVS deck, so metal and vias are traced to the cells' pins and no device is extracted; the SRAMs are black boxes, and the top traces the banks to their pins and not inside |
| slack | both | paths through the SRAMs rest on their typical-only timing views; the top times the banks by their Liberty views, not flat (the project's flat timing covers that) |
| corners | both | one set of RC rules serves the slow and the fast corners |
| power, IR drop | both | glitch power is left out; SRAM power is what Liberty and the limits state; static IR with ideal supplies at the pins (bank) or the feed points (top) |
| crossings | both | structure only (Gray coding, pulse widths and data stability are left to the bench); the shift mode and the paths along the chains are not searched |
| routing | both | nets with a non-default rule are held to the LEF's spacing, not to the rule's |
| antenna | both | not applicable, because the kit has no antenna rules |
| electrical | both | fanout is not limited by Liberty or the SDC |
| mutants | top | 6 mutants set aside by rule and redrawn, without proof (each changes only a RAM's idle pins, unused reads or word order, or scan mode) |
| coverage | both | 3 points in constant functions or in code that constants switch off are not counted |
| bench | both | the runs take longer than the 40 s that the command advises for its netlist simulation and mutants |

## Release 1.1

Release 1.1 is commit 3652311, tagged `v1.1`. It takes 20 waiting grants and 24 pool entries a bank, 7-bit grant
tags and joined reads, by which a read that meets a recall of another core
is answered at once and completed after the recall (specification, sections
Reads that join a recall and Release 1.1 plan). The bank's outline grew to
129.33 x 134.19 um at 52% starting utilization, and the top to 326.16 um a
side. The run records are `runs/release_1_1_bench.rst` (bench, seeds, stalls,
mutants and coverage) and `runs/release_1_1_layout.rst` (outlines, floorplan,
slacks, cells).

What is open or weaker than release 1.0:

| item | release 1.0 | release 1.1 | reason |
| --- | --- | --- | --- |
| bank mutants, all / control | 29 of 30, 20 of 20 | 26 of 30, 19 of 20 | the new logic moved the draw; survivors 14, 19, 24, 27 and 103 are listed in `tb/pending`, and the locked bench gets no new test in this release |
| top mutants, all / control | 30 of 30, 19 of 20 | 27 of 30, 18 of 20 | survivors 7, 8, 30, 98 and 100 listed in `tb/pending` |
| bank setup at `SS_aged` | +82.7 ps | +62.7 ps | the worst sign-off paths are now the scan enable's into the park slots, and the paths were not compared one by one with release 1.0's; flat setup rose from +30.1 to +66.8 ps |
| top views against the session at `SS_aged` | 6.04 ps | 9.57 ps | within the 10 ps limit of the hand-off check, on a clock-to-output arc |
| reset run of the message model | two waiting grants | one waiting grant | two ran past the 300 s limit (specification, section Protocol models) |

## Release 1.0

Release 1.0 is commit 204d88c, tagged `v1.0`. Its RTL, constraints, flow and
sign-off configurations are those of commit 9d28ebd. A clean checkout of
9d28ebd, with an empty build folder, built both levels to GDS with
`make signoff` and ran the whole sign-off of each, the own checks and the
hand-off; then `signoff run signoff/NAME.toml --release` ran at both levels
on the same builds. Commit 204d88c adds the run records and has the hand-off
take the top's views from its ECO database, and `make handoff
check-handoff` was repeated there on the same builds (`runs/closure.rst`).
To rebuild it, check out `v1.0` into a fresh folder with an empty build
folder and run `make signoff`.

The release holds the RTL, the testbench and its SRAM models, the protocol
models, the constraints, the flow of both levels with its ECO stages, the
sign-off configurations with the locked limits, the project's own checks and
the hand-off flow.

Release 1.0 was not signed off. The bank gave SIGNOFF PASS in both its plain
and its release run. The top gave SIGNOFF OPEN and failed its release run on
the sustained lookup rate (98.99% against 99%), which release 1.1 closes.

## Targets and results

| target | limit | bank | top | source |
| --- | --- | --- | --- | --- |
| setup at `SS_aged`, 5% OCV and aging, 35 ps uncertainty | +20 ps or more | +52.1 ps | +44.9 ps (banks by their views) | sign-off slack |
| hold at SS and FF, fresh and aged, 10 ps uncertainty | +5 ps or more | +7.4 ps | +9.5 ps | sign-off slack |
| setup and hold flat across both levels | +20 / +5 ps or more | | setup +44.9 ps at `SS_aged`, hold +7.4 ps at `FF` | own-flat |
| the top's timing by the bank views against flat, through bank pins | 10 ps | | setup -11.2 / -4.1 ps (missed at `SS_aged`), hold +5.8 / +1.5 ps at `SS_aged` / `FF_aged`; setup -0.7 / -0.1 ps, hold -0.3 / +0.0 ps on views written on sign-off's extraction (`runs/view_timing_1_2.rst`) | own-views |
| max transition, data / clock | 110 / 60 ps | met | met | sign-off electrical |
| clock skew, flat | 100 ps | 34.5 ps in the bank | 64.3 ps over both levels at `SS_aged` | sign-off clocks, own-clock |
| insertion delay, flat | 600 ps | 320 ps in the bank | 537.7 ps at `SS_aged` | sign-off clocks, own-clock |
| non-leaf clock wire on the trunk layers | 90% | 92.5% on M5 and M6 | 95.1% on M6 and M7 | own-trunk |
| SLVT share | 25% | 8.6% | 0% | own-vt |
| static IR drop | 0.6% bank, 1.4% top | 0.20% | 0.81% | sign-off ir, on the chip's feed points |
| supplies of the top | M7 at most | | M1 to M7, pins on the M7 straps | sign-off grid, routing |
| die area | 17,600 um², 108,900 um² | 17,355 um² | 106,380 um² | sign-off goals |
| standard-cell area, release 1.2 | 3,619 um², 6,786 um² | 3,707.4 um², missed | 7,272.8 um², missed | sign-off goals, open in `tb/pending` |
| power, release 1.2 | 39.8 mW, 183.1 mW | 41.93 mW, missed | 192.26 mW, missed | sign-off goals, open in `tb/pending` |
| starting utilization of the bank | 52% | 52.0% | | bank floorplan check |
| top channels | 12 um | | 11.76 um at most (beside the dirty buffer's SRAMs) | top floorplan check |
| keep-out, 45 x 45 um, M1 to M7 | no cell or shape | | none | top floorplan check |
| routing layers | M6 bank, M7 top | M6 | M7 | sign-off routing |
| lookup rate, sustained | 99% | | 99.57%; 99.57 to 99.98% on seeds 1 to 9 | bench `workload`, sign-off goals, `make sim-seeds` |
| lookup rate with home nodes interleaved on `addr[10:6]` | 99% | | 99.98%; 99.74 to 100.00% on seeds 1 to 9 | bench `interleave`, sign-off goals, `make sim-seeds` |
| fills that wait on a recall | under 1% | | 0.038% of 5,323 fills; at most 0.054% on any seed | bench `workload`, sign-off goals |
| lookup latency, uncontended | 7 cycles | | at most 7 on every such lookup of every run | bench |
| update hand-over, once | second lookup behind a handed-over slot waits one cycle | | the bench's check passes in every bank | bench `same_set` |
| cells | ceiling 52,000 top; plan 20,000 a bank | 24,522 placed, 16,768 synthesized | 48,895 placed, 28,491 synthesized | sign-off placement and size, `make cell-split` |
| DRC and LVS | no marker | pass | pass | sign-off drc, lvs |
| mutants, coverage | 85% / 70%, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.5% | 30 of 30, 19 of 20; lines 99.7%, branches 98.8% | sign-off mutants, coverage |
| protocol models | no error, each under 5 minutes | | every configuration, 617 s in all (`make -j2 model`) | `make model` |

## Building

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The
protocol models need the Debian package `rumur`.

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command: bench and mutants at both levels through the sign-off command, the bank through global placement with its equivalence proof, floorplan and scan check and early sign-off, and the top's early sign-off on its netlist, the top's function checks in a lane of their own | 11 to 17 minutes |
| `make model` | the two protocol models (outside CI) | 11 minutes with `-j2` |
| `make sim`, `make xcheck` | every bench run in the simulator, and the short four-state check that no control output is unknown after reset (the four-state runs of every bench run are in `tools/sim.mk`) | 1 minute |
| `make ack-gap-fault`, `make xcheck-fault` | the bench's check of back-invalidations after an acknowledgement, and the four-state check, each on its bad input, which it must report | 3 minutes |
| `make size-fault` | the bench's size rules, each on a package with one size broken, which the bench must report | 6 minutes |
| `make sim-seeds` | the workload and interleave runs on seeds 1 to 9, each held to the lookup rate and fill-wait goals; all 18 pass | 8 minutes |
| `scripts/lookup_stalls.py`, `scripts/size_candidates.sh OUT G:P:W ...` | the workload and interleave runs on seeds 1 to 9 with the stall monitor bound in, at the package's sizes or at candidate sizes (`runs/lookup_stalls.rst`) | 4 minutes a candidate |
| `tools/size_synthesis.sh`, `tools/compare_rtl.py` | synthesis of both levels at candidate sizes, and the netlists of an RTL change against a reference commit (`tools/README.rst`) | minutes |
| `make gds-bank views-bank` | the bank from RTL to GDS, LEF and a Liberty view and SPEF for each corner | 3 minutes |
| `make gds-top` | the top from RTL to GDS through its ECO stage, with the bank's views | 4 minutes |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, the hand-off and its checks (`SIGNOFF_FLAGS=--release` for a release, `--record` after a change that moves the recorded figures) | 60 minutes for release 1.0; 2 h 41 min for release 1.1, 3 h 1 min for release 1.1.1 and 2 h 44 min for release 1.2 (with `-k`, since its goals fail), each with other runs on the machine |
| `make handoff` | the hand-off of both levels under `build/handoff`: routed database, GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode (`doc/integration.rst`, section Hand-off views) | 4 minutes |
| `make check-handoff`, `make check-handoff-cases` | the LEF pins against the netlists and each Liberty view against its level's port timing, then each of these checks on its bad input in `tests/cases/` | 3 minutes |
| `make cell-split` | the placed cells and their area by class after every stage of each level, and the sign-off's power by group (`CENSUS_FROM` points it at another build) | seconds |
| `make repeater-census`, `make repeater-timing`, `make cell-density`, `make census-bad` | the repeaters and hold cells by net class and stage, a timed sample of each class, their density pictures, and each of these on bad inputs (`runs/area_power_baseline.rst`) | minutes |
| `make port-budgets`, `make port-budgets-bad` | the share of the period that the top takes at each bank pin, and the check on bad inputs (`runs/bank_port_budgets.rst`) | minutes |
| `make own-checks` | flat timing, flat clock skew and insertion, the views against flat timing, clock trunk share, SLVT share and the scan shift simulation | 10 minutes |
| `make own-stitch-bad`, `make own-views-bad` | the join of the two levels' parasitics, the views' agreement with flat timing, and the views' extraction against the flat session's, on bad inputs, which must each fail | seconds |
| `make miter-exhaust`, `make miter-exhaust-bad` | every value of the inputs of the compare points that the top's RTL proof leaves undecided, on the miter of the last top sign-off run, and the script on a bad miter | 18 minutes |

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
