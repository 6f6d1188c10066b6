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

Release 1.7 mends the top's timing views, with the RTL, constraints and layouts of release 1.6
(record "Views of release 1.7" in `runs/README.rst`). The top's constraints time the reset
synchronizer's clear arc, and the timer that reads the views merges that arc's faster slew into
the synchronizer's output, while the layout tool's view writer keeps the clock arc's slew alone.
Each view session now times the level's netlist with the preset and clear arcs off and on and
moves the view's arcs by the difference (`scripts/view_async_slews.tcl` and `.py`): at the top the
earliest delays of `axi_wvalid` and `axi_awvalid` from `clk` come down by up to 2.59 ps, and the
engine's views are unchanged. Release 1.7's sources are those of commit 88e4bce. `make signoff
THREADS=8 SIGNOFF_ARGS=--record` in a clean checkout of that commit, with an empty build folder
and an empty home folder, rebuilt runs 39 and 47 with their DEF digests (724e2a323cc10355 and
eac75a20eeb09b20) in 45 minutes, gave **SIGNOFF PASS** for the engine and the top and passed every
check of the project's own, exiting with status 0; no view is more than 0.2 ps optimistic against
the netlists at any port, at SS or FF (`axi_wvalid` +0.04 ps). `signoff run --release` then gave
SIGNOFF PASS for both in the same checkout (record "Release 1.7 build"). Later commits add records
and documents. Release 1.7 is signed off.

Release 1.6 mends release 1.5's queued error clear and the top's hold cells (review table
"Mends of release 1.6" in `doc/design_review.rst`, record of the same name in `runs/README.rst`):

* each ERR_CLEAR write flips a toggle for every error bit that it holds, which crosses to the main
  domain and restarts that bit's record of kept events, so a queued clear, like any other, takes
  every event more than about 4 `clk` cycles before its own write and none after it;
* the staging memories' clock buffers are fed five stages up the top's tree, 60 to 75 ps ahead of
  the registers at FF, so their inputs meet their 50 ps of hold without delay cells, and the top
  needs 615 hold cells in place of 1,364;
* the documents state that an enable that `hresetn` cuts short can start one block, on the copy
  loaded before `hresetn`, where the `hclk` period is above 3 `clk` periods.

