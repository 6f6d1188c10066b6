==========================
Florissant-FBC integration
==========================

Florissant-FBC is a lossy constant-bitrate framebuffer compressor in ASAP7. It takes resolved
16x16 RGBA8 tiles on a 256-bit valid/ready stream, eight pixels a cycle, and writes each tile as
exactly 512 bytes through a 128-bit AXI4 write master, 16 bytes a cycle, with ``clk`` at 1.0 GHz.
Configuration and status sit behind an AHB-Lite slave on ``hclk`` at 400 MHz. You place the
hardened block ``fbc_top`` once for each render back-end. Inside it, four copies of the hardened
engine ``fbc_engine`` stand around a vertical spine that holds the dispatcher at its north end and
the staging memories, the write master and the registers at its south end.

The function, the coded format, the ports and the registers are defined in "Florissant-FBC
specification" and "Florissant-FBC interface", and this guide refers to their sections. Unless a
figure says otherwise, it comes from the build of release 1.0: ``make signoff`` in a clean
checkout of commit 3939be7, whose layouts equal the engine's run 17 and the top's run 18 (the run
table in "Runs"), with the whole sign-off runs and ``make figures`` in it.

Views
=====

``make handoff`` copies the views of both levels into ``build/handoff/fbc_top/`` and
``build/handoff/fbc_engine/`` and lists their checksums in ``build/handoff/SHA256SUMS``. You
integrate ``fbc_top`` alone. The engine's views are included because the top's netlist and SPEF
refer to ``fbc_engine``, and you need them to time or simulate the block flat.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - Files
     - Contents and use
   * - GDS
     - ``fbc_top.gds``
     - The routed top with the engine's own GDS in its four places. The 42 memories (two
       ``fakeram_256x128`` at the top, ``fakeregfile_64x64`` and ``fakeregfile_128x64`` in the
       engines) are the kit's placeholders, which have no layout, and stay empty cells. Each
       port's pin shape is also drawn as metal, so a wire of yours that ends on it connects.
   * - Abstract LEF
     - ``fbc_top.lef``
     - ``CLASS BLOCK`` with the outline, the 618 signal pins, ``VDD`` and ``VSS`` as the shapes
       of the grid on M1 to M9, and an obstruction over the whole outline on M1 to M9.
   * - Liberty
     - ``fbc_top_slow.lib``, ``fbc_top_typical.lib``, ``fbc_top_fast.lib``
     - Timing models of the routed block in functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C). They were written without drivers on the inputs, so your timer
       applies your own. Paths through the memories rest on the kit's typical-only memory views
       with a 10 % derate each way, so they are estimates.
   * - Netlist
     - ``fbc_top.v``, ``fbc_engine.v``
     - Routed netlists. ``fbc_top.v`` is one flat module that instantiates ``u_engine0`` to
       ``u_engine3`` of ``fbc_engine`` and the two staging memories. Simulation needs the kit's
       cell models and the memory models in ``macros/``.
   * - SPEF
     - ``fbc_top.spef``, ``fbc_engine.spef``
     - One extraction a level, which serves every corner because the kit has one set of RC
       rules. Read the engine's once for each instance, with ``-path u_engine0`` and so on.
   * - SDC
     - ``fbc_top_func.sdc``, ``fbc_top_shift.sdc``
     - ``constraints/fbc_top.sdc`` in each mode as the timer holds it on the routed block, with
       propagated clocks and every port budget tied to one register clock pin near the mean
       clock arrival (``-reference_pin``).
   * - Bump map
     - ``fbc_top.bumps.csv``
     - The supply bumps and their feed points on M9 (see `Power`_).
   * - Database
     - not in the hand-off
     - ``build/fbc_top/final/fbc_top.odb`` is the layout tool's own database and opens only in
       the tool that "Tools" (``tools/``) names. The DEF beside it, ``fbc_top.def``, holds the
       same layout for other tools, and sign-off reads the DEF.

