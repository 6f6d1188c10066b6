Runs
====

Every layout run that decided something is listed here, failed ones too, with the commit it was
built from. Stage names follow the flow: synthesis, floorplan (with scan swap), placement, clock
tree, route and final (filled, streamed to GDS). Setup timing is at the slow corner (SS, 0.63 V,
100 C) in functional mode with 5 % OCV and 30 ps of setup uncertainty, with ideal clocks and
placement wires up to placement and extracted wires and built trees after routing. Hold is at
the fast corner (FF) with 8 ps of uncertainty. Overflow is global-route overflow and DRC the
router's own markers on the final database.

=== ========== ========== ========= ======== ======= ====== ======== ===== ========== ===========
Run Level      Commit     Stage     WNS (ps) TNS     Hold   Overflow DRC   Cells      Core (um2)
=== ========== ========== ========= ======== ======= ====== ======== ===== ========== ===========
1   fbc_engine 44feaf4    placement -15.9    -44.9   \-     \-       \-    37,638     14,888
2   fbc_top    44feaf4    placement +45.9    0       \-     \-       \-    7,595      \-
3   fbc_engine d03427e    placement +74.7    0       \-     \-       \-    33,816     14,030
4   fbc_top    32d8a56    placement -40.1    -40.1   \-     \-       \-    7,698      71,335
5   fbc_top    a7c4be6    placement +109.1   0       \-     \-       \-    7,488      71,335
6   fbc_engine 4453fd4    placement +74.7    0       \-     \-       \-    33,816     14,030
7   fbc_top    4453fd4    placement +52.3    0       \-     \-       \-    7,747      71,335
8   fbc_engine 5a39a29    final     +58.9    0       +4.8   0        0     42,191     14,030
9   fbc_top    5a39a29    final     +109.0   0       +8.0   0        0     14,011     71,335
10  fbc_engine 4cd9be4    final     +36.6    0       +5.4   0        0     41,223     14,024
11  fbc_top    4cd9be4    final     +111.6   0       +6.8   0        0     13,956     71,308
12  fbc_top    74a846c    final     +87.9    0       +5.4   0        0     13,718     71,308
13  fbc_engine 82920e6 w  route     +45.7    0       +5.5   0        610   40,499     14,024
14  fbc_engine 82920e6 w  route     +37.3    0       +6.4   0        627   36,816     14,024
15  fbc_engine 82920e6 w  route     +42.9    0       +5.7   0        1,435 37,099     14,024
16  fbc_engine 82920e6 w  clock     +35.8    0       +5.7   \-       \-    36,675     14,024
17  fbc_engine d59d8b3    final     +30.5    0       +8.3   0        0     37,437     14,024
18  fbc_top    d59d8b3    final     +93.2    0       +9.2   0        0     11,939     71,308
19  fbc_engine d271497 w  final     +39.5    0       +8.0   0        0     37,411     14,024
20  fbc_engine d271497 w  final     +39.0    0       +5.9   0        0     37,151     14,024
21  fbc_engine d271497 w  final     +41.1    0       +8.6   0        0     37,530     14,024
22  fbc_engine d271497 w  final     +40.7    0       +7.8   0        0     37,367     14,024
23  fbc_engine 5bbd364    final     +37.5    0       +5.1   0        0     36,599     14,024
24  fbc_top    5bbd364    final     +75.9    0       +5.0   0        0     10,881     71,308
25  fbc_engine 5bbd364 s  final     +41.1    0       +5.1   0        0     36,131     14,024
26  fbc_engine 5bbd364 w  final     +38.9    0       +5.1   0        0     35,913     14,024
27  fbc_engine dd0b109 w  final     +34.2    0       +5.1   0        0     33,774     13,392
28  fbc_top    dd0b109 w  final     +68.3    0       +5.2   0        0     8,075      68,444
29  fbc_engine 2c388b0 w  final     +40.2    0       +5.2   0        0     32,948     13,292
30  fbc_top    2c388b0 w  final     +59.0    0       +5.1   0        0     7,921      67,372
31  fbc_engine a16de99    final     +40.2    0       +5.2   0        0     32,948     13,292
32  fbc_top    a16de99    final     +59.0    0       +5.1   0        0     7,921      67,372
33  fbc_top    51484fd w  final     +130.1   0       +5.1   0        0     7,900      67,372
34  fbc_engine bef089d    final     +35.2    0       +5.1   0        0     32,951     13,292
35  fbc_top    bef089d    final     +127.5   0       +5.3   0        0     7,917      67,372
=== ========== ========== ========= ======== ======= ====== ======== ===== ========== ===========

Cells are placed cells without fill, decap and taps, as the sign-off placement check counts them.
Runs 1 and 2 used ``NUM_STEPS`` = 4, the later runs 3. Runs 6 and 7 are the CI run of commit
4453fd4, after the assertion guards, the decoded array reads and the enable-clear rule; the engine's
netlist was unchanged by them, and the top's grew by 259 placed cells. Runs 13 to 16 were built from
the working tree on commit 82920e6 (``w``) and stopped at the stage given. Their timing and cells
are those of the clock tree stage, and their DRC the router's markers where the route ran.

From run 19 on, the routed stages extract as sign-off does, and timing after routing is the
flow's own on that extraction. Runs 19 to 22 were built from the working tree on commit d271497
with the settings that the record "ECO stage and hold repair on extracted wires" gives, and run
25 (``s``) with the settings file ``runs/eco_demo.cfg.tcl``. Runs 23 and 24 are the flow of
release 1.1. Runs 23 to 25 were first built from commit fe74abb and the first release builds ran
on commits d801d78 and 35c4378, none of which the history holds: their changes stand, with the
same content, in commits cf87cee to 5bbd364. The release build of commit 5bbd364 rebuilt runs 23
and 24 with the DEF digests that the grid record holds, and run 25 was built again on it (record
"Release 1.1 build"), so the table names that commit.