`+test=bus_errors` gained four queued clear cases, which fail on release 1.5's RTL and pass now.
The engine is release 1.3's layout (run 39, rebuilt exactly), and the top is laid out again from
the mended RTL (run 47) with the outline, pins, grid and bump map of release 1.5; its abstract LEF
equals release 1.5's byte for byte. Release 1.6's sources are those of commit a279648. `make
signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean checkout of that commit, with an empty build
folder and an empty home folder, rebuilt runs 39 and 47 with their DEF digests (724e2a323cc10355 and eac75a20eeb09b20) in 92
minutes, gave **SIGNOFF PASS** for the engine and the top (`runs/signoff_fbc_engine.txt`,
`runs/signoff_fbc_top.txt`) and passed every check of the project's own but one: the top's
functional view at SS is 2.50 ps optimistic at `axi_wvalid` against the comparison's 2.0 ps, so
the recipe ended with status 2 (mended in release 1.7). `signoff run --release` then gave SIGNOFF PASS
for both in the same checkout (record "Release 1.6 build"). Later commits
add records and documents.

**Compatibility of release 1.6:** a queued ERR_CLEAR takes every error event that came more than
about 4 `clk` cycles before its own write, as the interface of release 1.4 stated, where release
1.5 kept every event since the clear before it (`doc/interface.rst`, "Error clear").

Release 1.5 mends four faults of release 1.4 at the ports (review table "Port mends of release
1.5" in `doc/design_review.rst`, record of the same name in `runs/README.rst`):

* the AXI write master raises WVALID for a block as soon as its address is raised, so a slave that
  holds AWREADY until it sees WVALID or WLAST no longer deadlocks it;
* the dispatcher starts only once ENABLE has been seen for four `clk` cycles, so an enable that
  `hresetn` cuts short never sends a block out on a copy of the reset configuration;
* a queued error clear no longer takes an event that arrived after its own write (release 1.6
  restores the window before the write);
* the block count's Gray register changes one bit a cycle through a main reset too, so BLOCK_COUNT
  reads only counts that it held.

Each fault has a testbench run that fails on release 1.4 and passes now. The interrupt on IDLE
of release 1.4 stands in `rtl/` and `tb/`. The engine is release 1.3's layout (run 39, rebuilt
exactly), and the top is laid out again from the mended RTL (run 44) with the outline, pins, grid
and bump map of release 1.4; its abstract LEF equals release 1.4's byte for byte. Release 1.5's
sources are those of commit 6c65e69. `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean
checkout of that commit, with an empty build folder and an empty home folder, rebuilt runs 39 and
44 with their DEF digests (724e2a323cc10355 and e06f6101c6add044), gave **SIGNOFF PASS** for
the engine and the top and passed every check of the project's own, exiting with status 0 after 74 minutes, and `signoff
run --release` then gave SIGNOFF PASS for both in the same checkout (record "Release 1.5 build").
Later commits add records and documents.

**Compatibility of release 1.5:** `rs_ready` rises at the sixth `clk` edge after the enable's
data phase (the third in release 1.4), W beats may come before their address is accepted, as AXI4
allows, and BLOCK_COUNT steps back to 0 within 16 `clk` cycles of a main reset
(`doc/interface.rst`).
Release 1.4's metal-only change of release 1.3's top stays in `eco/idle_irq/`, outside the build;
its files run in a checkout of commit 6a824b4 (release build of commit be45f83).

**Compatibility of release 1.4:** release 1.3 ignored IRQ_ENABLE bit 0. Software that writes 1
to it (0xF or 0xFFFF_FFFF) gets a level interrupt from release 1.4 on whenever IDLE reads 1,
which its handler cannot clear; software must write 0 to bit 0 unless it uses the interrupt. To
tell the revisions apart: mask `irq` at the interrupt controller, write 0x1 to IRQ_ENABLE, read it
back (0x1 from release 1.4 on, 0 on release 1.3), write 0, unmask (`doc/integration.rst`).

Release 1.3 is commit 803d424. Its engine is release 1.5's, and the engine figures below are
unchanged since (record "Release 1.3 build").

Release 1.3 makes the layout a base for changes in the metal layers alone, with the RTL of
release 1.2 (frozen at commit 2c388b0), the testbench, the ports and both outlines unchanged
(record "Base for metal-only changes of release 1.3"):

* a buffer at each clock pin is the root of its tree, so that a level's timing views hold the wire
  from the pin to the tree, and the top's views agree with its netlists within the comparisons'
  2.0 ps;
* spare clusters on a grid over each level (20 an engine and 24 at the top, 2,786 cells in all)
  put every standard-cell row point within 20 um of a cluster, with their flops in the scan chains
  of their clock (`doc/integration.rst`, section "Spare cells and metal-only changes");
* the layout tool's cures of nets that switching neighbours may throw are on again for resets,
  inputs of hardened blocks and wires over them, in a step of their own whose cells each stage
  lists;
* the free sites hold the kit's decap cells, placed before detailed routing and kept through the
  ECO stage;
* the coder's unit bench fills the output FIFO to 7 of its 8 pairs, the rate controller's bound.

## Targets and results

Figures come from the release run (the release 1.7 build of commit 88e4bce) unless the row says
otherwise. Setup, hold and flat timing rest on the memories' typical-only timing views with a 10 %
derate, so they are estimates, as the specification's "Timing budgets" marks them.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input rate | 7,960 pixels a kcycle or more | 8,000 | testbench `workload` | met |
| Output rate | 15,920 bytes a kcycle or more | 16,000 | testbench `workload` | met |
| Testbench, gate-level runs, coverage | all pass, 90 % | bench check 12 of 12 items at the engine and 15 of 15 at the top (11 runs), 18 of 18 and 22 of 22 gate-level items, 100 % lines and branches at both levels (top 1,226 lines and 489 branches) | sign-off of both levels | met |
| Main clock at SS, both modes, 5 % OCV | no negative setup slack (closure margin 30 ps at each level and flat) | estimates: engine +50.7 ps, top +110.6 ps (func), +785.4 ps (shift) (release 1.5: +105.4 and +654.7) | sign-off of both levels | met |
| Hold at FF, both modes | no negative hold slack (closure margin 5 ps at each level and flat) | estimates: engine +5.5 ps (5.459), top +5.3 ps (5.257) | sign-off of both levels | met |
| Flat timing of both levels, both modes | no negative slack (closure margins as above) | estimates: setup +50.7 ps (func SS), hold +5.3 ps (func and shift FF), every group of both modes at SS and FF | `make flat-timing` | met |
| Flow slack against sign-off's | no target; within a few ps at the worst endpoints (closure) | at the worst endpoints the flow reads setup 1.9 ps (engine) and 4.9 ps (top) below sign-off's and hold the same at both levels; at sign-off's worst 100 endpoints the flow's hold is at most 2.4 ps above sign-off's (the engine) and its setup at most 37.2 ps below (the top) | `runs/correlation.txt` | met |
| SLVT share | 25 % of cells at most | engine 3.0 %, top 4.2 %, chip 3.1 % | `runs/figures.txt` | met |
| Starting utilization of each engine | 55.5 to 56.5 % | 55.99 % (engine 117.45 x 117.45 um, unchanged) | `runs/figures.txt` | met |
| Engine netlist cell area | 4,741 um2 or less (release 1.2) | 4,872.4 um2 (release 1.1: 5,268.3; RTL unchanged since) | `runs/figures.txt` | open |
| Outline | engine 13,800 um2 and top 68,510 um2 at most (sign-off goals) | engine 13,795 um2, top 68,502 um2 (282.5 x 242.5 um), as in release 1.2 | sign-off goals, `runs/figures.txt` | met |
| Channels between partitions | 10 um at most | 5.33 um north to south | `runs/figures.txt` | met |
| Placed cells | about 108,000; without spares and cures no more than 1 % above release 1.2's 139,721 | 145,352 (4 x 33,509 + 11,316), of them 2,786 spare and 2,674 noise cure cells; 139,892 without both (+0.1 %) | runs 39 and 47, `make area-census` | release target met, plan open |
| Spare cells | every standard-cell row point within 20 um of a cluster, about 1 to 3 % of each level's placed cell area | engine 20 clusters, 600 cells, 77.0 um2 (1.3 %), farthest row point 16.6 um; top 24 clusters, 386 cells, 44.1 um2 (3.3 % of the 1,330.0 um2 placed then; run 40: 2.6 %), 16.5 um | runs 39 and 47, placement stage | met |
| Decap | the free sites, kept to the final database | engine 16,756 cells (2,635.4 um2), top 19,219 cells (5,482.5 um2) | runs 39 and 47, final stage | met |
| Static IR drop at peak power | 0.6 % engine, 1.8 % top | engine 0.300 % (32.2 mW), top 1.132 % (143.1 mW) | sign-off of both levels | met |
| Combined drop, both levels at 1.25 times peak power | 3 % per rail | VDD 1.78 %, VSS 1.77 % (engine run 39 and top run 47; release 1.2: 1.71 and 1.69 %) | `make ir-maps` | met |
| Equivalence and RTL match | proved | both levels, spares included | sign-off of both levels, CI | met |
| Mutants caught | 85 % of all, 70 % of control | engine 26 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off mutants | met |
| DRC, LVS, routing, grid | clean | both levels clean, with the kit's views of every memory | sign-off of both levels | met |
| Port register skew | sign-off's bar, 5 % of the period (50 ps for `clk`, 125 ps for `hclk`) | engine 6.8 ps, top 10.0 ps for `clk` (release 1.5: 8.9) | sign-off of both levels | met |
| Register skew | no sign-off bar; 30 ps held in earlier releases | engine 21.0 ps, top 38.1 ps (release 1.5: 27.9; release 1.2: 19.9 and 15.1) | sign-off of both levels | reported, see weaknesses |
| Clock skew across the engine boundary, flat | no target; reported | launch minus capture, top to engine -25.3 to +3.6 ps, engine to top +2.6 to +29.6 ps (SS and FF) | `runs/figures.txt` | reported |
| Scan shift, four-state runs | every chain shifts, no unknown control output after reset | 4 and 19 chains with the spare flops, every flop at the position that the hand-off's chain list gives; the four-state `workload` run on the RTL and on the routed netlists | `make scan-shift-engine`, `make scan-shift-top`, `make four-state` | met |
| Timing views against the netlists | the views' optimism at most 2.0 ps (the comparisons' tolerance) | functional views: engine within 0.2 ps, top within 0.1 ps at SS and FF (`axi_wvalid` earliest at SS +0.04 ps; release 1.6: 2.50 ps); shift views within 0.1 ps at both levels | `make func-view-compare`, `make shift-view-compare` | met |
| Hold cells | at most 10 % above release 1.2's (624 an engine, 822 at the top), or the cause of the rest named | engine 622; top 615 (release 1.5: 1,364), none at the staging memories and 590 on register data, 544 of them two on each input of the resolve stream (run 44: 389, 673 and 243 between logic) | runs 39 and 47, `make hold-classes-top` | met |
| Power at the workload's activity | no target; reported | engine 32.19 mW, top 143.11 mW (release 1.5: 143.19; release 1.2: 31.71 and 139.71), of which spares 0.11 and 0.04 mW, noise cures 0.00 and 2.28 mW, clock port buffers 0.03 and 0.02 mW | sign-off of both levels, `make power-split` | reported |

The grid's drop margin comes from the sign-off of engine run 39 and top run 47, and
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

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design review
table (`doc/design_review.rst`) with the reviews of release 1.2's area recovery, of release 1.3's
base for metal-only changes, of release 1.5's port mends and of release 1.6's mends, the reference
model with its tests and vectors, the RTL of both levels at full size (the engine's frozen at
commit 2c388b0, the top's last changed at commit be747ec), the self-checking testbench (with its
runs at full throughput, a run for each mended port fault, the queued clear cases and the mutant
bar met at both levels) and the coder's unit bench with its FIFO fill run, constraints of both
levels in both modes with every exception explained, synthesis, the floorplan, the power grid and
bump map, scan swap and stitching by clock gate, spare clusters, placement with the noise cure
step, clock trees rooted at the clock port buffers, routing with decap fill, the ECO stage and GDS
of both levels with the kit's memory views, SIGNOFF PASS of both levels in the release run and
with `--release`, the project's own checks on the routed layouts (scan shift against the chain
lists, four-state runs with the cell checks, flat timing with the closure margins, layout and
clock figures with the outline targets, register file markers, the grid's inputs, the flow's slack
against sign-off's, the area census and power split, the timing views against the netlists, with
the views moved for the slews of preset and clear arcs), the hand-off views, chain lists,
shift-mode views and timing reports (`make handoff`), the integration guide
(`doc/integration.rst`) and CI; the top's pins kept from layout run 40 (`flow/fbc_top.pins.txt`);
for release 1.4, the interrupt on IDLE as a metal-only change on the top's spares
(`eco/idle_irq/`, at commit 6a824b4).

Open:

| Item | Best figure | Cause |
|---|---|---|
| Engine netlist area (`signoff/pending` engine_area) | 4,872.4 um2 against 4,741 um2 (commit 2c388b0) | three recoveries took 7.5 % of the 10 %; the rest is flops that the function needs: the output FIFO's 2,048 bits (its depth and tail enter the rate controller's bound), the quantizer's stages before the decision, the packer's window and the coefficient writer's held columns |
| Placed cells (`signoff/pending` placed_cells) | 145,352 with 2,786 spare and 2,674 noise cure cells, 139,892 without them, against about 108,000 (runs 39 and 47) | without spares and cures 0.1 % above release 1.2's 139,721; the rest lies in units that the first plan sized too small for the throughput (the 16-word output FIFO, the two-lane wavelet, the coefficient writer) and their scan flops; `NUM_STEPS` is at its least value of 3 |
| Surviving mutants | engine 4 of 30 and 1 of 20, top 2 of 30 and 2 of 20, each with its reason in `tb/README.rst` | five of them (a clock or clock gate inverted, a test enable inverted, a read enable stuck, a FIFO count bit) are caught only by the four-state runs' cell checks, since the sign-off's bench may not reach inside the design; four (engine 104, top 26, 100 and 105) change no value that any input can reach under the fixed block schedule |
| Metal-only change on an engine | none made | the procedure (`doc/integration.rst`, "Metal-only changes") has been used once, on the top |

Weaknesses that stay:

* Hold at FF is met with little to spare (engine +5.46 ps, top +5.23 ps against the 5 ps margin),
  because the ECO stage repairs to that margin and no further. The inputs of both levels are
  repaired 2 ps beyond it, because the layout's session with three corners picks another reference
  register for the port budgets than sign-off does at FF alone (records "Area recovery of release
  1.2" and "Port mends of release 1.5").
* The top's register skew is 38.1 ps at SS (release 1.5: 27.9; release 1.2: 15.1), the flow's
  register spread too, with the memories' clock pins left out. The tree starts at the north pin
  and reaches the spare flops in the channels between the engines, and the cause of the rise over
  release 1.5 was not traced. No clock pin has over 60 ps of slew at SS in the flow's figures, and
  sign-off's clock slew of 22.0 ps at TT, its port register skew of 10.0 ps against 50 ps and hold
  pass.
* The top's noise cure step adds 2,637 buffers and resizes 770 cells on global routes, on the nets
  into and over the engines, and its 2,670 cure cells draw 2.28 mW. Nothing on this machine analyses crosstalk, so what they cure is not
  measured. Cells that the tool's other steps add for noise cannot be told apart from their
  repairs, and are in no cure list.
* The spares' reach is a straight distance to each cluster's centre, as specified. Wire runs along
  the axes, so a row point can be up to about 23 um of wire from its cluster.
* The engine's register files are clocked from the root through feeders, now from the clock port
  buffer's net. Their lead grew from 107.7 to 124.2 ps at SS. Eight tree buffers that
  shared a driver with registers stay on it with no load, to keep those registers' arrival.
* The kit gives no Liberty view, capacitance or leakage for its decap cells, so no figure of
  dynamic drop or decap leakage is claimed.
* The wavelet levels take some words from the register files a cycle after the read, which relies
  on a register file holding its output while it is not read. The integration guide states this as
  a requirement on any memory that replaces the kit's. The project's memory models do, and no
  other model of the memories was checked.
* The flow's setup still differs from sign-off's at some endpoints, always on the safe side
  (`runs/correlation.txt`).
* Where a queued bit's write toggle and its clear request reach the main domain in the same
  cycle, which only a late synchronizer capture brings about, the clear keeps just the events of
  the 4 cycles before it. The zero-delay runs never reach that cycle, so a copy of the RTL that
  drops this case passes every run (`tb/README.rst`, "Limits").
* The top's views take each output's load dependence from its output buffer's lumped table, with
  load points at the pin's own 0.30 fF and then 5.76, 46.08 and 92.16 fF. At `axi_wvalid` the
  view's earliest delay at SS grows by 14.13 ps from no load to 5 fF, where the netlist's grows by
  13.10 ps (top alone, no derates), so at 5 fF the load alone puts the view about 1 ps late. The
  comparisons time one load (5 fF) and one input slew (an ideal edge); other points of the tables
  were not compared.
* No run drives an `hclk` period above 3 `clk` periods, where an enable that `hresetn` cuts short
  can start one block. The statement rests on the synchronizer's timing.

RTL freeze: the engine's RTL is frozen at commit 2c388b0, the last RTL change of release 1.2,
and the top's at commit be747ec, release 1.6's queued clear. Their reasons stand in the commit
messages and in `runs/README.rst`. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit message and in `runs/README.rst`.

## Using the repository

You need the tools of the machine that this project runs on: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst` (which also
gives their versions and which tool runs each step), OpenROAD, Verilator, KLayout's Python
module, Python 3.11 with pytest, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a link
to a folder outside the checkout if you want results kept elsewhere.

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model tests, tests of the view move script (`make script-test`), `signoff` lock, design, bench, mutant and coverage checks of both levels, synthesis, engine placement, equivalence of the placed engine, early sign-off checks of both levels and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-engine`, `make final-engine`, `make abstract-engine`, `make final-top` | floorplan, grid, scan, spare clusters and placement, then clock tree, routing with decap fill, the ECO stage and GDS of each level, and the routed engine's abstract for the top |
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
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of the engine and the top (`SIGNOFF_ARGS=--record` writes their figures to `runs/signoff.csv`), and every check of the project's own; 45 minutes on 15 cores for release 1.7 |
| `make area-census`, `make area-census-broken`, `make area-census-broken-cures` | cells and area of both levels by unit and class, synthesized and routed, with the spare cells, noise cures, clock port buffers and decap, and censuses of a cut netlist, a cut cure list and a missing cure list, which must fail |
| `make power-split`, `make power-split-broken` | the power of the spare cells, noise cures, clock port buffers and decap of each level from sign-off's power of every instance, and splits of a cut power list, a cut cure list and a missing power list, which must fail |
| `tb/unit/run_coder_unit.sh` | the coder's unit regression, with the run that fills the output FIFO to the rate controller's bound and reports its fill |
| `make rtl-compare`, `make rtl-compare-fault` | the RTL against a revision's (`RTL_COMPARE_BASE`, release 1.1 by default) cycle by cycle in the top-level testbench, and a forced fault, which must fail (`tb/compare/README.rst`) |
| `make pin-list-top` | the top's pin list for the pins stage from a placed DEF (`PIN_LIST_DEF`, with its run in `PIN_LIST_SOURCE`) |
| `make idle-irq` and the other `idle-irq-*` targets | the metal-only change of release 1.4 (`eco/idle_irq/README.rst`), in a checkout of commit 6a824b4, where the Makefile includes `eco/idle_irq/eco.mk` |
| `make equiv-engine` | proof of the last engine netlist against the RTL |
| `make early` | `signoff run --early` on both levels |

The layout scripts are in `flow/`, the constraints in `constraints/`, the sign-off
configurations and pending list in `signoff/`, and the design descriptions in `designs/`.
`tb/README.rst` describes the testbench and `tests/cases/README.rst` the vectors.
