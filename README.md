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

The present design is release 1.2 with three repairs of its top RTL
(section Release 1.2 repairs) and a new clock network of the top (sections
Top clock spine and Trunk transitions). The bank's run is `make -k
signoff-bank SIGNOFF_FLAGS=--record` on the inputs of the repairs (3bde203),
repeated on this machine with the same figures. The top's run is `make -k
signoff-top SIGNOFF_FLAGS=--record` from a clean checkout of 2e7c20a beside
the locked files, with the project's own checks beside it and the hand-off
after it; its build kept the bank's layout and run and the top's stages up to
placement, whose inputs are unchanged. Both end in SIGNOFF OPEN: the bank on
its cell area goal alone (3,692.9 um² against 3,619), and the top on its cell
area goal (7,311.2 um² against 6,786) and on its levels check, which takes
only a bank run that passes. Every other check of both runs passes, the power
goals are met (bank 36.54 mW, top 165.74 mW), and the top's hold is +5.8 ps
at FF. The open rows are in `tb/pending` with their figures. Release 1.1.1
(tag `v1.1.1`) remains the last release with SIGNOFF PASS under `--release`
at both levels (section Release 1.1.1).

The project's own checks all pass, the flat clock insertion at `SS_aged`
included (525.5 ps against 600 ps) and the clock transition of 60 ps at
every clock pin of both levels (at most 58.3 ps, in the bank's own tree), as
do the hand-off checks (`runs/trunk_transitions_handoff.txt`).

The sustained lookup rate is 100.00% on the sign-off seed, and on seeds 1
to 9 the workload's lowest is 99.58% and the interleave run's 99.79%, with
a fill wait of 0.038% or less. The two mutant survivors that no port of the
top can show are kept in `tb/pending` with their proofs.

The table of section Targets and results comes from these runs
(`runs/repairs_tsf_bank.txt` for the bank, `runs/trunk_transitions_*.txt`
for the top), unless a row names another run. Figures through the SRAMs
rest on their typical-only timing views and are estimates. What the
sign-off's notes leave out of each passed check is in the section What the
sign-off leaves out.

## Trunk transitions

Every pin of the top's clock trunk stays under the clock transition of
60 ps: the trunk has a repeater on every leg longer than 90 um, a buffer
amid each side's two bank pins and LVT buffers (`flow/top/cts.tcl`;
specification, section Floorplan; `runs/trunk_transitions.rst`). The
sign-off's electrical check holds every pin to the data paths' limit of
110 ps, and the timer of the project's flat timing leaves the constraints'
clock-path limit (`set_max_transition -clock_path 60`) out of its report.
The flat sessions of the own checks therefore hold every pin that a clock
reaches to 60 ps themselves (`runs/own_checks.rst`), and the top's flow
stops at its ECO stage on any pin over a slew, capacitance or fanout limit,
which the layout tool reads with the clock-path limit. The ECO stage
repairs setup to 25 ps. The RTL and the bank's layout are those of the
repairs.

| figure | clock spine (0411bfb) | with the repeated trunk (2e7c20a) |
| --- | --- | --- |
| trunk pins over 60 ps at `SS_aged` | 6, up to 89.7 ps (layout tool's extraction) | none, at most 46.4 ps (sign-off's parasitics) |
| largest clock transition, both levels, `SS_aged` | | 58.3 ps, in the bank's own tree |
| flat clock insertion at `SS_aged` / SS | 528.9 / 499.4 ps | 525.5 / 496.5 ps |
| flat clock skew at `SS_aged` | 58.8 ps | 61.8 ps |
| top setup at `SS_aged` / hold | +41.8 / +6.5 ps | +34.3 / +5.8 ps |
| flat setup / hold, worst corner | +42.2 / +6.5 ps | +37.8 / +5.8 ps |
| top cell area | 7,340.7 um² | 7,311.2 um² |
| top power (all levels) | 165.77 mW | 165.74 mW |
| top placed cells | 45,420 | 45,572 |
| top wire length | 523,738 um | 523,948 um |

## Top clock spine

The flat clock insertion at `SS_aged` was 631.8 ps in the repairs' run,
against 600 ps. The tree builder reached the four bank clock pins through
the middle of the die, about 290 ps late at `SS_aged`, and balanced the
top's registers to the banks' latest registers, some 340 ps behind those
pins. The top's clock now has a trunk of its own from the root buffer to a
buffer at each bank pin, the tree builder builds the tree of the top's own
sinks alone, and buffers between the root and that tree delay it until the
top's registers are clocked on average with the banks' latest registers
(`flow/top/cts.tcl`; specification, section Floorplan;
`runs/top_clock_spine.rst`). The RTL and the bank's layout did not change,
and the top was laid out again from its tree stage. No ECO or metal-change
script was written for it.

| figure | repairs' run (3bde203) | with the clock spine (0411bfb) |
| --- | --- | --- |
| flat clock insertion at `SS_aged` / SS | 631.8 / 597.5 ps, missed | 528.9 / 499.4 ps |
| flat clock skew at `SS_aged` | 70.7 ps | 58.8 ps |
| top setup at `SS_aged` / hold | +25.0 / +6.5 ps | +41.8 / +6.5 ps |
| flat setup / hold, worst corner | +25.0 / +6.5 ps | +42.2 / +6.5 ps |
| top cell area | 7,375.6 um² | 7,340.7 um² |
| top power (all levels) | 165.96 mW | 165.77 mW |
| trunk share on M6 and M7 | 94.6% | 94.9% |
| top placed cells, clock / hold buffers | 46,469; 1,176 / 2,697 | 45,420; 1,129 / 1,702 |
| top wire length | 534,430 um | 523,738 um |

## Release 1.2 repairs

Three faults of the top's RTL of release 1.2 were mended, each with a bench
test that fails on the RTL of release 1.2 and passes on the repaired RTL
(`runs/release_1_2_repairs.rst`). The bank's RTL and layout did not change,
and the top was laid out again from synthesis.

| fault | repair | bench |
| --- | --- | --- |
| a read that joined a recall waited for `hn_cmp` as long as demand probes kept coming | a recall that demand probes hold back for 256 counted cycles lowers `hn_req_ready` until its last flit has left (specification, section Probe slot scheduler) | `hot_sets`, last phase |
| a snoop or dirty-buffer reserve written at or above what the mesh or the buffer offers stranded a granted recall | the reserves hold back grant requests only (interface, section Registers) | `dirty_stall`, last phases |
| an AHB read that met the start of a core reset could end OKAY with 0 | the crossing's acknowledge and read data stay through a core reset until the request falls | `ahb_limits` |

CI now runs the sign-off's coverage check at both levels with the bench and
mutants. The specification and the interface also state eight points that
they left open: the uncontended lookup's third condition, the sustained
workload's request mix, the lowest-numbered free way, the ages on hits,
writes to read-only registers and unused bits, the order window's count,
the snapshot after a reset and STATUS bit 0.

| figure | release 1.2 | release 1.2 with the repairs |
| --- | --- | --- |
| top cell area | 7,441.1 um² | 7,375.6 um² |
| top power (all levels) | 166.38 mW | 165.96 mW |
| bank power | 36.62 mW | 36.54 mW |
| top setup at `SS_aged` / hold | +42.7 / +3.0 ps | +25.0 / +6.5 ps |
| flat hold, worst corner | -16.5 ps at SS | +6.5 ps at FF |
| flat clock insertion at `SS_aged` | 628.9 ps | 631.8 ps, missed |
| top synthesized / placed cells | 29,719 / 43,127 | 28,864 / 46,469 |
| top wire length | 523,079 um | 534,430 um |
| lookup rate, workload / interleave, sign-off seed | 99.57% / 99.98% | 100.00% / 99.79% |
| top coverage, lines / branches | 99.7% / 98.8% | 99.7% / 98.9% |

The bank's power moves with the bench's workload run, whose traffic the
repaired scheduler changes; its layout is the same.

## Release 1.2

Release 1.2 is tagged `v1.2` on commit 5ecc1b5. It cuts standard-cell area
and power in two parts: the physical flow (part 1, on the RTL of release
1.1.1) and then the RTL, the bank's synthesis and constraints and the bank's
timing views (part 2). Its bench is that of 837a337, locked. The figures
come from `make -k signoff SIGNOFF_FLAGS=--record` from a clean checkout of
85acc32 beside the locked files (the top's run, the project's own checks
and the hand-off), with the bank's run repeated at 5ecc1b5, which changes
only the bank's floorplan check script (`runs/release_1_2_rtl.rst` says why).
The lines of the runs are in `runs/release_*.txt`. The commits up to
9109225 change only the equivalence path of CI, records and documents, and
the later ones are the repairs of section Release 1.2 repairs. The figures
and open items of this section are those of release 1.2's own run.

Both levels end in SIGNOFF OPEN. The bank is open on its cell area goal
alone, and the top on its cell area goal and on its levels check, which
takes only a bank run that passes. Both power goals are met. Release 1.1.1
remains the last release with SIGNOFF PASS under `--release`.

Part 2 changed:

* Every SRAM takes its clock through the project's clock gate in its
  wrapper (specification, section Memories). The age macro and the top's
  three macros are gated by their own `ce`, and a tag way by `ce | !we`, so
  that a way stops in the write cycles of another way. Gating a tag way by
  `ce` alone failed the bench's `parity` run, whose soft-error model flips
  a bit at the macro's falling clock edge, and the bench is locked
  (`runs/sram_clock_gating.rst`, review cases G1 to G5). The bank's power
  fell from 41.93 to 36.62 mW and the top's from 192.26 to 166.38 mW.
* The bank's timing views rest on the same extraction as sign-off. The
  layout tool's own extraction gave the bank 8.6% more wire capacitance,
  which made the views read the response outputs up to 15 ps late at
  `SS_aged` (`runs/view_timing_1_2.rst`).
* The bank's constraints give each port group the budget that the top's
  side leaves it (specification, section Bank port budgets), and the
  sign-off holds the bank to them. The response and status registers are
  placed under their pins (`runs/bank_port_budgets_1_2.rst`).
* The bank is synthesized with `scan_en` held low, as its layout and
  sign-off hold it (`runs/bank_synthesis_1_2.rst`).
* The bank's outline is held at the width of release 1.1 whatever the
  netlist's area.

Part 1 changed the flow only (`runs/release_1_2_layout.rst`): timing-driven
placement keeps none of its own repair, the bank's east band region is gone
(`runs/bank_placement_1_2.png`), the bank places at a density of 0.75 with
seed 3, setup repair gives spare slack to area, the bank's hold repair pads
only the ends that miss its margin, its clock leaves drive at most 30 pins,
scan stitching removes the buffers behind a scan output's tie, and the
bank's functional mode holds `scan_en` low. Each setting is derived in the
specification, section Layout settings. Where the area and power of release
1.1.1 went is in `runs/area_power_baseline.rst`. The bank's placement in
release 1.2 is `runs/bank_placement_1_2_gates.png`.

| figure | release 1.1.1 | release 1.2 part 1 | release 1.2 | target of release 1.2 |
| --- | --- | --- | --- | --- |
| bank cell area | 4,021.0 um² | 3,707.4 um² | 3,692.9 um² (-8.2%) | 3,619 um², missed |
| bank power | 41.91 mW | 41.93 mW | 36.62 mW (-12.6%) | 39.8 mW, met |
| bank power in its SRAMs / standard cells | 36.74 / 5.18 mW | 36.75 / 5.18 mW | 31.66 / 4.97 mW | |
| top cell area (own cells) | 7,540.0 um² | 7,272.8 um² | 7,441.1 um² (-1.3%) | 6,786 um², missed |
| top power (all levels) | 192.71 mW | 192.26 mW | 166.38 mW (-13.7%) | 183.1 mW, met |
| top power in SRAMs and banks / own cells | 182.90 / 9.81 mW | 182.96 / 9.30 mW | 156.80 / 9.58 mW | |
| bank placed cells (taps out) | 27,851 | 22,234 | 22,000 | |
| top placed cells (taps out) | 45,759 | 44,974 | 43,127 | |
| bank setup at `SS_aged` / hold | +62.7 / +10.7 ps | +52.1 / +7.4 ps | +55.3 / +8.1 ps | +20 / +5 ps |
| top setup at `SS_aged` / hold | +53.8 / +8.9 ps | +44.9 / +9.5 ps | +42.7 / +3.0 ps | +20 / +5 ps, hold missed |
| bank wire length | 228,966 um | 208,987 um | 208,078 um | |
| top wire length | 531,126 um | 526,365 um | 523,079 um | |
| synthesized cells, bank / top | 16,768 / 28,599 | 16,768 / 28,491 | 16,667 / 29,719 | |

The SRAM power of each level is what the SRAMs' Liberty gives at the
workload's clock activity plus the 1.5 mW a macro (3.0 mW for a
`fakeram7_64x256`) that the limits add, and at the top the four banks at
their own run's figure. On the sign-off's workload (`runs/sram_access.rst`,
bank 0 and the top, whole run):

| macro | read | write | idle | clock stops in |
| --- | --- | --- | --- | --- |
| tag way (each of 8) | 42.2% | 2.4 to 4.4% | 53.3 to 55.4% | the 19 to 21% of cycles that write another way |
| age | 42.2% | 23.7% | 34.1% | every idle cycle |
| recall tracker | 39.5% | 18.0% | 42.5% | every idle cycle |
| dirty buffer beat 0 and beat 1 | 9.7% | 9.7% | 80.6% | every idle cycle |

A tag way's reads are lookups (23.4% of cycles) and victim scanner reads
(18.9%). The scanner reads in 47 to 49% of the cycles that lookups and
writes leave free, not in most of them, so its reads were left as they are.
Only 7.6 to 9.4% of its reads nominate a way that the pool takes.

The release run's checks, besides the open goals:

| level | check | result |
| --- | --- | --- |
| `tsf_bank` | goals | cell area 3,692.9 um² against 3,619 um², open in `tb/pending`; power 36.62 mW and die area met |
| `torrent_sf` | goals | cell area 7,441.1 um² against 6,786 um², open in `tb/pending`; power 166.38 mW, die area and the bench goals met |
| `torrent_sf` | levels | the bank's run is open, not passed, open in `tb/pending` |
| both | mutants | bank 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20, the survivors of release 1.1.1 |
| both | coverage | bank lines 100%, branches 99.5%; top lines 99.7%, branches 98.8% |
| both | DRC, LVS, IR | pass; IR drop 0.19% in the bank and 0.71% at the top |

The project's own checks, on the same layouts (`runs/release_handoff.txt`):
the views against flat timing agree within 0.8 ps at `SS_aged` and
`FF_aged`, the trunk shares are 90.3% (bank) and 94.0% (top), SLVT 7.5% and
0%, and every chain of both levels shifts as predicted. The hand-off checks
pass, every view arc within 0.87 ps of its session in the bank and 3.87 ps
at the top. Two own checks fail:

| check | figure | limit |
| --- | --- | --- |
| flat hold, every corner and both modes | -16.5 ps at SS, -8.8 ps at FF, from the top's input `hn_req_valid` to `u_ingress.probing[0][5]` | +5 ps |
| flat clock insertion at `SS_aged` | 628.9 ps (skew 94.5 ps), latest at `u_order_window` | 600 ps |

Both come from the top's clock tree, which reaches the order window and the
ingress 60 to 90 ps later than in part 1 (flat insertion at `SS` 595.3 ps
against 508.4 ps). The top's sign-off times the same input path against
its own mean arrival and reads +13.8 ps at SS, while flat timing counts from
the mean of all 29,380 registers. The bank's views give the same clock
latency as in part 1 (about 280 ps at `SS_aged`), and the top's netlist grew
from 28,491 to 29,719 synthesized cells, so the longer tree follows the
top's own netlist and layout; the cause was not traced further in this
release.

Still open, and candidates for a later release:

| item | figure or reason |
| --- | --- |
| cell area goals | bank 3,692.9 um² (goal 3,619), top 7,441.1 um² (goal 6,786); the bank's five placement draws of the final netlist spread from 3,693 to 4,009 um², and the port budgets cost the bank about 170 um² on the netlist of part 1 (`runs/bank_port_budgets_1_2.rst`) |
| top hold at FF | +3.0 ps at `mesh_rsp_core[4]` into `u_mesh_link.beat_core[4]`, under the specification's +5 ps (sign-off's slack check passes at 0); the top's ECO pads hold to just below zero on the layout tool's extraction, which reads more wire capacitance than sign-off's and so more hold |
| tag ways gated by `ce` alone | about 6.5 mW more a bank, once the bench's soft-error model no longer needs the macro's clock in idle cycles |
| ungated register banks | not reworked in this release |
| `rsp_seq[4]` of the bank | an output that the top never reads, left in place |
| the top's and the layout stages' extraction | only the bank's views and hand-off moved to sign-off's extraction; the flow's own slack figures remain those of the layout tool's extraction |
| the views of the top | `hn_req_op[2:0]` hold as in release 1.1.1 (`runs/top_view_timing.rst`) |
| the bank's south band | at a density of 0.75 the cells leave the band's southern half empty (`runs/bank_placement_1_2_gates.png`) |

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

Besides its notes, the electrical check holds every pin, clock pins
included, to the data paths' limit of 110 ps, and leaves out the
constraints' `set_max_transition -clock_path 60`, so that a clock pin
between 60 and 110 ps passes it. Its clocks check judges the transition
of the clock pins of registers at TT only. The project's flat timing holds
every pin that a clock reaches to 60 ps at every corner of both modes, and
the top's flow stops at its ECO stage on a pin over that limit (section
Trunk transitions); no pending row is kept for it, since the sign-off's
check passes.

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
| setup at `SS_aged`, 5% OCV and aging, 35 ps uncertainty | +20 ps or more | +55.3 ps | +34.3 ps (banks by their views) | sign-off slack |
| hold at SS and FF, fresh and aged, 10 ps uncertainty | +5 ps or more | +8.1 ps | +5.8 ps at FF (`scan_in[42]` into `u_ahb_slave.ahb_hrdata[8]`) | sign-off slack |
| setup and hold flat across both levels | +20 / +5 ps or more | | setup +37.8 ps at `SS_aged`; hold +5.8 ps at FF | own-flat |
| the top's timing by the bank views against flat, through bank pins | 10 ps | | setup -0.9 / -0.4 ps, hold +0.0 / +0.3 ps at `SS_aged` / `FF_aged` | own-views |
| max transition, data / clock | 110 / 60 ps | met; clock at most 58.3 ps at `SS_aged` (a leaf buffer of the bank's tree) | met; clock at most 46.4 ps on the trunk at `SS_aged` | sign-off electrical (data); own-flat (clock, which the sign-off holds to the data limit) |
| clock skew, flat | 100 ps | in the bank, the sign-off's port skew at most 14.6 ps | 61.8 ps over both levels at `SS_aged` | sign-off clocks, own-clock |
| insertion delay, flat | 600 ps | about 280 ps in the bank (its views) | 525.5 ps at `SS_aged`; 496.5 ps at SS | sign-off clocks, own-clock |
| non-leaf clock wire on the trunk layers | 90% | 90.3% on M5 and M6 | 94.9% on M6 and M7 | own-trunk |
| SLVT share | 25% | 7.5% | 0% | own-vt |
| static IR drop | 0.6% bank, 1.4% top | 0.19% | 0.70% | sign-off ir, on the chip's feed points |
| supplies of the top | M7 at most | | M1 to M7, pins on the M7 straps | sign-off grid, routing |
| die area | 17,600 um², 108,900 um² | 17,355 um² | 106,380 um² | sign-off goals |
| standard-cell area, release 1.2 | 3,619 um², 6,786 um² | 3,692.9 um², missed | 7,311.2 um², missed | sign-off goals, open in `tb/pending` |
| power, release 1.2 | 39.8 mW, 183.1 mW | 36.54 mW | 165.74 mW | sign-off goals |
| bank outline | 2,355 sites (127.17 um core), that of release 1.1 | 2,355 sites, 52.0% at the floorplan | | bank floorplan check |
| top channels | 12 um | | 11.76 um at most (beside the dirty buffer's SRAMs) | top floorplan check |
| keep-out, 45 x 45 um, M1 to M7 | no cell or shape | | none | top floorplan check |
| routing layers | M6 bank, M7 top | M6 | M7 | sign-off routing |
| lookup rate, sustained | 99% | | 100.00%; 99.58 to 100.00% on seeds 1 to 9 | bench `workload`, sign-off goals, `make sim-seeds` |
| lookup rate with home nodes interleaved on `addr[10:6]` | 99% | | 99.79%; 99.79 to 100.00% on seeds 1 to 9 | bench `interleave`, sign-off goals, `make sim-seeds` |
| fills that wait on a recall | under 1% | | none of 5,471 fills; at most 0.038% on any seed | bench `workload`, sign-off goals |
| lookup latency, uncontended | 7 cycles | | at most 7 on every such lookup of every run | bench |
| update hand-over, once | second lookup behind a handed-over slot waits one cycle | | the bench's check passes in every bank | bench `same_set` |
| cells | ceiling 52,000 top; plan 20,000 a bank | 22,000 placed, 16,667 synthesized | 45,572 placed, 28,864 synthesized | sign-off placement and size |
| DRC and LVS | no marker | pass | pass | sign-off drc, lvs |
| mutants, coverage | 85% / 70%, 90% | 29 of 30, 20 of 20; lines 100%, branches 99.5% | 30 of 30, 19 of 20; lines 99.7%, branches 98.9% | sign-off mutants, coverage |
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
| `make ci` | the test command: bench, mutants and coverage at both levels through the sign-off command, the bank through global placement with its equivalence proof, floorplan and scan check and early sign-off, and the top's early sign-off on its netlist, the top's function checks in a lane of their own | 12 minutes alone, 30 on four cores beside other runs |
| `make model` | the two protocol models (outside CI) | 11 minutes with `-j2` |
| `make sim`, `make xcheck` | every bench run in the simulator, and the short four-state check that no control output is unknown after reset (the four-state runs of every bench run are in `tools/sim.mk`) | 1 minute |
| `make ack-gap-fault`, `make xcheck-fault` | the bench's check of back-invalidations after an acknowledgement, and the four-state check, each on its bad input, which it must report | 3 minutes |
| `make size-fault` | the bench's size rules, each on a package with one size broken, which the bench must report | 6 minutes |
| `make sim-seeds` | the workload and interleave runs on seeds 1 to 9, each held to the lookup rate and fill-wait goals; all 18 pass | 8 minutes |
| `scripts/lookup_stalls.py`, `scripts/size_candidates.sh OUT G:P:W ...` | the workload and interleave runs on seeds 1 to 9 with the stall monitor bound in, at the package's sizes or at candidate sizes (`runs/lookup_stalls.rst`) | 4 minutes a candidate |
| `tools/size_synthesis.sh`, `tools/compare_rtl.py` | synthesis of both levels at candidate sizes, and the netlists of an RTL change against a reference commit (`tools/README.rst`) | minutes |
| `make gds-bank views-bank` | the bank from RTL to GDS, LEF and a Liberty view and SPEF for each corner | 3 minutes |
| `make gds-top` | the top from RTL to GDS through its ECO stage, with the bank's views | 4 minutes |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, the hand-off and its checks (`SIGNOFF_FLAGS=--release` for a release, `--record` after a change that moves the recorded figures) | 60 minutes for release 1.0; 2 h 41 min for release 1.1, 3 h 1 min for release 1.1.1 and 2 h 44 min for release 1.2 (with `-k`, since its goals fail), each with other runs on the machine, and 52 minutes for its repairs, run target by target with the own checks beside the top's run and CI on four other cores |
| `make handoff` | the hand-off of both levels under `build/handoff`: routed database, GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode (`doc/integration.rst`, section Hand-off views) | 4 minutes |
| `make check-handoff`, `make check-handoff-cases` | the LEF pins against the netlists and each Liberty view against its level's port timing, then each of these checks on its bad input in `tests/cases/` | 3 minutes |
| `make cell-split` | the placed cells and their area by class after every stage of each level, and the sign-off's power by group (`CENSUS_FROM` points it at another build) | seconds |
| `make repeater-census`, `make repeater-timing`, `make cell-density`, `make census-bad` | the repeaters and hold cells by net class and stage, a timed sample of each class, their density pictures, and each of these on bad inputs (`runs/area_power_baseline.rst`) | minutes |
| `make port-budgets`, `make port-budgets-bad` | the share of the period that the top takes at each bank pin, and the check on bad inputs (`runs/bank_port_budgets.rst`) | minutes |
| `make own-checks` | flat timing, flat clock skew and insertion, the views against flat timing, clock trunk share, SLVT share and the scan shift simulation | 10 minutes |
| `make own-stitch-bad`, `make own-views-bad`, `make own-electrical-bad` | the join of the two levels' parasitics, the views' agreement with flat timing, the views' extraction against the flat session's, and a flat session with the clock paths held to 10 ps, on bad inputs, which must each fail | seconds; a minute for the flat session |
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