Runs 26 to 32 are those of release 1.2 (record "Area recovery of release 1.2"). Run 26 is the
release 1.1 engine with its register files clocked from the root of the tree, built from the
working tree on commit 5bbd364 with 4 layout threads. Runs 27 and 28 were built from the working
tree on commit 1a0ec3d with the RTL of commit dd0b109, shared mask tie cells and the repair against
crosstalk turned off, and runs 29 and 30 from the working tree on commit 2c388b0 with the flow
that commits 2ed7145 to b7aed8a hold. Runs 31 and 32 are ``make signoff`` of commit a16de99 in a
clean checkout, whose DEF files equal those of runs 29 and 30. Their sign-off failed on two
items: the top's ``rst_n`` had lost its buffer, and the engine's hold at FF was +3.7 ps at an
input. Run 33 is the top with the reset port's buffer kept, on the engine of run 31, built from
the working tree on commit 51484fd. Runs 34 and 35 are the layouts of commit bef089d, which keeps
that buffer and times the engine's inputs' hold 2 ps early in the layout.

Records
-------

* `Trial placement and the candidate count`_ (runs 1 to 3)
* `Scan budget at the top`_ (runs 4 and 5)
* `Floorplan check on a bad input`_ (on the database of run 1)
* Scan shift and four-state simulations: the separate record ``dft_and_x.rst``
* Flat timing of the routed top with its four engines: the separate record ``flat_timing.rst``
* `First routed layouts`_ (runs 8 and 9)
* `Whole sign-off runs of the engine`_ (on run 8's layout)
* `First whole sign-off run of the top`_ (on run 9's layout)
* `Gate-level runs of the top`_ (runs 10 and 11, and the whole sign-off runs on them)
* `Reset constraints and flat timing`_ (run 12 and the flat timing of runs 10 and 12)
* `Whole build from a clean checkout`_ (``make signoff`` of commit 1c8a4ce)
* `The kit's register file view and hold repair at its cause`_ (runs 13 to 18)
* `Release build`_ (``make signoff`` of the release 1.0 commit)
* `Release 1.1 build`_ (``make signoff`` of the release 1.1 commit, runs 23 and 24)
* Extraction and slack correlation: the separate record ``correlation.rst`` (runs 17 to 24)
* ECO stage and hold repair on extracted wires: the separate record ``eco.rst`` (runs 19 to 25)
* Timing views of shift mode: the separate record ``shift_views.rst`` (runs 17 and 18)
* Area census of both levels: the separate record ``area_census.rst`` (runs 23, 24, 31 and 32)
* `Area recovery of release 1.2`_ (runs 26 to 35)
* Liberty views against the netlists at every port: the separate record ``view_compare.rst``

Trial placement and the candidate count
---------------------------------------

The first synthesis of the engine at four candidates gave 34,917 cells with 10,008 flops, and the
first placement 37,638 cells (run 1). With the top's 7,595 (run 2), four engines and the top come
to about 158,000 placed cells against the planned 108,000. The placed total falls with
``NUM_STEPS``, so three candidates come nearest, and the package was set to 3 (commit a83cbfb).
That took 3,200 cells out of each engine's synthesis (31,705) and 3,800 out of its placement
(run 3). The total is now about 142,700, still 32 % over the plan.

The overrun is in units the plan sized small, not in the quantizer:

==================== ============== ========== ============
Unit                 Planned cells  Synthesis  Flops
==================== ============== ========== ============
quantizer (3 cand.)  10,000 (4)     6,560      882
packer and FIFO      4,000          7,132      3,077
wavelet, both levels 4,500          9,033      2,966
coefficient writer   (in 2,500)     2,818      1,550
==================== ============== ========== ============

The output FIFO holds 16 words of 128 bits in flops (2,380 flops), which the rate controller's
bounds need (see "Florissant-FBC specification", Rate controller). The wavelet keeps two pixel
lanes that are busy only every other cycle, and the coefficient writer assembles whole 64-bit
words before it writes. Both can be shared over time at the cost of RTL rework, which is left
open.

In run 1 the worst paths were the quantizer's one-cycle multiply (``recip_q`` to ``level_q``,
-15.9 ps), chains of full adders with no wire problem. Run 3 met timing with 74.7 ps to spare.
The rate controller's one-cycle loop (``u_coder.u_rate_ctrl.block_bits`` back to itself through
the compares, the priority select and the adder) has 246.1 ps of slack in run 3::

    Startpoint: u_coder.u_rate_ctrl.block_bits[0]$_DFFE_PP_
    Endpoint: u_coder.u_rate_ctrl.block_bits[12]$_DFFE_PP_
          699.7   data arrival time
          945.8   data required time
          246.1   slack (MET)

Scan budget at the top
----------------------

Bringing the engines' sixteen chains to top-level ports (commit e8361da) gave the functional
mode a new path from ``scan_in`` over the spine to each engine's chain input. With 500 ps of
input delay it missed by 40.1 ps (run 4)::

    Startpoint: scan_in[11] (input port clocked by clk)
    Endpoint: u_engine2 (rising edge-triggered flip-flop clocked by clk)
          933.4 v u_engine2/scan_in[0] (fbc_engine)
          -40.1   slack (VIOLATED)

The scan port budget is the project's own, because the specification gives none. It was set to
300 ps each way in the constraints and the sign-off configuration (commit a7c4be6), and the top
then met timing with 109.1 ps to spare (run 5). Shift mode runs at 100 MHz and is not affected.