To time the block in the chip, you read its Liberty view at each corner with the budgets below.
To see the paths inside, you read both netlists with their SPEF and link ``fbc_top`` flat, as the
record "Flat timing of the top and its engines" does. Shift mode has no Liberty view, so you time
it flat with ``fbc_top_shift.sdc``.

The whole sign-off runs of the release build ran the DRC deck on 150 of the top's 750 windows and on
36 of the engine's 169, and did not judge the markers of the rules that the kit's stock blocks also
break (14 rules at the top, 11 in the engine). The kit has no LVS deck and no antenna rules, so
LVS traced the metal and vias of the GDS to the cells' pins and took each memory as its LEF pins.
Run your chip's full DRC, LVS and antenna checks over the block.

Outline and pins
================

``fbc_top`` is 291.114 by 248.940 um (72,470 um2), with its origin at the lower left corner. All
signal pins lie on the north and south edges over the spine, which runs from x = 121.554 to
169.560 um between the engine columns. The resolve stream, ``clk`` and ``rst_n`` enter on the
north edge, and everything else leaves on the south edge. Pins on M5 are 0.024 um wide and
0.084 um deep, and pins on M7 are 0.032 by 0.069 um, each at the die edge. Signals inside use M1
to M7, and M8 and M9 carry power only. The abstract obstructs M1 to M9 over the whole outline, so
no chip wire may cross the block.

Pins of run 18, with positions as the x of the pin centre:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Ports
     - Edge
     - Layers
     - Along the edge (x, um)
   * - ``rs_data`` (256 bits, in bit order)
     - north
     - M5
     - 121.644 to 169.500
   * - ``rs_valid``, ``rs_ready``, ``rs_last``, ``rs_tile``
     - north
     - M5, M7
     - 144.204 to 149.520
   * - ``clk``
     - north
     - M5
     - 144.780
   * - ``rst_n``
     - north
     - M7
     - 141.968
   * - ``axi_wdata`` (128 bits, in bit order)
     - south
     - M5
     - 121.740 to 169.404
   * - other ``axi_*``
     - south
     - M5, M7
     - 123.024 to 168.492
   * - ``ahb_*``
     - south
     - M5, M7
     - 122.640 to 157.356
   * - ``irq``
     - south
     - M7
     - 158.608
   * - ``hclk``
     - south
     - M5
     - 152.844
   * - ``hresetn``
     - south
     - M7
     - 152.592
   * - ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 121.616 to 169.548
   * - ``scan_en``
     - south
     - M7
     - 145.552

Where a group shows two layers, each bit's layer is given in the abstract LEF. Inside, each engine
is 120.474 by 120.690 um, with all its signal pins on M4 on its spine edge and its supply pins on
M6. The west engines are placed R0 and the east engines MY.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 10 13 11 14 12 30

   * - Clock
     - Pin
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``clk``
     - north
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - 8 ps
     - engines, dispatcher, staging, AXI master
   * - ``hclk``
     - south
     - 400 MHz
     - 100 MHz
     - 75 ps
     - 8 ps
     - AHB-Lite registers, ``irq``

The constraints also apply 5 % on-chip variation to cells and wires. Your clock's jitter and
margin must fit inside the uncertainty above. The two clocks are asynchronous, and every crossing
between them is synchronized inside the block ("Florissant-FBC specification", section
"Crossings"). You therefore need no phase relation between them, and you declare them
asynchronous in your own constraints.

The block builds its own clock trees from its pins. Its port budgets count from the clock at its
registers, not at the pin, so the chip's tree must clock the neighbours' flops at the same time as
the block's registers. These are the insertion delays from the pins, from ``make figures`` in the
release build:

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - Clock
     - Sinks
     - SS, min to max (mean)
     - FF, min to max (mean)
   * - ``clk``
     - top registers
     - 398.4 to 420.1 ps (402.8 ps)
     - 240.5 to 259.3 ps (246.0 ps)
   * - ``clk``
     - engine registers
     - 376.1 to 399.2 ps
     - 221.6 to 248.1 ps
   * - ``hclk``
     - registers
     - 108.5 to 113.8 ps (110.5 ps)
     - 62.5 to 66.9 ps (64.9 ps)

