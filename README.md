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

Both levels are taken through synthesis, floorplan, power grid, scan, placement, clock tree,
routing and GDS, and both give **SIGNOFF PASS** in whole runs of the sign-off command
(`runs/signoff_fbc_engine.txt`, `runs/signoff_fbc_top.txt`). `make signoff` was run end to end
in a clean checkout of commit 1c8a4ce: it rebuilt both levels with the same figures as runs 10
and 12, gave SIGNOFF PASS at both levels, and the project's own checks on the routed netlists
passed (scan shift of every chain, the four-state runs, flat timing across both levels, the
layout and clock figures, the hand-off views). The RTL is frozen. The cell count stays above
the plan (see `signoff/pending`).

## Targets and results

Figures come from the engine's layout of commit 4cd9be4 and the top's of commit 74a846c (runs 10
and 12 in `runs/README.rst`) and the whole sign-off runs of both levels on them, unless the row
says otherwise. The engine's RTL and constraints are the same in both commits.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Input rate | 7,960 pixels a kcycle or more | 8,000 | testbench `workload` | met |
| Output rate | 15,920 bytes a kcycle or more | 16,000 | testbench `workload` | met |
| Testbench, gate-level runs, coverage | all pass, 90 % | 9 of 9 runs, 18 of 18 gate-level runs and 100 % lines and branches at both levels | sign-off of both levels | met |
| Main clock at SS, both modes, 5 % OCV | no negative setup slack | engine +51.7 ps, top +87.2 ps | sign-off of both levels | met |
| Hold at FF | no negative hold slack | engine +4.9 ps, top +6.4 ps | sign-off of both levels | met |
| Flat timing of both levels, both modes | no negative slack | setup +51.8 ps (func SS), hold +4.9 ps (func FF) | `runs/flat_timing.rst` | met |
| SLVT share | 25 % of cells at most | engine 1.9 %, top 2.0 %, chip 1.9 % | `runs/figures.txt` | met |
| Starting utilization of each engine | 56 % | 55.9 % (engine 120.5 x 120.7 um) | `runs/figures.txt` | met |
| Channels between partitions | 10 um at most | 5.36 um north to south (top die 291.1 x 248.9 um, 72,470 um2) | `runs/figures.txt`, sign-off | met |
| Placed cells | about 108,000 | 178,610 routed (4 x 41,223 + 13,718) | runs 10, 12 | open |
| Static IR drop at peak power | 0.6 % engine, 1.8 % top | engine 0.312 % (33.8 mW), top 1.500 % (150.0 mW) | sign-off of both levels | met |
| Equivalence and RTL match | proved | both levels | sign-off of both levels, CI | met |
| Mutants caught | 85 % of all, 70 % of control | engine 26 of 30 and 18 of 20, top 27 of 30 and 18 of 20 | sign-off mutants | met |
| DRC, LVS, routing, grid | clean | both levels clean | sign-off of both levels | met |
| Register and port skew (ASAP7 bar 30 ps) | 30 ps at most | engine 13.6 and 7.4 ps, top 25.7 and 5.0 ps | sign-off of both levels | met |
| Clock skew across the engine boundary, flat | no target; reported | launch minus capture, top to engine -22.2 to +28.2 ps, engine to top -16.2 to +21.7 ps (SS and FF) | `runs/figures.txt` | reported |
| Scan shift, four-state runs | every chain shifts, no unknown control output after reset | 4 and 19 chains; 9 of 9 runs on the RTL and on the routed netlists | `runs/dft_and_x.rst` | met |

Cells by level and unit, at the first synthesis (four candidates, commit c518983), after
`NUM_STEPS` was set to 3 and at placement (CI run of commit 4453fd4, runs 6 and 7):