Floorplan check on a bad input
------------------------------

The floorplan and scan check that CI runs on the placed engine was given a copy of run 1's
database with one coefficient bank turned to R180 and ``in_data[7]`` moved to the west edge. It
failed on exactly those faults and passed the rest::

    FAIL  memories: rows against their edges, R0 or MY, pin edges open (g_coef_bank\[1\].u_memory.u_mem
          is R180, only R0 and MY keep its pins on a side edge; ...)
    FAIL  pins on their edges and stretches: 2 faults {in_data[7] at left 80.012, outside right
          69.552-121.716} {in_data[8] out of bit order}, 0 unplaced
    FAIL  in_* on the northern and out_* on the southern half of the right edge {in_data[7]}
    PASS  chains on clk: 4 of lengths 2502,2502,2502,2502

First routed layouts
--------------------

Runs 8 and 9 took both levels through the clock tree, routing, filler and the GDS stream. The
engine's tree has 1,019 buffers and puts its registers at 234 to 256 ps (slow corner), and the
register files within that range. At the top the staging memories are taken off the clock for
the tree and hung on copies of their nearest leaf buffers, and the registers land at 372 to
404 ps, the engines' own insertion (239 to 296 ps) on top of their pin arrival (149 to 151 ps).

The first engine route left 610 router markers, all on M4 at the 128x64 register files. Their
LEF puts the M4 supply stripes 24 nm from the signal pins, under the 72 nm that a wide M4 shape
needs, where the 64x64 register file's LEF keeps 96 nm. The layout is now made with a copy of
that LEF whose stripes stand back 96 nm from each side edge, as the 64x64 has them, and the
sign-off configurations name that copy. Routing then left no marker. This changes a memory's
drawn supply pins, which the register file, having no layout of its own, allows, and it is
listed as a deviation in the README.

Hold repair added 6,231 buffers to each engine and 2,489 to the top (then 623 and 1,231 more on
global routes), mostly on scan shift paths between differently gated branches. They take the
placed total to 182,775 cells (4 x 42,191 + 14,011). Stitching the chains by clock leaf would
cut them and is left open. The engine's hold margin at the fast corner is thin (+4.8 ps), and
flat timing across the levels, which reads hold inside a block a few ps worse, has not been run.

=================== ================= ================
Figure              Engine (run 8)    Top (run 9)
=================== ================= ================
Clock buffers       1,019             209 clk, 27 hclk
Hold buffers        6,854             3,720
Register spread SS  21.2 ps           32.8 ps
Wire length         264,838 um        203,999 um
Vias                412,857           126,553
=================== ================= ================

Not run yet at this point: flat timing across the levels and the top's whole sign-off run.

Whole sign-off runs of the engine
---------------------------------

The first whole run of the engine (``signoff_fbc_engine_first.txt``) passed 24 checks and failed
four:

* gatesim: every run stopped at the first clock edge on the write master's assertion "more than 16
  bursts waiting for B". From a random start the reset synchronizer's output kept its start value
  until a clock edge, because ``rst_n`` was low from time 0 with no falling edge, so the assertion
  looked at random state. The testbench now drops ``rst_n`` 1 ps after time 0 (commit 6561be6),
  and all 18 gate-level runs pass.
* routing: 68 markers on M4 at the 128x64 register files, the LEF fault described above.
* ir: 0.667 % on VDD and 0.649 % on VSS against 0.6 %, at the input buffers. The kit's views of
  the register files state 5.4 mW of clock-pin energy each, and sign-off adds the specification's
  estimate (1.5 or 2.0 mW) on top, so the memories counted 72.3 mW where the specification
  assumes 17. Sign-off now reads copies of the memories' views without power
  (``scripts/macro_power_views.py``, commit be36388). Power fell from 89.0 to 33.9 mW and the
  drop to 0.296 %.
* record: no row in ``runs/signoff.csv`` yet.

The second whole run on the same layout, with those fixes, gave ``SIGNOFF PASS fbc_engine``
(``signoff_fbc_engine.txt``, commit 5a39a29) and wrote the engine's rows of
``runs/signoff.csv``:

==================== ========== ==========
Figure               First run  Second run
==================== ========== ==========
Checks passed        24         27
Setup slack (SS)     +65.1 ps   +65.1 ps
Hold slack (FF)      +4.7 ps    +4.7 ps
Power                89.0 mW    33.9 mW
IR drop              0.667 %    0.296 %
Router markers       68         0
==================== ========== ==========

First whole sign-off run of the top
-----------------------------------

The top's first whole run (``signoff_fbc_top.txt``) first stopped at the grid check, because the
bump map had not been given to sign-off as feed points. The bump map's 144 VDD and 135 VSS
points on M9 now stand as ``power.sources`` in a file generated from it
(``scripts/bump_sources.py``, commit bc57c67). The run on that configuration passed 28 checks,
levels among them on the engine's passing run, and failed one:

* gatesim: every gate-level run stops at the first clock edges on the engine's RTL assertion
  "more staging credits than staging slots". At the top, the engines are simulated as RTL beside
  the top's netlist. An engine's reset reaches its registers through a synchronous flop in the
  top and a boundary flop in the engine, so from a random start it keeps a random value for two
  edges, and the assertions already judge random state. The fix is an asynchronously asserted
  reset synchronizer at each engine's boundary, fed from the top's synchronized reset, which
  changes both levels and needs a new layout and both whole runs. It is listed in the pending
  list.

