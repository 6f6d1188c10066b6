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

Release 1.1 is commit 5bbd364. `make signoff` in a clean checkout of it, with an empty build
folder and an empty home folder, rebuilt both levels from the sources in 60 minutes, through
the ECO stage on the routed databases, and gave **SIGNOFF PASS** at both levels
(`runs/signoff_fbc_engine.txt`, `runs/signoff_fbc_top.txt`), and every check of the project's own
passed on the routed layouts. `signoff run --release` then gave SIGNOFF PASS at both levels in the
same checkout (record "Release 1.1 build" in `runs/README.rst`). The layouts equal runs 23 and 24
of `runs/README.rst`. Later commits add the comparison of the shift views with the netlists to
`make signoff` and change documents and run records, and `make signoff` of commit 2e12500 gave
the same verdicts and figures with that comparison passing. The cell count stays
above the requirement's plan, the one item in `signoff/pending`, and the open items below say
why.

Release 1.1 adds to release 1.0 (commit 3939be7):

* an ECO stage between routing and the final database, which repairs limits, setup and hold on
  the extracted layout in rounds, legalizes only the cells it changes and reroutes only the nets
  it touches (`flow/eco.tcl`, record "ECO stage and hold repair on extracted wires");
* extraction of the routed stages as sign-off extracts, which brought the flow's slack to
  sign-off's at the worst endpoints (record "Extraction and slack correlation",
  `make correlation`);
* hold repair finished on extracted wires, which took the hold cells from 2,142 to 1,303 an engine
  and from 1,946 to 931 at the top;
* the scan chains as routed in the hand-off, checked by the scan shift, and shift-mode timing
  views at SS and FF (`doc/integration.rst`).

## Targets and results

Figures come from the release run unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input rate | 7,960 pixels a kcycle or more | 8,000 | testbench `workload` | met |
| Output rate | 15,920 bytes a kcycle or more | 16,000 | testbench `workload` | met |
| Testbench, gate-level runs, coverage | all pass, 90 % | bench check 12 of 12 items at the engine and 14 of 14 at the top, 18 of 18 and 20 of 20 gate-level items, 100 % lines and branches at both levels | sign-off of both levels | met |
| Main clock at SS, both modes, 5 % OCV | no negative setup slack (closure margin 30 ps at each level and flat) | engine +37.7 ps, top +75.9 ps (func), +654.3 ps (shift) | sign-off of both levels | met |
| Hold at FF, both modes | no negative hold slack (closure margin 5 ps at each level and flat) | engine +5.0 ps (5.026), top +5.1 ps (5.14) | sign-off of both levels | met |
| Flat timing of both levels, both modes | no negative slack (closure margins as above) | setup +37.7 ps (func SS), hold +5.0 ps (func and shift FF), every group of both modes at SS and FF | `runs/flat_timing.rst` | met |
| Flow slack against sign-off's | no target; within a few ps at the worst endpoints (closure) | worst endpoints within 0.2 ps at both levels; at sign-off's worst 100 endpoints the flow's hold is at most 0.07 ps above sign-off's, and its setup at most 45.5 ps below (the top's AXI outputs) | `runs/correlation.txt` | met |
| SLVT share | 25 % of cells at most | engine 3.2 %, top 2.2 %, chip 3.1 % | `runs/figures.txt` | met |
| Starting utilization of each engine | 56 % | 55.9 % (engine 120.5 x 120.7 um) | `runs/figures.txt` | met |
| Outline | engine 14,550 um2, top 72,500 um2 at most | engine 14,540 um2, top 72,470 um2 (291.1 x 248.9 um) | sign-off goals | met |
| Channels between partitions | 10 um at most | 5.36 um north to south | `runs/figures.txt` | met |
| Placed cells | about 108,000 | 157,277 (4 x 36,599 + 10,881) | runs 23 and 24 | open |
| Static IR drop at peak power | 0.6 % engine, 1.8 % top | engine 0.305 % (32.9 mW), top 1.460 % (145.6 mW) | sign-off of both levels | met |
| Combined drop, both levels at 1.25 times peak power | 3 % per rail | VDD 2.16 %, VSS 1.82 % (engine run 23 and top run 24) | `make ir-maps` | met |
| Equivalence and RTL match | proved | both levels | sign-off of both levels, CI | met |
| Mutants caught | 85 % of all, 70 % of control | engine 26 of 30 and 18 of 20, top 28 of 30 and 19 of 20 | sign-off mutants | met |
| DRC, LVS, routing, grid | clean | both levels clean, with the kit's views of every memory | sign-off of both levels | met |
| Register and port skew (ASAP7 bar 30 ps) | 30 ps at most | engine 15.8 and 6.5 ps, top 24.0 and 14.5 ps | sign-off of both levels | met |
| Clock skew across the engine boundary, flat | no target; reported | launch minus capture, top to engine -23.7 to +17.3 ps, engine to top -17.0 to +16.3 ps (SS and FF) | `runs/figures.txt` | reported |
| Scan shift, four-state runs | every chain shifts, no unknown control output after reset | 4 and 19 chains, every flop at the position that the hand-off's chain list gives; the four-state `workload` run on the RTL and on the routed netlists, with the clock gate and memory checks bound | `runs/dft_and_x.rst` | met |
| Hold cells | about 1,500 an engine and 1,000 at the top (aim) | 1,303 and 931 (2,142 and 1,946 in release 1.0) | runs 23 and 24 | met |

The grid's drop margin comes from the sign-off of engine run 23 and top run 24, and
`make grid-check`, part of `make signoff`, fails when the grid's scripts, settings or bump map
differ from theirs (`flow/grid_digest.toml`). The cells of each unit, synthesized and placed,
stand in the Size section of `doc/spec.rst`.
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
review table (`doc/design_review.rst`), the reference model with its tests and vectors, the RTL
of both levels at full size, frozen since commit 4cd9be4, the self-checking testbench (its runs
at full throughput and the mutant bar met at both levels), constraints of both levels in both
modes with every exception explained, synthesis, the floorplan, the power grid and bump map,
scan swap and stitching by clock gate, placement, clock trees, routing, the ECO stage and GDS of
both levels with the kit's memory views, SIGNOFF PASS of both levels in the release run and with
`--release`, the project's own checks on the routed layouts (scan shift against the chain lists,
four-state runs with the cell checks, flat timing with the closure margins, layout and clock
figures, register file markers, the grid's inputs, the flow's slack against sign-off's, the shift
views against the netlists), the
hand-off views, chain lists, shift-mode views and timing reports (`make handoff`), the
integration guide (`doc/integration.rst`) and CI.