| Level or unit | Planned | Synthesis, 4 candidates | Synthesis, 3 candidates | Placed, 3 candidates |
|---|---|---|---|---|
| `fbc_engine` | 24,000 | 34,917 | 31,705 | 33,816 |
| quantizer | 10,000 | 9,283 | 6,560 | - |
| packer and output FIFO | 4,000 | 7,125 | 7,132 | - |
| rate controller, transform, schedule | 3,000 | 1,211 (rate controller) | 1,051 (rate controller) | - |
| wavelet, both levels | 4,500 | 9,032 | 9,033 | - |
| buffer control (input, coefficient writer) | 2,500 | 2,912 | 2,913 | - |
| `fbc_top` (own logic) | 12,000 | 5,225 | 5,220 | 7,747 |
| four engines and the top | 108,000 | 144,893 | 132,040 | 143,011 |

Open items and their figures stand in `signoff/pending`. The run table and the records of each
run that decided something are in `runs/README.rst`.

## Deviations

* The layout and sign-off read a copy of the 128x64 register file's LEF whose M4 supply stripes
  stand 96 nm from the signal pins, as the 64x64 register file's LEF has them. The kit's LEF
  keeps 24 nm, under the 72 nm that wide M4 needs, and left 610 router markers at those pins.
* Sign-off reads copies of the memories' Liberty views without their power figures, because it
  adds the specification's memory power estimate to what a view states, and the kit's views
  state 5.4 mW of placeholder clock-pin energy for each register file.
* Hold repair adds 6,098 buffers to each engine and 3,723 to the top (runs 10 and 12), mostly on
  scan shift paths, about 28,100 of the 70,600 routed cells above the plan.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the design
review table (`doc/design_review.rst`), the reference model with its tests and vectors, the RTL
of both levels at full size, now frozen, the self-checking testbench (nine runs, full
throughput, the mutant bar met at both levels), constraints of both levels in both modes with
every exception explained, synthesis, the floorplan with macro and pin placement by query, the
power grid and bump map, scan swap and stitching, placement, clock trees, routing and GDS of
both levels, SIGNOFF PASS of both levels in whole runs, the project's own checks on the routed
netlists (scan shift, four-state, flat timing, layout and clock figures), the hand-off views
(`make handoff`) and CI.

Open: the cell count (above the plan even with `NUM_STEPS` at its least value of 3, mostly hold
buffers on scan shift paths), the engine's thin hold margin (+4.9 ps at FF), and the surviving
mutants listed in `runs/README.rst`.

RTL freeze: the RTL of commit 4cd9be4 is frozen. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message and in `runs/README.rst`.

## Using the repository

You need the tools of the machine that this project runs on: the sign-off command `signoff`,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, Python 3.11 with pytest, and the ASAP7 platform under `$FLOW_HOME`. Make `build` a
link to a folder outside the checkout if you want results kept elsewhere.

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model tests, `signoff` lock, design, bench, mutant and coverage checks of both levels, synthesis, engine placement, equivalence of the placed engine, early sign-off checks of both levels and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-engine`, `make final-engine`, `make abstract-engine`, `make final-top` | floorplan, grid, scan and placement, then clock tree, routing, filler and GDS of each level, and the routed engine's abstract for the top |
| `make scan-shift-engine`, `make scan-shift-top`, `make four-state` | the scan shift simulation of every chain and the four-state run (`FOUR_STATE_NETLIST=build/fbc_top/final/fbc_top.v` runs the routed netlists) |
| `make flat-timing`, `make figures` | flat timing of the routed top with its four engines, and the SLVT share, utilization, channels, clock arrival and skew at port registers and across the levels |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, the constraints of both modes, and the bump map |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of the engine and then of the top (`SIGNOFF_ARGS=--record` writes their figures to `runs/signoff.csv`), and the project's own checks: scan shift of the routed netlists, the four-state runs, flat timing, the figures and the hand-off views; 84 minutes on 15 cores |
| `make equiv-engine` | proof of the last engine netlist against the RTL |
| `make early` | `signoff run --early` on both levels |

The layout scripts are in `flow/`, the constraints in `constraints/`, the sign-off
configurations and pending list in `signoff/`, and the design descriptions in `designs/`.
`tb/README.rst` describes the testbench and `tests/cases/README.rst` the vectors.