===================== ============ ============
Figure                Engine       Top
===================== ============ ============
Setup slack (SS)      +65.1 ps     +113.5 ps
Hold slack (FF)       +4.7 ps      +7.2 ps
Power                 33.9 mW      150.3 mW
Static drop           0.296 %      1.504 %
Register skew         19.2 ps      20.7 ps
Port register skew    9.3 ps       13.3 ps
DRC, LVS, routing     clean        clean
===================== ============ ============

The two drops add to 1.80 % of the supply against the 2.4 % that the specification allows at
the measured peak power.

Gate-level runs of the top
--------------------------

The top's gate-level runs had three causes of failure, found one behind the other with
``signoff run --only gatesim`` on the synthesized and routed netlists:

* The engines' reset reached their registers through a top flop and the engine's boundary flop,
  so from a random start an engine ran two edges on random state while its RTL checks already
  judged it. Each engine now has its own ``fbc_reset_sync`` at the boundary, fed from the top's
  synchronized reset (commit 879d729). The release latency from the top's synchronizer is two
  edges, as before.
* With that fixed, the ``config`` and ``fabric_reset`` runs read the step table and BASE with
  their old values after ``hresetn``. The testbench released ``hresetn`` by a nonblocking
  assignment at the ``hclk`` edge itself, and in the zero-delay netlist run the registers behind
  clock gates took their clock after the edge's other updates and so saw the reset already high.
  The RTL and the four-state netlist run (which orders the updates as the language does) did not
  show it. The testbench now releases ``hresetn`` 0.1 ns after the edge (commit 4cbfdfa).
* One random start in four still failed at the first edge on the coder's and the engine's checks.
  When the top's synchronizer starts at 0, the engine's inferred synchronizer sees no falling edge
  at time 0 and keeps its start state up to the first clock edge. Checks on the falling edge were
  tried and dropped, since the clock's own start value gave a falling edge at time 0 (commits
  c1331ef and 3ea054f). ``fbc_reset_sync`` now instantiates the kit's ``DFFASRHQNx1`` for its two
  stages, like the clock gate's cell, and the cell's gate-level model clears it at power-on
  (commit 4cd9be4). All 18 gate-level runs of the top pass, and the pending row is removed.

The layouts of commit 4cd9be4 (runs 10 and 11) then gave **SIGNOFF PASS** at both levels in
whole runs with ``--record`` (``signoff_fbc_engine.txt``, ``signoff_fbc_top.txt``):

===================== ============ ============
Figure                Engine       Top
===================== ============ ============
Checks passed         27           29
Setup slack (SS)      +51.7 ps     +115.0 ps
Hold slack (FF)       +4.9 ps      +6.5 ps
Power                 33.8 mW      150.0 mW
Static drop           0.312 %      1.500 %
Register skew         13.6 ps      27.5 ps
Port register skew    7.4 ps       9.1 ps
Mutants caught        26/30, 18/20 27/30, 18/20
Placed cells          41,223       13,956
DRC, LVS, routing     clean        clean
===================== ============ ============

The engine's setup slack fell from +65.1 to +51.7 ps against run 8 on a quantizer path whose
placement moved with the new netlist; nothing else in the path changed. The recovery check of
the engine's synchronizer from ``rst_n`` has +203.6 ps at the slow corner in the flow's report.

Surviving mutants of the sign-off's check, from ``signoff run ... --only bench,mutants`` at
commit 3bc6958 (``build/mutants_engine`` and ``build/mutants_top``, the top's with
``+test=block_count`` added to its runs):

* Engine, 26 of 30 and 18 of 20 caught: the output FIFO's ``pair_count[4]`` inverted at its
  adder, the 64x64 register file's write clock inverted, the coding clock gate's ``SE`` inverted
  and a 128x64 register file's read enable stuck at 1 change no port value in a zero-delay run,
  and the sign-off's bench may not reach inside the design. The four-state runs now bind checks
  to every clock gate and memory, and these catch all four: a gate that opens every second
  cycle while idle, a memory clock that rises at a falling edge, a test enable that reads 1 with
  ``scan_en`` low, and a read while idle. The rate controller's ``decide_valid`` stuck at 1 in
  ``prev_len`` and the first wavelet level's ``stage_valid[6]`` inverted in ``previous_even``
  change no value under the fixed block schedule, and nothing catches them.
* Top, 28 of 30 and 19 of 20 caught: the clock of a staging slot's gate inverted is caught only
  by the four-state runs' clock check. The first wavelet level's ``next_row_pair != 7`` stuck at
  1 in a read enable fetches a word that is never used, and a constant bit inverted in the
  coder's plane address compare reads the same word a cycle early. Nothing catches these two.

Two former survivors are caught by new stimulus. BLOCK_COUNT bit 11 stuck at 0 fails the new
``block_count`` run, which sends 2,080 blocks in 2.0 s and is listed in the top's runs of
``designs/fbc_top.json``. The input buffer's ``beat_count != 0`` stuck at 0 fails ``coder_wait``,
which now holds the stream inside a block of engine 3 and counts the bursts that may follow.
The remaining survivors stay listed as weaknesses of the testbench, with their reasons in its
README. Before is a clean copy of commit 951a7a1, and each run had 4 cores:

============== ============ ============ ========== ==========
Level          All drawn    Control      Bench      Mutants
============== ============ ============ ========== ==========
Engine before  26 of 30     18 of 20     80 s       348 s
Engine after   26 of 30     18 of 20     146 s      357 s
Top before     27 of 30     18 of 20     79 s       547 s
Top after      28 of 30     19 of 20     97 s       556 s
============== ============ ============ ========== ==========

