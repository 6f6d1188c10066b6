# Florissant-FBC

Florissant-FBC is a lossy constant-bitrate framebuffer compressor for a mobile GPU's resolve
path. It takes resolved 16x16 RGBA8 tiles on a 256-bit valid/ready stream at eight pixels a
cycle and writes each one as exactly 512 bytes (2:1) through a 128-bit AXI4 write master, at
16 bytes a cycle, on a 1.0 GHz clock in ASAP7. A top level (`fbc_top`) holds the dispatcher,
the staging memories, the write master and the AHB-Lite registers, and four copies of one
hardened partition (`fbc_engine`) do the coding: a YCoCg-R colour transform, a two-level 5/3
wavelet, a quantizer with `NUM_STEPS` candidate steps, a one-cycle rate controller and a bit
packer.

![Routed top level: four engine partitions around the spine, with the staging memories and the write master in the spine](runs/fbc_top_routed.png)

Release 1.2 is commit c7a20cf. `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean checkout
of it, with an empty build folder and an empty home folder, rebuilt both levels from the sources
through the ECO stage and gave **SIGNOFF PASS** at both levels (`runs/signoff_fbc_engine.txt`,
`runs/signoff_fbc_top.txt`), and `signoff run --release` then gave SIGNOFF PASS at both levels in
the same checkout (record "Release 1.2 build" in `runs/README.rst`). The layouts are runs 34 and
35 of `runs/README.rst`, with the DEF digests of the grid record. Every check of the project's own
passed but the comparison of the top's timing views with the netlists, which finds them up to
2.9 ps optimistic on the scan chains through the engines, over its 2.0 ps tolerance, so `make
signoff` exits with status 1. That miss, the engine's netlist area against the release target and
the cell count against the requirement's plan are the items of `signoff/pending`. Later commits
change records and documents only.

Release 1.2 recovers area where cells served no need of the function, the clock or the timing,
with the function, the ports, the coded bytes and `NUM_STEPS` = 3 unchanged (record "Area recovery
of release 1.2"):

* registers that held copies or constant bits, and window and FIFO words that the memories and the
  FIFO's slots hold until they are read, took the engine's netlist from 5,268.3 to 4,872.4 um2
  (7.5 %) and its flops from 9,502 to 8,416, with synthesis at high effort; the RTL matches release
  1.1's at every port, memory write and coder group in every bench run (`make rtl-compare`);
* shared tie cells on the register files' write masks, register files clocked from the root of the
  tree so that their hold needs no cells, and no repair against crosstalk, which sign-off does not
  time, took the placed cells from 157,277 to 139,721;
* the outlines follow: an engine of 117.45 um square at 56 % and a top of 282.5 x 242.5 um around a
  spine that the floorplan sizes to its memories;
* `make area-census` counts cells and area by unit and class, `make func-view-compare` compares the
  functional views with the netlists at every port, and the top's views take the engines' minimum
  clock period.

## Targets and results

Figures come from the release run unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input rate | 7,960 pixels a kcycle or more | 8,000 | testbench `workload` | met |
| Output rate | 15,920 bytes a kcycle or more | 16,000 | testbench `workload` | met |
| Testbench, gate-level runs, coverage | all pass, 90 % | bench check 12 of 12 items at the engine and 14 of 14 at the top, 18 of 18 and 20 of 20 gate-level items, 100 % lines and branches at both levels | sign-off of both levels | met |
| Main clock at SS, both modes, 5 % OCV | no negative setup slack (closure margin 30 ps at each level and flat) | engine +35.3 ps, top +127.9 ps (func), +641.9 ps (shift) | sign-off of both levels | met |
| Hold at FF, both modes | no negative hold slack (closure margin 5 ps at each level and flat) | engine +5.1 ps (5.068), top +5.3 ps (5.276) | sign-off of both levels | met |
| Flat timing of both levels, both modes | no negative slack (closure margins as above) | setup +35.3 ps (func SS), hold +5.1 ps (func and shift FF), every group of both modes at SS and FF | `make flat-timing` | met |
| Flow slack against sign-off's | no target; within a few ps at the worst endpoints (closure) | worst endpoints within 0.4 ps at both levels; at sign-off's worst 100 endpoints the flow's hold is at most 2.1 ps above sign-off's (an engine scan link at +6.5 ps), and its setup at most 33.3 ps below (the top's ports) | `runs/correlation.txt` | met |
| SLVT share | 25 % of cells at most | engine 1.8 %, top 1.2 %, chip 1.8 % | `runs/figures.txt` | met |
| Starting utilization of each engine | 56 % (55.5 to 56.5 % in release 1.2) | 55.99 % (engine 117.45 x 117.45 um) | `runs/figures.txt` | met |
| Engine netlist cell area | 4,741 um2 or less (release 1.2) | 4,872.4 um2 (release 1.1: 5,268.3) | `runs/figures.txt` | open |
| Outline | engine 14,550 um2 and top 72,500 um2 at most (sign-off goals); top 68,800 um2 or less (release 1.2) | engine 13,795 um2, top 68,502 um2 (282.5 x 242.5 um) | sign-off goals, `runs/figures.txt` | met |
| Channels between partitions | 10 um at most | 5.33 um north to south | `runs/figures.txt` | met |
| Placed cells | about 108,000; 141,000 or fewer (release 1.2) | 139,721 (4 x 32,951 + 7,917; release 1.1: 157,277) | runs 34 and 35 | release target met, plan open |
| Static IR drop at peak power | 0.6 % engine, 1.8 % top | engine 0.257 % (31.7 mW), top 1.114 % (139.7 mW) | sign-off of both levels | met |
| Combined drop, both levels at 1.25 times peak power | 3 % per rail | VDD 1.71 %, VSS 1.69 % (engine run 34 and top run 35) | `make ir-maps` | met |
| Equivalence and RTL match | proved | both levels | sign-off of both levels, CI | met |
| Mutants caught | 85 % of all, 70 % of control | engine 26 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | sign-off mutants | met |
| DRC, LVS, routing, grid | clean | both levels clean, with the kit's views of every memory | sign-off of both levels | met |
| Register and port skew (ASAP7 bar 30 ps) | 30 ps at most | engine 19.9 and 9.3 ps, top 15.1 and 5.6 ps | sign-off of both levels | met |
| Clock skew across the engine boundary, flat | no target; reported | launch minus capture, top to engine -23.0 to +22.3 ps, engine to top -12.8 to +22.2 ps (SS and FF) | `runs/figures.txt` | reported |
| Scan shift, four-state runs | every chain shifts, no unknown control output after reset | 4 and 19 chains, every flop at the position that the hand-off's chain list gives; the four-state `workload` run on the RTL and on the routed netlists, with the clock gate and memory checks bound | `make scan-shift-engine`, `make scan-shift-top`, `make four-state` | met |
| Timing views against the netlists | no target; the views' optimism at most 2.0 ps (the comparison's tolerance) | engine within tolerance; the top's functional views up to 2.9 ps optimistic at SS on scan chains 3 to 10 and in the earliest `clk` latency | `make func-view-compare`, `make shift-view-compare` | open |
| Hold cells | no more than release 1.1's (1,303 an engine and 931 at the top) | 624 and 822 | runs 34 and 35 | met |
| Power at the workload's activity | no target; reported | engine 31.71 mW, top 139.71 mW (release 1.1: 32.89 and 145.55) | sign-off of both levels | reported |

The grid's drop margin comes from the sign-off of engine run 34 and top run 35, and
`make grid-check`, part of `make signoff`, fails when the grid's scripts, settings or bump map
differ from theirs (`flow/grid_digest.toml`). The cells of each unit, synthesized and placed,
stand in the Size section of `doc/spec.rst` and in `runs/area_census.rst`.
The run table and the records of every run that decided something are in `runs/README.rst`,
the timing reports' summary in `runs/timing_reports.txt` and the static drop maps in
`runs/ir_*.png`.

## Deviations

* Sign-off reads copies of the memories' Liberty views without their power figures, because it
  adds the specification's memory power estimate to what a view states, and the kit's views
  state 5.4 mW of placeholder clock-pin energy for each register file. Timing arcs and geometry
  are the kit's.
* The layout keeps vias off the 128x64 register files' pin columns during the route, by an M5
  blockage that is removed before the database is written, so that the router enters those
  pins along M4. The kit's LEF is read unchanged.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design
review table (`doc/design_review.rst`) with the review of release 1.2's area recovery, the
reference model with its tests and vectors, the RTL of both levels at full size, frozen again at
commit 2c388b0, the self-checking testbench (locked, with its runs at full throughput and the
mutant bar met at both levels), constraints of both levels in both modes with every exception
explained, synthesis, the floorplan, the power grid and bump map, scan swap and stitching by clock
gate, placement, clock trees, routing, the ECO stage and GDS of both levels with the kit's memory
views, SIGNOFF PASS of both levels in the release run and with `--release`, the project's own
checks on the routed layouts but one (scan shift against the chain lists, four-state runs with the
cell checks, flat timing with the closure margins, layout and clock figures with the outline
targets, register file markers, the grid's inputs, the flow's slack against sign-off's), the
hand-off views, chain lists, shift-mode views and timing reports (`make handoff`), the integration
guide (`doc/integration.rst`) and CI.

Open:

| Item | Best figure | Cause |
|---|---|---|
| Engine netlist area (`signoff/pending` engine_area) | 4,872.4 um2 against 4,741 um2 (commit 2c388b0) | three recoveries took 7.5 % of the 10 %; the rest is flops that the function needs: the output FIFO's 2,048 bits (its depth and tail enter the rate controller's bound), the quantizer's stages before the decision, the packer's window and the coefficient writer's held columns |
| Timing views (`signoff/pending` view_compare) | the top's views up to 2.9 ps optimistic at SS (runs 34 and 35; release 1.1: 1.8 ps) | the engine's `clk` pin stands for some 60 um of wire to its root buffer as a lumped capacitance, so the view delays the clock into the engines; a buffer at the engine's `clk` pin would end it and was not built |
| Placed cells (`signoff/pending` placed_cells) | 139,721 against about 108,000 (runs 34 and 35) | the release 1.2 target of 141,000 is met; the rest lies in units that the first plan sized too small for the throughput (the 16-word output FIFO, the two-lane wavelet, the coefficient writer) and their scan flops; `NUM_STEPS` is at its least value of 3 |
| Surviving mutants | engine 4 of 30 and 1 of 20, top 3 of 30 and 2 of 20, each with its reason in `tb/README.rst` | five of them (a clock or clock gate inverted, a test enable inverted, a read enable stuck, a FIFO count bit) are caught only by the four-state runs' cell checks, since the sign-off's bench may not reach inside the design; five (engine 104, top 26, 28, 101 and 106) change no value that any input can reach under the fixed block schedule |

Weaknesses that stay:

* Hold at FF is met with little to spare (engine +5.07 ps, top +5.28 ps, flat +5.1 ps against the
  5 ps margin), because the ECO stage repairs to that margin and no further. The engine's inputs
  are repaired 2 ps beyond it, because the layout's session with three corners picks another
  reference register for the port budgets than sign-off does at FF alone (record "Area recovery
  of release 1.2").
* The output FIFO reads a popped pair's second word from its slot a cycle later. That rests on
  the rate controller's bound, by which a push never meets a full FIFO, and on the check that
  fails if one does. No bench run fills the FIFO past 5 of its 8 pairs, so the case is not
  simulated.
* The wavelet levels take some words from the register files a cycle after the read, which relies
  on a register file holding its output while it is not read. The project's memory models do, and
  the kit's views give read data only on a read; no other model of the memories was checked.
* The engine's register files are clocked from the root buffer's net through feeders. Five tree
  buffers that shared a driver with registers stay on it with no load, to keep those registers'
  arrival.
* The flow's setup still differs from sign-off's at some endpoints, always on the safe side: up to
  33.3 ps less in the flow at the top's ports, because of the same choice of reference register,
  and up to 10.6 ps less at the engine's quantizer, where the flow's timer reads `AO332x1` cells
  slower when the path's input shares its net with another input of the cell (record "Extraction
  and slack correlation", section "Quantizer endpoints").

RTL freeze: the RTL is frozen again at commit 2c388b0, the last RTL change of release 1.2, whose
reasons stand in the commit messages and in `runs/README.rst`. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message and in `runs/README.rst`.

## Using the repository

You need the tools of the machine that this project runs on: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst` (which also
gives their versions and which tool runs each step), OpenROAD, Verilator, KLayout's Python
module, Python 3.11 with pytest, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link
to a folder outside the checkout if you want results kept elsewhere.

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model tests, `signoff` lock, design, bench, mutant and coverage checks of both levels, synthesis, engine placement, equivalence of the placed engine, early sign-off checks of both levels and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-engine`, `make final-engine`, `make abstract-engine`, `make final-top` | floorplan, grid, scan and placement, then clock tree, routing, the ECO stage, filler and GDS of each level, and the routed engine's abstract for the top |
| `make eco-engine`, `make eco-top` | the ECO stage alone: repair of limits, setup and hold on the extracted routed database, with its report in `build/LEVEL/eco/summary.txt` |
| `make correlation` | the flow's endpoint slack against sign-off's and the estimates against the extraction, into `runs/correlation.txt` |
| `make scan-shift-engine`, `make scan-shift-top`, `make four-state` | the scan shift simulation of every chain and the four-state runs (`FOUR_STATE_NETLIST=build/fbc_top/final/fbc_top.v` runs the routed netlists) |
| `make flat-timing`, `make figures` | flat timing of the routed top with its four engines, and the SLVT share, utilization, channels, clock arrival and skew at port registers and across the levels |
| `make hold-classes-engine`, `make hold-classes-top`, `make unit-cells-engine`, `make unit-cells-top`, `make memory-markers` | the hold cells of a routed level by what they repair, its placed cells by unit, and the router markers that the 128x64 register file's own geometry does not explain |
| `make ir-maps`, `make grid-check` | the static drop maps of each level and rail with the combined figure, and the check that the grid's inputs are those of the runs that met the drop margin |
| `make handoff` | the hand-off of both levels in `build/handoff`: database, DEF, GDS, abstract LEF, Liberty of functional mode at three corners and of shift mode at SS and FF, netlist, SPEF at three corners, the constraints of both modes, the scan chain lists, the bump map, the timing reports of both modes and a manifest checked against the integration guide |
| `make scan-chains`, `make shift-views`, `make scan-shift-swapped` | the chain lists and the shift-mode views alone, and the scan shift on a chain list with two flops exchanged, which must fail |
| `make shift-view-compare`, `make shift-view-compare-wrong-corner` | the shift views against the netlists at the scan ports of each level at SS and FF, and the engine's SS view against its FF netlist, which must fail |
| `make func-view-compare`, `make func-view-compare-edited` | the functional views against the netlists at every port and clock pin of each level at SS and FF, and the engine's SS view with one setup arc lowered by 10 ps, which must fail there alone |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of the engine and then of the top (`SIGNOFF_ARGS=--record` writes their figures to `runs/signoff.csv`), and every check of the project's own; about 80 minutes on 15 cores |
| `make area-census`, `make area-census-broken` | cells and area of both levels by unit and class, synthesized and routed, and a census of a cut netlist, which must fail |
| `make rtl-compare`, `make rtl-compare-fault` | the RTL against a revision's (`RTL_COMPARE_BASE`, release 1.1 by default) cycle by cycle in the top-level testbench, and a forced fault, which must fail (`tb/compare/README.rst`) |
| `make equiv-engine` | proof of the last engine netlist against the RTL |
| `make early` | `signoff run --early` on both levels |

The layout scripts are in `flow/`, the constraints in `constraints/`, the sign-off
configurations and pending list in `signoff/`, and the design descriptions in `designs/`.
`tb/README.rst` describes the testbench and `tests/cases/README.rst` the vectors.