Open:

| Item | Best figure | Cause |
|---|---|---|
| Placed cells (`signoff/pending`) | 157,277 against about 108,000 (runs 23 and 24) | units that the first plan sized too small for the throughput (the two-lane wavelet, the 16-word output FIFO, the coefficient writer), buffers on the top's long wires, and hold cells; `NUM_STEPS` is at its least value of 3 |
| Surviving mutants | engine 4 of 30 and 2 of 20, top 2 of 30 and 1 of 20 in the sign-off's draw, each with its reason in `runs/README.rst` | five of them (a clock or clock gate inverted, a test enable inverted, a read enable stuck, a FIFO count bit) are caught only by the four-state runs' cell checks, since the sign-off's bench may not reach inside the design; four (engine 103 and 110, top 4 and 100) change no value that any input can reach under the fixed block schedule |

Weaknesses that stay:

* Hold at FF is met with little to spare (engine +5.03 ps, top +5.14 ps, flat +5.0 ps against
  the 5 ps margin), because the ECO stage repairs to that margin and no further. The flow's
  extraction and timing equal sign-off's at those endpoints.
* The flow's slack still differs from sign-off's at some ports of the top, because the port
  budgets count from a reference register that a session with several corners chooses
  differently: in release 1.1 the `axi_wdata` outputs read 45.5 ps less setup in the flow, and
  on the release 1.0 layouts one input read 3.5 ps more hold. Four quantizer endpoints of the
  engine read 14.1 ps less setup in the flow, because the flow's timer reads three `AO332x1` cells
  on that path 4.4 to 4.9 ps slower where the path's input shares its net with another input of
  the cell (record "Extraction and slack correlation", section "Quantizer endpoints").
* The shift-mode views agree with the netlists at the scan ports within 1.8 ps of optimism
  (`make shift-view-compare` on the release build, tolerance 2.0 ps). The top's 1.8 ps lie on the
  chains through two of the engines, and their cause was not looked into. TT, the functional
  views and the clock pin checks of the views were not compared.

RTL freeze: the RTL of commit 4cd9be4 is frozen, and release 1.1 carries it unchanged. A later
RTL change needs a reason from a report, a review or a failing test, given in its commit message
and in `runs/README.rst`.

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
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of the engine and then of the top (`SIGNOFF_ARGS=--record` writes their figures to `runs/signoff.csv`), and every check of the project's own; 60 minutes on 15 cores |
| `make equiv-engine` | proof of the last engine netlist against the RTL |
| `make early` | `signoff run --early` on both levels |

The layout scripts are in `flow/`, the constraints in `constraints/`, the sign-off
configurations and pending list in `signoff/`, and the design descriptions in `designs/`.
`tb/README.rst` describes the testbench and `tests/cases/README.rst` the vectors.