The bench check's time is mostly its compile. The engine's run after shared the machine with a
compile of the mutated netlist, which its 146 s shows. The top's ten runs take 3.3 s together,
2.0 s of it in ``block_count``. The coverage check still finds 100 % of lines and branches at
both levels (``--only design,coverage``, 1,183 and 470 at the top, 825 and 306 in the engine),
and ``--only gatesim`` passes at both levels with the new runs (156 s at the top, 362 s in the
engine).

Reset constraints and flat timing
---------------------------------

Flat timing of runs 10 and 11 failed where each level alone passed: setup -458.3 ps in the
``path delay`` group (shift, SS) and -422.7 ps on ``clk`` (func, SS). Both paths ran through an
engine's reset synchronizer. The top's constraints turn on the clear arcs to time the gated
handshake outputs, and in a flat session that also opens the engines' synchronizers:

* the bound of every path from ``rst_n`` to one period then reached, through both
  synchronizers' clears, the reset logic of every engine register;
* a clock edge at the top's synchronizer seemed to launch a fall of its output into the engines'
  clears and on to the engines' clock gate enables, which cannot happen, since either stage falls
  through its clear alone.

The bound from ``rst_n`` now covers only the four gated outputs, and the release at the
synchronizer's clear pins has no check (commit 74a846c). The flat timing script cuts the paths
through set and clear pins into register and clock gate enable inputs, with the reason and the
proof; at the top's own sign-off those paths do not exist, and an exception there matched no
path and failed the exceptions check until it moved into the script. Run 12 is the top's layout
with these constraints. Its whole run with ``--record`` gives SIGNOFF PASS with 29 checks
(``signoff_fbc_top.txt``); the engine's passing run of commit 4cd9be4 stands, since the engine
is unchanged.

==================== ============ ============
Figure               Run 11       Run 12
==================== ============ ============
Setup slack (SS)     +115.0 ps    +87.2 ps
Hold slack (FF)      +6.5 ps      +6.4 ps
Power                150.0 mW     150.0 mW
Static drop          1.500 %      1.500 %
Register skew        27.5 ps      25.7 ps
Port register skew   9.1 ps       5.0 ps
Placed cells         13,956       13,718
Hold buffers         3,975        3,723
==================== ============ ============

The top's worst setup path is now an AXI input, from ``axi_awready`` to the write master's
outstanding burst count, at +87.9 ps in the flow's own report.

Whole build from a clean checkout
---------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run in a clean checkout of commit 1c8a4ce
with an empty build folder and an empty home folder. A first attempt, on commit e5e3207,
stopped at the top's routing: the router writes its congestion report only when some gcell edge
is over its adjusted capacity, and the earlier builds in the working tree had read a stale copy.
The route stage now deletes the old report and counts no crowded edge when none is written. The
same commit fixed the synthesis and layout thread counts at 8, since the working tree's top
(run 12) had been laid out at 10 threads; the clean build at 8 gave the same figures to the last
digit, so no difference from the thread count was seen.

The run rebuilt both levels and gave ``SIGNOFF PASS fbc_engine`` (27 checks) and ``SIGNOFF PASS
fbc_top`` (29 checks). It wrote the same rows to ``runs/signoff.csv`` as the runs on the working
tree, so the layouts equal runs 10 and 12. The project's own checks all passed on its routed
netlists: scan shift of the 4 and 19 chains, the four-state run of ``workload`` on the RTL and
on the netlists, flat timing in both modes at SS and FF (``flat_timing.rst``), the layout and
clock figures (``figures.txt``) and the hand-off views.

The kit's register file view and hold repair at its cause
---------------------------------------------------------

Runs 13 to 18 replaced the edited copy of the 128x64 register file's LEF with the kit's own, and
took hold repair back to what the design needs. Runs 13 to 16 were built from the working tree
on commit 82920e6 and stopped where noted. Runs 17 and 18 are the layouts of commit d59d8b3.

**The kit's LEF.** With the kit's view, the first route (run 13) left 610 router markers and the
route stage stopped, because extraction refuses a layout with shorts (``RCX-0577 80 faults of
the layout``). Every marker lay at the pin columns of the four 128x64 register files:

====================== ======= =====================================================
Rule                   Markers Where
====================== ======= =====================================================
Metal Spacing (M4)     263     between a pin's wire and the supply stripe, or the
                               macro's own M4 obstruction 0.1 um inside the edge
Lef58SpacingEndOfLine  101     wire ends facing a supply stripe
Lef58EolKeepOut        101     the same ends, and M5 jogs over the pin column
Short (M4, M5)         84      pads on a pin running into the stripe, and M5 jogs
Corner Spacing         53      wire corners at stripe corners
Cut Spacing            8       V4 and V5 over the pin column
====================== ======= =====================================================

The route showed the cause. The router dropped a VIA45 on each pin from M5 and, since the via's
M4 end is under the layer's minimum area, padded it inward (``RECT ( 11 -12 61 12 )`` on a pin
at the macro's edge), to 61 nm inside the edge and 13 nm into a stripe that starts at 48 nm.
Of the 210 signal pins, 131 lie within 72 nm of a stripe, the spacing that wide M4 needs, so the
pad breaks a spacing rule where it does not short.

Two tries followed. An M4 blockage between the pin column and the macro's obstruction (run 15)
sent the router round it with more M5 jogs and raised the markers to 1,435. An M5 blockage over
each pin column, 48 nm outside the edge to 100 nm inside (run 17), leaves the router no via on a
pin, so it enters every pin along M4 from the channel, and the wire ends at the pin. That route
has no marker at all, and the blockages are taken off after the route, so they are not in the
DEF. Sign-off's routing check, which runs the router's checker afresh on the kit's view, passes
on it. The macros' orientation was not changed, since the pins face the channel in both
orientations that the floorplan check allows, and the channel tracks were not the cause.