The port registers must stay within 30 ps of the mean (ASAP7's sign-off bar). In the same build
the top's ``clk`` port registers lie at 398.4 to 416.3 ps at SS, with a mean of 401.9 ps.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 11 25 32 32

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk`` (dispatcher, engines, staging, AXI master, configuration copy)
     - asynchronous, at any time
     - at any time, through a two-flop synchronizer. The domain leaves reset on the second
       ``clk`` edge after ``rst_n`` rises at the pin
   * - ``hresetn``
     - ``hclk`` (AHB-Lite registers, ``irq``)
     - taken at the next ``hclk`` edge (synchronous reset)
     - synchronously to ``hclk``, as AHB-Lite requires. There is no synchronizer inside

``rst_n`` pulls ``rs_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` low at once,
with no clock edge, so no handshake completes while the domain is in reset. Every other register
with a reset takes it at a clock edge, so each clock must run while its reset is low. The
four-state runs (record "Scan shift and unknown outputs") check every control output from the
second rising edge with the reset low and found none unknown, so hold each reset for at least two
edges of its clock.

Each reset acts on its own domain alone, and the specification sets no order between them. At
power-on the testbench holds both low for six ``hclk`` cycles, releases ``hresetn`` just after an
``hclk`` edge and ``rst_n`` within about one ``clk`` cycle after that, and waits for STATUS to read
IDLE alone (0x01) before it programs the registers. Its ``main_reset`` and ``fabric_reset`` runs
assert each reset alone in mid-traffic. What each port does in reset and in the first cycle after
it is in "Florissant-FBC interface", section "Resets". How software enables the block after a
reset is in the same document, section "Write acceptance".

Port budgets
============

Every budget counts from the clock edge at the block's registers (their mean arrival), as
"Florissant-FBC specification", section "Timing budgets", sets out. For an input, the maximum is
the latest time after the edge at which your data may reach the pin, and the minimum of 0 means it
must not change before the edge. For an output, the maximum is the time left to your side, wire
and capture setup included, and the minimum of 0 means the pin may change right after the edge,
so your wire must cover your flop's hold time. Unless a table says otherwise, the constraints
drive every input with ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF. Recheck the block's
timing if your drivers are weaker or your loads larger.

Resolve stream
--------------

The render back-end abuts the north edge and runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 7 9 9 18 23

   * - Ports
     - Dir
     - Max
     - Min
     - Assumed
     - Your side must
   * - ``rs_valid``, ``rs_data``, ``rs_last``, ``rs_tile``
     - in
     - 450 ps
     - 0
     - driver ``BUFx2_ASAP7_75t_L``
     - reach the pin within 450 ps
   * - ``rs_ready``
     - out
     - 450 ps
     - 0
     - 2 fF load
     - capture within 450 ps

AXI4 write master
-----------------

The interconnect's slave port runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 7 9 9 18 23

   * - Ports
     - Dir
     - Max
     - Min
     - Assumed
     - Your side must
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - in
     - 500 ps
     - 0
     - driver ``BUFx4_ASAP7_75t_L``
     - reach the pin within 500 ps
   * - ``axi_aw*``, ``axi_w*`` outputs, ``axi_bready``
     - out
     - 550 ps
     - 0
     - 5 fF load
     - capture within 550 ps

The top's worst setup path starts at ``axi_awready`` (+101.5 ps at the top's sign-off of the
release build), so the AXI inputs have the least margin of any port.

AHB-Lite slave
--------------

The fabric interconnect runs on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 34 7 9 9 18 23

   * - Ports
     - Dir
     - Max
     - Min
     - Assumed
     - Your side must
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1,000 ps
     - 0
     - driver ``BUFx4_ASAP7_75t_L``
     - reach the pin within 1,000 ps
   * - ``hresetn``
     - in
     - 1,000 ps
     - 0
     - driver ``BUFx4_ASAP7_75t_L``
     - release within 1,000 ps of an ``hclk`` edge
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - out
     - 1,000 ps
     - 0
     - 5 fF load
     - capture within 1,000 ps

Main reset and scan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 44 18

   * - Ports
     - Clock
     - Constraint
     - Modes
   * - ``rst_n``
     - none
     - no budget. The path from the pin through the synchronizer's clear to ``rs_ready``,
       ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` is bounded to 1,000 ps, with no hold
       check
     - both
   * - ``scan_in``, ``scan_out`` bits 0, 1 and 3 to 18
     - ``clk``
     - 300 ps each way, minimum 0
     - both
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``hclk``
     - 300 ps each way, minimum 0
     - both
   * - ``scan_en``
     - none
     - held at 0 in functional mode and at 1 in shift mode by case analysis, so it must be
       static in each mode
     - both
   * - functional ports
     - none
     - held still by the tester. Their paths are bounded to one shift period (10 ns), with no
       hold check
     - shift

The functional budgets do not apply in shift mode.

Bus behaviour
=============

Write master
------------

The master has the AW, W and B channels alone. It has no read channel and no AWLOCK, AWQOS,
AWREGION or user signals, so you tie the interconnect's inputs for them to their defaults.

* Every block is one INCR burst of 32 beats of 16 bytes (AWLEN 31, AWSIZE 4, AWBURST 1) with
  WSTRB all ones, that is 512 bytes with every byte written.
* AWID is always 0, so B responses return in order. ``axi_bid`` is not read.
* AWADDR is ``BASE + tile x 512`` in 32-bit arithmetic, where ``tile`` is the block's 16-bit
  ``rs_tile``. BASE bits 8:0 read as 0, so every burst is 512-byte aligned and never crosses a
  4 KB boundary. The 65,536 tile numbers span 32 MB above BASE.
* AWCACHE and AWPROT come from AXI_ATTR, whose reset value gives AWCACHE 0b0011 and AWPROT 0.
* Bursts are issued in block order, each once its block is completely staged, while fewer than
  16 bursts wait for their B response. At most 16 bursts are outstanding. Your slave must accept
  W beats before, with or after their address, as AXI4 allows.
* ``axi_bready`` is high whenever the main domain is out of reset. Your slave must send no more B
  responses than bursts issued, and none after ``rst_n`` for a burst that the reset cut short.
* BRESP 2 (SLVERR) or 3 (DECERR) sets the sticky STATUS.BRESP_ERR. The block is not retried and
  counts as written. BLOCK_COUNT counts every B response.

The input and output rates are exactly matched. To keep ``rs_ready`` high at eight pixels a
cycle, the write channel must take a beat in every ``clk`` cycle on average, 16 GB/s for each
block at 1.0 GHz. Backpressure from AXI fills the 16 staging slots first, then the engines' input
slots, and only then lowers ``rs_ready``. The channel order, the byte lanes and the reset rules
are in "Florissant-FBC interface", section "AXI write master", and "Florissant-FBC
specification", section "Byte order".

Register slave and interrupt
----------------------------

The registers are 32 bits wide in a 4 KB window (``ahb_haddr`` is 12 bits), and the offsets are in
"Florissant-FBC interface", section "Registers".

* Connect ``ahb_hready`` to the bus's HREADY, which qualifies the address phase, and
  ``ahb_hsel`` to the decoder's select for the window.
* ``ahb_hreadyout`` is tied to 1 and ``ahb_hresp`` to 0, so every transfer completes in its data
  phase with no wait state and an OKAY response.
* Only 32-bit transfers are defined. ``ahb_hsize`` and ``ahb_haddr[1:0]`` are not decoded, and
  NONSEQ and SEQ are taken alike.
* Offsets not listed read 0 and ignore writes. A refused configuration write still completes
  with OKAY and sets STATUS.CFG_REJECT.
* The block is built with ``NUM_STEPS`` = 3, so INFO reads 3 and the step table is STEP_0 and
  STEP_1 at 0x20 and 0x24, with reset values 4096 and 64.

``irq`` is a registered level on ``hclk``, high one ``hclk`` cycle after any of BRESP_ERR,
FRAME_ERR or CFG_REJECT is set with its bit in IRQ_ENABLE. It has no source for a finished block,
so software that waits for blocks reads BLOCK_COUNT or STATUS.IDLE. ``irq`` falls once the bits
are cleared through ERR_CLEAR ("Florissant-FBC interface", section "Error clear") or their enables
are cleared.

Scan
====

Every flop is a muxed-D scan flop except the two flops of each of the five reset synchronizers
(one at the top, one in each engine). Chains never mix clocks, and each has its own ``scan_in``
and ``scan_out`` bit:

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 22

   * - Port bit
     - Chain
     - Clock
     - Flops
   * - 0, 1
     - the top's ``clk`` chains
     - ``clk``
     - 994 each
   * - 2
     - the top's ``hclk`` chain
     - ``hclk``
     - 141
   * - 3 + 4e + k (3 to 18)
     - chain k of engine e
     - ``clk``
     - 2,375 each

That is 40,129 scan flops in 19 chains, from the chain files of runs 17 and 18. Each stage drives
the next from QN, so a chain of n flops returns its input inverted n times, and the chains of 141
and 2,375 flops invert. A full load takes 2,375 shift cycles, 23.75 us at 100 MHz. The chain order
is in ``build/fbc_top/place/scan_chains.csv`` and ``build/fbc_engine/place/scan_chains.csv``,
which the layout's stitching step writes. These files are not in the hand-off.

The block has two modes, and its constraints cover both:

* In functional mode ``scan_en`` is 0, ``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz.
* In shift mode ``scan_en`` is 1, so every flop loads its scan input and every clock gate is open
  (``scan_en`` drives each gate's test enable). Both clocks run at 100 MHz, and the functional
  ports are held still.

No capture mode is constrained and none was simulated, so if your test uses capture cycles, at
speed or not, you time them and the switching of ``scan_en`` yourself. Every chain of the routed
netlists shifts correctly in a zero-delay simulation that held both resets low and ran ``hclk`` a
quarter period behind ``clk`` (record "Scan shift and unknown outputs"), and the sign-off timing
of shift mode passed at both levels. Equivalence with the RTL was proved with ``scan_en`` at 0.

Power
=====

The block has one power domain with the nets ``VDD`` and ``VSS``, and no signal bumps. Its grid
ends in M8 and M9 straps that cover most of those layers, and the bumps feed M9 alone.

Bump map
--------

Thirty bumps stand on a 50 um grid centred on the die, six columns at x = 20.557 to 270.557 um
and five rows at y = 24.470 to 224.470 um. Bump ``bump_C_R`` is VDD where C + R is even and VSS
elsewhere, which gives 15 of each in a checkerboard. A bump pad is 16 um wide and feeds every M9
strap of its net whose centre lies under it, at its centre row and 5 um above and below, which
gives 144 VDD and 135 VSS feed points. ``fbc_top.bumps.csv`` has one row per feed point with the
columns ``bump``, ``net``, ``bump_x_um``, ``bump_y_um``, ``layer``, ``x_um`` and ``y_um``. The grid
step writes the map from the die and its M9 straps and stops if it differs from the committed
``flow/fbc_top.bumps.csv``.

Grid
----

Rails on M1 and M2 are 0.018 um wide and follow the 0.27 um cell rows. The straps are:

.. list-table::
   :header-rows: 1
   :widths: 13 8 11 10 12 10 10 26

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Role
   * - engine
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.08
     - over the cells
   * - engine
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - 0.54
     - over each memory, joined to its M4 supply pins
   * - engine
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 1.35
     - the engine's supply pins, 22 of each net
   * - top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 4.32
     - 1.08
     - outside the engines
   * - top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - 0.54
     - over each staging memory
   * - top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 1.35
     - outside the engines
   * - top
     - M7
     - vertical
     - 0.544
     - 2.156
     - 5.4
     - 1.0
     - over the whole block, landing on the engines' M6 pins and the spine's M6
   * - top
     - M8
     - horizontal
     - 1.6
     - 1.0
     - 5.2
     - 1.0
     - power only
   * - top
     - M9
     - vertical
     - 1.6
     - 1.0
     - 5.2
     - 1.0
     - power only, fed by the bumps

The pitch runs from one strap to the next of the same net, and the spacing from a VSS strap to the
VDD strap beside it. The offset runs from the lower left corner of the core to the centre line of
the first strap, which is VSS. The via arrays from M6 to M7 (also onto the engines' M6 pins) and
from M7 to M8 have a cut pitch of 0.078 um both ways, and those from M8 to M9 of 0.114 um, which
keeps them to the deck's cut spacing. The vias below M6 use the layout tool's default arrays.

Peak power and drop
-------------------

Peak power is that of the sustained workload, with all four engines coding noise at full budget
and the write channel saturated. Sign-off takes it at the typical corner from the activity of the
testbench's ``workload`` run, with the memories at the specification's estimates
("Florissant-FBC specification", section "Power"). The activity comes from a run without cell
delays, so glitch power is left out. The static drop is
solved at 0.70 V with ideal supplies at the engine's M6 pins and at the top's bump feed points, so
the drop in your bumps, package and chip grid is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Level
     - Peak power
     - Static drop, worst rail
     - Limit at the measured peak
     - Run
   * - ``fbc_engine``
     - 32.9 mW
     - 0.307 %
     - 0.6 %
     - sign-off of run 17
   * - ``fbc_top`` with its four engines
     - 145.8 mW
     - 1.462 % (VDD)
     - 1.8 %
     - sign-off of run 18

The two drops add to 1.77 % against the 2.4 % that the specification allows at the measured peak
(3 % at 1.25 times peak power). Two blocks draw about 292 mW at peak.

Open items and deviations
=========================

These are open:

* The cell count is 161,687 routed cells (four engines of 37,437 and a top of 11,939, runs 17
  and 18) against the planned 108,000, with ``NUM_STEPS`` already at its least value of 3. The
  two-lane wavelet, the 16-word output FIFO, the coefficient writer and the buffers on the top's
  long wires are over the first plan ("Florissant-FBC specification", section "Size").
* Hold repair leaves 2,142 cells in each engine and 1,946 at the top, above the aim of about
  1,500 and 1,000. They sit on the memories' inputs, which hold for 50 ps at every corner, and on
  the resolve stream's inputs, whose minimum input delay is 0.
* Some mutants survive the testbench, each for a stated reason. They are listed in "Runs",
  record "Gate-level runs of the top".

The interface has open points of its own on an error clear that meets an error event and on a
disable during a main reset ("Florissant-FBC interface", section "Open points").

The deviations from the kit and the plan are these:

* Sign-off reads copies of the memories' Liberty views without their power figures. It adds the
  specification's memory power estimate to what a view states, and the kit's views state 5.4 mW
  of placeholder clock-pin energy for each register file.
* While the engine is routed, an M5 blockage over each 128x64 register file's pin column keeps
  the router's vias off those pins, because the kit's LEF puts the M4 supply stripes 24 nm from
  the signal pins. The blockage is gone from the database and the views, and every memory is
  read with the kit's LEF.