``make memory-markers`` (``scripts/check_memory_markers.py``) stands beside sign-off: it fails
on any router marker that is not a spacing marker at one of the 131 crowded pins. On run 13's
report it failed with 217 of the 610 markers unexplained (the shorts and the spacing to the
macro's obstruction); on run 17 it reads no marker and passes. The edited LEF and its generator
are gone from the layout, the GDS and both sign-off configurations.

**Hold repair.** Run 10 had 6,095 hold cells in the engine and run 12 had 3,723 at the top.
``make hold-classes-engine`` and ``hold-classes-top`` (``scripts/hold_classes.tcl``) class them
by what they repair:

====================================== ========= ========= ======= =======
Class                                  Engine 10 Engine 17 Top 12  Top 18
====================================== ========= ========= ======= =======
Shift links across gated branches      3,118     52        1,259   12
Shift links across leaves of a branch  45        133       16      22
Shift links from other logic           6         3         9       5
Memory and block pins                  131       845       129     129
Memory outputs                         0         0         0       175
Gates fed by a register                1,427     113       136     23
Gates fed by gates                     249       5         304     249
Register data through gates            1,027     944       1,842   1,321
Register data across gated branches    0         2         0       0
Ports                                  92        45        28      10
Total                                  6,095     2,142     3,723   1,946
====================================== ========= ========= ======= =======

Of the engine's 9,500 shift links, 5,762 crossed gated branches in run 10 (2,988 of them
repaired) and 245 in run 17 (48 repaired). Links inside one leaf, 2,946 and then 7,592, needed
no cell in either run. In run 10 most of the 1,427 cells on gates fed by a register stood in
front of the memory wrappers' gates.

The script walks each hold cell to its real driver and loads, and compares their clock gates and
leaf nets. In run 10 most cells sat on shift links between differently gated branches of the tree,
because the chains were stitched along a serpentine of the whole die and changed gated branch at
almost every link. The chains are now stitched gate by gate: the flops below one clock gate follow
each other along a serpentine, and the gates follow the serpentine of their flops' centres. A chain
then changes gated branch once a gate. Shift links read at the fast corner with the repair's margin
of 5 ps:

=============== ========================================= =========================================
When            Run 10 order (engine)                     Gate order (engine run 17, top run 18)
=============== ========================================= =========================================
Before the tree not read                                  engine 1 of 9,500, top 1 of 2,129
After the tree  not read; hold repair mended 2,988 links  engine 33 of 9,500 (worst -32.6 ps), top
                                                          4 of 2,129 (worst -46.3 ps)
=============== ========================================= =========================================

The memories hold their inputs 50 ps after the clock at every corner, and hold repair had met
that with up to five BUFx2 cells an input, since the platform's dont_use list bars the HB delay
cells. Hold repair alone may now add HB1xp67 to HB4xp67 (10 to 30 ps at FF each), and they stay
barred for every other repair. Clocking the register files one tree level ahead of the registers
was also tried. Hung on copies of far leaf buffers after the tree (run 15), their clocks came
later, not earlier, and 47 clock pins broke the 60 ps slew limit. Fed from one level above
their own leaves (run 16), it saved 150 hold cells but left 17 clock pins over the slew limit.
Both were dropped.

The 609 cells that hold repair adds on the global routes come from the same 5 ps margin, for
endpoints that the routes bring under it. The flow's figure at that point tracks sign-off's
(+8.3 ps against +8.1 ps in the engine), and the margin was kept, because the hold slack at
sign-off may not fall below the earlier runs'. At the top, most of the 1,946 hold cells sit on the
resolve stream's inputs, whose minimum input delay is 0 in the specification's port budget, and
on the engines' outputs into the staging writer.

====================== ============== ============== ============== ==============
Figure                 Engine run 10  Engine run 17  Top run 12     Top run 18
====================== ============== ============== ============== ==============
Hold cells             6,095          2,142          3,723          1,946
Placed cells           41,223         37,437         13,718         11,939
Power                  33.8 mW        32.9 mW        150.0 mW       145.8 mW
Setup slack (SS)       +51.7 ps       +36.7 ps       +87.2 ps       +101.5 ps
Hold slack (FF)        +4.9 ps        +8.1 ps        +6.4 ps        +8.5 ps
Router markers         0 (edited LEF) 0 (kit LEF)    0              0
====================== ============== ============== ============== ==============

The aim of about 1,500 hold cells in the engine and 1,000 at the top is not reached. What is left
is the memories' own hold time, the margin that the routes need, and the ports' budgets. The
engine's setup slack fell by 15 ps. Its worst path now runs inside the first wavelet level (from
``stage_tag[27]`` to ``window_ycc[295]``) and holds no hold cell.

Release build
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run in a clean checkout with an empty build
folder and an empty home folder, first on commit a1c3afc and then on commit 3939be7, which is
release 1.0.

The first run (71 min) rebuilt both levels with the figures of runs 17 and 18 and gave SIGNOFF
PASS at both levels, and every check of the project's own passed but one. Flat timing failed
hold at FF in functional mode by 1.1 ps, and the timing reports' flat session with it::

    flat timing: func  FF setup    261.8 ps  hold     -1.1 ps  engines    436.7 / 8.1 ps  boundary    417.0 / 24.1 ps  FAIL (546 s)

The path ran from the port ``rs_tile[12]`` through its input buffer and one HB4xp67 cell to
``u_dispatcher.in_tile[12]``, clocked at 264.2 ps, with the input delay counted from a clock
arrival of 221.8 ps. The constraints place the port budgets at the register nearest the mean
clock arrival. The top's sign-off sees the engines as macros, so that mean is the top's
registers' (about 246 ps at FF), and there the port has +8.5 ps. In the flat session the
engines' registers joined the mean and moved the reference 40 ps earlier. With runs 10 and 12
the engines' and the top's registers had been within a few ps of each other, which hid the
difference. The flat sessions now find the top's own reference registers first and read a copy
of the constraints that names them (commit 3939be7). On the same layouts, func FF hold is then
+8.1 ps, the engines' own worst.

The second run took 72 min and gave:

=================================== =============================== ===============================
Check                               First run (a1c3afc)             Second run (3939be7)
=================================== =============================== ===============================
Engine sign-off                     SIGNOFF PASS, 28 checks         SIGNOFF PASS, 28 checks
Top sign-off                        SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Scan shift                          4 and 19 chains pass            4 and 19 chains pass
Four-state ``workload``             RTL and netlists pass           RTL and netlists pass
Flat timing                         func FF hold -1.1 ps, fail      every session passes
Figures                             pass                            pass
Register file markers               0 markers, pass                 0 markers, pass
Grid inputs                         equal the record, pass          equal the record, pass
Hand-off and timing reports         flat func FF fails              12 sessions pass
Exit status and time                2 after 71 min                  0 after 72 min
=================================== =============================== ===============================

The layouts, the sign-off figures and ``runs/signoff.csv`` equal the first run's. The excerpts
``signoff_fbc_engine.txt`` and ``signoff_fbc_top.txt`` are from this run, as are
``figures.txt``, ``timing_reports.txt``, the flat timing in ``flat_timing.rst`` and the scan
shift and four-state runs in ``dft_and_x.rst``.

``signoff run --release`` then ran on each level in the same checkout, with folders of their
own:

::

    SIGNOFF PASS fbc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs passed every check, the record check among them, which compared each figure
with the rows that the release build had written to ``runs/signoff.csv``. The engine's run took
20 min and the top's 19 min, beside a CI run of commit 3939be7 on the same machine, which passed
12 of 12 steps in 20 min.

Release 1.1 build
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run in a clean checkout of commit 5bbd364,
which is release 1.1, with an empty build folder and an empty home folder. It rebuilt both levels
through the ECO stage with the layouts of runs 23 and 24: ``make ir-maps``, which reads only the
runs that the grid record names, found the same DEF digests, and ``make grid-record`` on that
build then wrote the same record but for the commit it names. The run took 60 min and gave:

=================================== ===================================================
Check                               Run of commit 5bbd364
=================================== ===================================================
Engine sign-off                     SIGNOFF PASS, 28 checks
Top sign-off                        SIGNOFF PASS, 29 checks
Scan shift against the chain lists  4 and 19 chains pass
Four-state ``workload``             RTL and netlists pass
Flat timing with the margins        every session passes
Figures                             pass
Register file markers               0 markers, pass
Grid inputs                         equal the record, pass
Drop maps (``make ir-maps``)        combined VDD 2.16 %, VSS 1.82 %
Correlation                         written, equal to ``correlation.txt``
Hand-off and timing reports         184 files, 12 sessions pass
Exit status and time                0 after 60 min
=================================== ===================================================

Run 25, the ECO stage's demonstration, was built again from that build's placed engine with
``make final-engine FLOW_SETTINGS=runs/eco_demo.cfg.tcl`` in a build folder of its own (5 min).
Its ECO report gave the figures of the run table and of the record "ECO stage and hold repair on
extracted wires" again: from -36.7 ps of hold at FF, 2 rounds, 811 cells added, 82 resized, 1,655
nets rerouted, 98.56 % of the wire length kept, no router marker, and +41.1 ps setup and +5.1 ps
hold after it, with 36,131 placed cells.

The layouts, the sign-off figures, ``runs/signoff.csv``, ``figures.txt``, ``correlation.txt``,
the drop maps and the timing reports equal those of the first release 1.1 builds, of commits
d801d78 and 35c4378 (74 min each on another machine), which the history does not hold. The
excerpts ``signoff_fbc_engine.txt`` and ``signoff_fbc_top.txt`` are from this run, as are
``figures.txt``, ``timing_reports.txt``, ``correlation.txt``, the routed and placed pictures,
the drop maps, the flat timing in ``flat_timing.rst`` and the scan shift and four-state runs in
``dft_and_x.rst``. Sign-off's margins in both modes:

========= ============== ============== ============
Scope     Setup SS (ps)  Hold FF (ps)   Power (mW)
========= ============== ============== ============
engine    +37.7          +5.03          32.89
top       +75.9          +5.14          145.55
flat      +37.7          +5.0           \-
========= ============== ============== ============

The hand-off's manifest fails when the level folders and the integration guide's Views table
differ. On a copy of the first release build's hand-off without ``fbc_top_shift_fast.lib`` it
stopped with exit status 1::

    hand-off manifest: fbc_top/fbc_top_shift_fast.lib, which doc/integration.rst lists, is not in the hand-off

``signoff run --release`` then ran on each level in the same checkout, with folders of their
own:

::

    SIGNOFF PASS fbc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs passed every check, the record check among them (18 and 19 figures), which
compared each figure with the rows that the release build had written to ``runs/signoff.csv``.
The engine's run took 14 min and the top's 18 min.

After the release, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again in a clean checkout
of commit 2e12500, which adds ``make shift-view-compare`` to it (record "Timing views of shift
mode"), with an empty build folder and an empty home folder. It exited with status 0 after
74 min, beside a CI run in its first 17 min. Both levels gave SIGNOFF PASS with the same figures
and ``runs/signoff.csv`` unchanged, the layouts again had the DEF digests of the grid record, and
every check of the project's own passed, the shift view comparison among them with the same
tables as on the release build.

Area recovery of release 1.2
----------------------------

Release 1.1 placed 157,277 cells, and its engine's netlist of 5,268.3 um2 set an engine outline of
14,540 um2 and a top die of 72,470 um2. Release 1.2 set three targets: an engine netlist of
4,741 um2 or less (10 % below), a top die of 68,800 um2 or less, and 141,000 placed cells or
fewer. The census of release 1.1 (``area_census.rst``) found half of the engine's netlist area in
flops, 640 tie cells an engine on the register files' write masks and 2,143 buffers that the
top's route stage added against crosstalk. The plan and its review are in the design review table,
section "Area recovery of release 1.2". Every RTL change below has the size record (specification,
section "Size") and the ``placed_cells`` row of ``signoff/pending`` as its reason.

**Engine netlist.** Three recoveries took the netlist from 5,268.3 to 4,872.4 um2, 7.5 %. Each RTL
step passed the engine front and coder unit regressions and sign-off's bench and mutants at both
levels, and the last RTL matched release 1.1's at every port, memory write and coder group in all
ten bench runs (``make rtl-compare``). The mutant check caught 26 of 30 and 19 of 20 at the engine
after each step, and 28 of 30 and 18 of 20 at the top after the first, but 27 of 30 after the
second and the last, with the survivors that the testbench guide lists. The commit messages of
dd0b109 and 2c388b0 give 28 of 30 for the top, which is wrong, and the runs' own reports hold 27.

========================================================== ======= ====== ==========
Step (commit)                                              Cells   Flops  Area (um2)
========================================================== ======= ====== ==========
Release 1.1                                                31,648  9,502  5,268.3
Registers that held copies or constant bits (8eba6ef)      30,713  8,882  5,063.4
Synthesis at high effort (1a0ec3d)                         30,271  8,882  5,033.0
Window words straight from the memories (dd0b109)          29,679  8,544  4,912.0
Output FIFO's second word from its slot (2c388b0)          29,585  8,416  4,872.4
========================================================== ======= ====== ==========

The target of 4,741 um2 is missed by 131.4 um2 and stays open in ``signoff/pending``. What is left
are flops that the function needs: the output FIFO's 2,048 bits (F and T enter Lim(g)), the
quantizer's stages before the rate controller's decision, the packer's window and the coefficient
writer's held columns. On the RTL of commit 8eba6ef, synthesis without its policy of keeping every
register dropped a further 163 constant or duplicated bits (about 40 um2), which the sign-off RTL
check could then not follow. Four tries of synthesis from other seeds gave the same area.

**Layout.** The register files' write masks now share one tie cell among 16 pins (2ed7145), the
engine's register files are clocked from the root of the tree, about 60 ps ahead of the registers
at FF, so that their 50 ps hold needs no cells (684f824), the layout tool's repair against
crosstalk is off (e5ef91c), and the top's spine is sized by query to its memory pair (b7aed8a).
Run 26 tried the clock lead on the release 1.1 engine: hold cells 1,303 to 616, none at the
memories, placed cells 36,599 to 35,913, sign-off's setup +38.9 ps and hold +5.1 ps. Run 28
showed the crosstalk repair's share at the top: 74 buffers in the route stage instead of 2,143,
and 8,075 placed cells.

Two sign-off items failed on the first clean build of the new flow (runs 31 and 32):

* The top's electrical check: "1 ports meet logic with no buffer or pad between: rst_n". With the
  crosstalk repair off, setup repair after the tree removed the buffer of ``rst_n``, whose only
  loads are the reset synchronizer's flops. The placement now keeps the buffer of each port that
  ``kept_port_buffers`` names (51484fd). A first try with the tool's own option to keep every
  port buffer moved the input buffers to their pins and stopped the route stage at its hold floor
  (-20.6 ps into the staging memories), and was dropped.
* The engine's hold at FF, +3.7 ps from ``out_credit`` to ``out_credit_q``, under the 5 ps closure
  margin, where the flow read +5.15 ps. The port budgets count from the register that
  ``at_mean_arrival`` picks. The layout's session with three corners picked one that clocks
  1.5 ps later at FF than sign-off's pick at FF alone. In the layout's mode the engine's inputs now
  have a minimum delay of -2 ps (bef089d). Run 34's sign-off read +5.07 ps, on a scan link.

========================== ============ ============ ============ ============
Figure                     Release 1.1  Run 31, 32   Run 34, 35   Target
========================== ============ ============ ============ ============
Engine netlist (um2)       5,268.3      4,872.4      4,872.4      4,741
Engine die (um2)           14,540       13,795       13,795       \-
Top die (um2)              72,470       68,502       68,502       68,800
Placed cells, engine       36,599       32,948       32,951       \-
Placed cells, top          10,881       7,921        7,917        \-
Placed cells, chip         157,277      139,713      139,721      141,000
Hold cells, engine / top   1,303 / 931  621 / 746    \-           \-
Engine setup / hold (ps)   +37.7 / +5.0 +40.3 / +3.7 +35.3 / +5.1 +30 / +5
Top setup / hold (ps)      +75.9 / +5.1 +59.4 / +5.1 \-           +30 / +5
Engine power (mW)          32.89        31.73        \-           \-
Top power (mW)             145.55       139.71       \-           \-
========================== ============ ============ ============ ============

The setup and hold figures are sign-off's. Power is sign-off's at the workload's activity. Runs
34 and 35 are rebuilt by the release build, whose record gives their remaining figures.
