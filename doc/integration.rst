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
figure says otherwise, it comes from the build of release 1.3: ``make signoff`` in a clean
checkout of commit 3818522, with the whole sign-off runs and ``make figures`` in it.
Release 1.3 keeps the RTL and the floorplan of release 1.2, so the outline, the pins, the supply
grid and the bump map are those of release 1.2. Its layouts add a buffer at each clock pin, spare
cells for metal-only changes, decap and the layout tool's cures of nets that neighbours may disturb.
Figures marked as release 1.2's come from the build of commit c7a20cf, whose layouts equal the
engine's run 34 and the top's run 35 (the run table in "Runs").
Release 1.6 keeps that engine (layout run 39, rebuilt exactly) and lays the top out again from
RTL that mends four faults at its ports and the queued error clear (layout run 47), with the
floorplan, the pins, the grid and the bump map of release 1.3. Top figures marked as release
1.6's come from its release build, and its figures stand in the run record "Mends of release
1.6".

Views
=====

``make handoff`` copies the views of both levels into ``build/handoff/fbc_top/`` and
``build/handoff/fbc_engine/``, writes the timing reports of both modes into
``build/handoff/timing/``, and lists every file with its origin in ``build/handoff/MANIFEST.txt``
and with its checksum in ``build/handoff/SHA256SUMS``. You integrate ``fbc_top`` alone. The
engine's views are included because the top's netlist and SPEF refer to ``fbc_engine``, and you
need them to time or simulate the block flat. The two level folders hold exactly the files that
this table names, and ``make handoff`` fails when one of them is missing or another file is there.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents and use
   * - GDS
     - ``fbc_top.gds``, ``fbc_engine.gds``
     - The routed top with the engine's own GDS in its four places, and the engine alone. The 42
       memories (two ``fakeram_256x128`` at the top, ``fakeregfile_64x64`` and
       ``fakeregfile_128x64`` in the engines) are the kit's placeholders, which have no layout,
       and stay empty cells. Each port's pin shape is also drawn as metal, so a wire of yours that
       ends on it connects.
   * - DEF
     - ``fbc_top.def``, ``fbc_engine.def``
     - The routed layout of each level for other tools. Sign-off reads the DEF.
   * - Database
     - ``fbc_top.odb``, ``fbc_engine.odb``
     - The same layouts in the layout tool's own database, which opens only in the tool that
       "Tools" (``tools/``) names.
   * - Abstract LEF
     - ``fbc_top.lef``, ``fbc_engine.lef``
     - ``CLASS BLOCK`` with the outline, the signal pins (618 at the top and 461 in the engine),
       ``VDD`` and ``VSS`` as the shapes of the grid, and an obstruction over the whole outline on
       the metal layers of the level (M1 to M9 at the top, M1 to M6 in the engine). The engine's
       is the view that the top's layout placed.
   * - Liberty, functional mode
     - ``fbc_top_slow.lib``, ``fbc_top_typical.lib``, ``fbc_top_fast.lib``,
       ``fbc_engine_slow.lib``, ``fbc_engine_typical.lib``, ``fbc_engine_fast.lib``
     - Timing models of the routed levels in functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C). They were written without drivers on the inputs, so your timer
       applies your own. Paths through the memories rest on the kit's typical-only memory views
       with a 10 % derate each way, so they are estimates.
   * - Liberty, shift mode
     - ``fbc_top_shift_slow.lib``, ``fbc_top_shift_fast.lib``, ``fbc_engine_shift_slow.lib``,
       ``fbc_engine_shift_fast.lib``
     - Timing models of the routed levels in shift mode at SS and FF, with ``scan_en`` held at 1
       and both clocks at 100 MHz. Every ``scan_in`` bit has setup and hold arcs to the clock of
       its chain, and every ``scan_out`` bit rising-edge arcs from it (``hclk`` for bit 2 of the
       top, ``clk`` for the rest). The top's functional ports keep what the shift constraints
       give them, a setup arc at an input and no hold arc. There is no TT view of shift mode.
   * - Netlist
     - ``fbc_top.v``, ``fbc_engine.v``
     - Routed netlists. ``fbc_top.v`` is one flat module that instantiates ``u_engine0`` to
       ``u_engine3`` of ``fbc_engine`` and the two staging memories. Simulation needs the kit's
       cell models and the memory models in ``macros/``.
   * - SPEF
     - ``fbc_top_slow.spef``, ``fbc_top_typical.spef``, ``fbc_top_fast.spef``,
       ``fbc_engine_slow.spef``, ``fbc_engine_typical.spef``, ``fbc_engine_fast.spef``
     - Sign-off's extraction of each level, the one that its timing passed on. The kit has one
       set of RC rules, so the three files of a level are alike, and each is named for its
       corner. Read the engine's once for each instance, with ``-path u_engine0`` and so on.
   * - SDC
     - ``fbc_top_func.sdc``, ``fbc_top_shift.sdc``, ``fbc_engine_func.sdc``,
       ``fbc_engine_shift.sdc``
     - The constraints of each level in each mode as the timer holds them on the routed level,
       with propagated clocks and every port budget tied to one register clock pin near the mean
       clock arrival (``-reference_pin``).
   * - Scan chains
     - ``fbc_top_chains.txt``, ``fbc_engine_chains.txt``
     - Every chain of each level as it stands in the routed layout, from ``scan_in`` to
       ``scan_out`` (see `Scan chain lists`_).
   * - Bump map
     - ``fbc_top.bumps.csv``
     - The supply bumps and their feed points on M9 (see `Power`_).

To time the block in the chip, you read its Liberty view at each corner with the budgets below.
For scan shift you read the shift views at SS and FF with the scan budgets of `Main reset and
scan`_. Each view was written in a session of its own corner, so the FF views hold the fast delays
and show hold as it is. To see the paths inside, you read both netlists with their SPEF and link
``fbc_top`` flat, as the record "Flat timing of the top and its engines" does.

The Liberty views hold the block's 5 % on-chip variation in their setup and hold arcs but not in
their clock-to-output arcs, so you apply your cell derates to the block, as the top's own
constraints do to the engine. The record "Timing views of shift mode" shows this at the scan
ports, where the functional and shift views hold the same arcs. The views are timed on the final
stage's extraction, which is made as sign-off's is and equals the handed-off SPEF.

The views were compared with the netlists at SS and FF, the functional views at every port and
clock pin (``make func-view-compare``) and the shift views at the scan ports (``make
shift-view-compare``). Each comparison fails beyond 2.0 ps of optimism. On the release 1.7 build
both comparisons pass. No view is more than 0.2 ps optimistic against the netlists at any port:
the engine's at most 0.2 ps (``out_data[0]``'s earliest output time at SS), and the top's at most
0.1 ps, with ``axi_wvalid``'s earliest output time at SS 559.22 ps in the view against 559.18 ps.
The views are pessimistic elsewhere, most in the earliest output times of ``ahb_hrdata`` (up to
9.7 ps at SS), and their minimum pulse width at ``clk`` (132.2 ps at SS) is 56.0 ps wider than
the registers need.

The top's constraints time the reset synchronizer's preset and clear arcs, so that ``rst_n``
reaches ``rs_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` through it. A timer that
reads the netlists then merges the clear arc's slew into the synchronizer's output, which with an
ideal ``rst_n`` edge is faster than the clock arc's, and so gives the paths from ``clk`` through
that output earlier delays. The layout tool's view writer keeps the clock arc's slew alone, so
after writing each view the flow times the level's netlist with those arcs off and on and moves
the view's arcs by the difference ("Runs", record "Views of release 1.7"). In the top's views the
earliest delays of ``axi_wvalid`` and ``axi_awvalid`` from ``clk`` are lowered by up to 2.59 ps
at SS, 1.62 ps at TT and 0.85 ps at FF. A chip whose reset drives ``rst_n`` with a slower edge
gets less of that merge, so the views stay on the safe side for hold there. The engine's
constraints time no such arc, and its views are not moved.

In release 1.2 the engine's views agreed within 0.5 ps, but the top's were up to 2.93 ps
optimistic at SS and 2.08 ps at FF, on ``scan_in`` and ``scan_out`` bits 3 to 10 through
``u_engine0`` and ``u_engine1`` and in the earliest ``clk`` latency, so both comparisons failed.
The engine's ``clk`` pin then stood for some 60 um of wire to the root of its tree as 8.4 fF of
lumped capacitance, which made the clock of the west engines late in the top's view (record
"Liberty views against the netlists at every port"). Release 1.3 buffers every clock pin at both
levels to remove that cause (see `Clock port buffers`_). The views of release 1.0 still came from
the layout tool's own extraction and differed from flat timing on sign-off's SPEF by up to
13.1 ps, with hold up to 9.2 ps optimistic.

The top's own timing of ``clk`` leaves out the engines' register paths, so the view writer raises
the minimum period of ``clk`` in each of the top's views to that of the engine's view of the same
corner and mode, 951.2 ps at SS, 697.7 ps at TT and 573.7 ps at FF. Release 1.1 lacked that step,
and its top's views gave only 924.1 ps at SS and 500.7 ps at FF.

The whole sign-off runs of the release build ran the DRC deck on 145 of the top's 725 windows and
on 36 of the engine's 144, and did not judge the markers of the rules that the kit's stock blocks
also break (16 rules at the top and 11 in the engine). The kit has no LVS deck and no antenna
rules, so LVS traced the metal and vias of the GDS to the cells' pins and took each memory as its
LEF pins. Run your chip's full DRC, LVS and antenna checks over the block.

Outline and pins
================

``fbc_top`` is 282.528 by 242.460 um (68,502 um2), with its origin at the lower left corner. All
signal pins lie on the north and south edges over the spine, which runs from x = 118.530 to
163.998 um between the engine columns. The spine is 45.468 um wide, which the floorplan takes
from the two staging memories with their channel and halos. The resolve stream, ``clk`` and
``rst_n`` enter on the north edge, and everything else leaves on the south edge. Pins on M5 are
0.024 um wide and 0.084 um deep, and pins on M7 are 0.032 by 0.069 um, each at the die edge.
Signals inside use M1 to M7, and M8 and M9 carry power only. The abstract obstructs M1 to M9 over
the whole outline, so no chip wire may cross the block.

Pins of release 1.2 (run 35), which release 1.3 keeps, with positions as the x of the pin centre:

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
     - 118.620 to 163.932
   * - ``rs_valid``, ``rs_ready``, ``rs_last``, ``rs_tile``
     - north
     - M5, M7
     - 139.792 to 142.572
   * - ``clk``
     - north
     - M7
     - 140.688
   * - ``rst_n``
     - north
     - M7
     - 145.808
   * - ``axi_wdata`` (128 bits, in bit order)
     - south
     - M5
     - 118.716 to 163.836
   * - other ``axi_*``
     - south
     - M5, M7
     - 136.716 to 162.832
   * - ``ahb_*``
     - south
     - M5, M7
     - 131.916 to 162.576
   * - ``irq``
     - south
     - M5
     - 135.660
   * - ``hclk``
     - south
     - M5
     - 132.876
   * - ``hresetn``
     - south
     - M5
     - 135.180
   * - ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 118.544 to 163.984
   * - ``scan_en``
     - south
     - M5
     - 138.540

Where a group shows two layers, each bit's layer is given in the abstract LEF. Inside, each engine
is 117.450 by 117.450 um, with all its signal pins on M4 on its spine edge and its supply pins on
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
asynchronous in your own constraints. The crossings' cycle counts hold while the ``hclk`` period
lies between 1.5 and 3.5 ``clk`` periods (2.5 at the rated clocks), so keep the ratio of your
clocks in that range ("Florissant-FBC specification", section "Clocks and modes").

The block builds its own clock trees from its pins, each below a buffer at the pin (see `Clock
port buffers`_). Its port budgets count from the clock at its registers, not at the pin, so the
chip's tree must clock the neighbours' flops at the same time as the block's registers. These are
the insertion delays from the pins, from ``make figures`` in the release build of release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - Clock
     - Sinks
     - SS, min to max (mean)
     - FF, min to max (mean)
   * - ``clk``
     - top registers and staging memories
     - 265.7 to 418.0 ps (389.9 ps)
     - 155.5 to 253.2 ps (230.7 ps)
   * - ``clk``
     - staging memories alone
     - 265.8 to 294.8 ps
     - 155.5 to 173.0 ps
   * - ``clk``
     - engine registers and register files
     - 271.4 to 412.6 ps
     - 169.9 to 265.3 ps
   * - ``clk``
     - engine register files
     - 271.2 to 301.4 ps
     - 169.7 to 204.5 ps
   * - ``hclk``
     - registers
     - 111.7 to 113.9 ps (112.8 ps)
     - 64.9 to 67.4 ps (66.5 ps)

The staging memories are clocked ahead of the top's registers on purpose, so that their 50 ps of
input hold needs no delay cells. Their row comes from the top's final stage report of run 47.

The engines' register files are clocked from the root of the engine's tree, so that their hold
needs no delay cells. In every engine their mean arrival is 112.5 ps ahead of the engine's
registers at SS and 61.1 ps ahead at FF, and they set the early end of the engine row. The port
registers must stay within 5 % of the clock period (50 ps for ``clk``, sign-off's bar in ASAP7)
of the mean. In the same build the top's ``clk`` port registers lie at 380.1 to 394.3 ps at SS,
with a mean of 389.6 ps.

Clock port buffers
------------------

Each clock pin drives one ``BUFx16f_ASAP7_75t_L``, the cell that also roots the trees, placed
1 um inside the core next to the pin. The top has ``clock_pin_clk`` and ``clock_pin_hclk``, and
each engine has ``clock_pin_clk``. The buffers are dont_touch, and each level's tree is built
below its buffer, so your tree sees one buffer input and a short wire at each pin.

A timing view gives the net behind a clock pin as a lumped pin capacitance, which the level above
drives as if the wire had no resistance. In release 1.2 the engine's ``clk`` pin stood for some
60 um of wire to the root of its tree, and the top's views were up to 2.93 ps optimistic for it
(see `Views`_). With a buffer at the pin, that wire lies inside the view's arcs. The top's pins
are buffered for the same reason, since its views serve your chip as the engine's serve the top.
The engine's register files are still fed from the root of its tree, below the pin buffer.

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

Each reset acts on its own domain alone, and apart from power-on no order between them is
required. At power-on, ``hresetn`` must have been low at an ``hclk`` edge before ``rst_n`` rises.
BLOCK_COUNT's start value is unknown until the main domain has been in reset for 16 ``clk`` cycles
("Florissant-FBC interface", section "STATUS"). At power-on the testbench holds both low for six
``hclk`` cycles, releases ``hresetn`` just after an ``hclk`` edge and ``rst_n`` within about one
``clk`` cycle after that, and waits for STATUS to read IDLE alone (0x01) before it programs the
registers. Its ``main_reset`` and ``fabric_reset`` runs assert each reset alone in mid-traffic.
What each port does in reset and in the first cycle after it is in "Florissant-FBC interface",
section "Resets". How software enables the block after a reset is in the same document, section
"Write acceptance".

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

The top's worst port path of release 1.2 started at ``axi_bvalid`` (+127.9 ps at the top's
sign-off), so the AXI inputs had the least margin of any port, and it was also the top's worst
setup path of all. In the release 1.6 build the worst path from the AXI inputs starts at
``axi_bvalid`` again and has a slack of +110.6 ps at SS, and it is again the top's worst setup
path.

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
* Bursts are issued in block order. The address of each is raised once its block is completely
  staged, the previous address has been accepted and fewer than 16 bursts wait for their B
  response. At most 16 bursts are outstanding.
* The W beats of a burst start as soon as its address is raised, whatever ``axi_awready`` does,
  and may complete before the address handshake, so W runs at most one burst ahead of the address
  handshake. Your slave may hold ``axi_awready`` until it sees ``axi_wvalid`` or ``axi_wlast``, and
  must accept W beats before, with or after the address handshake, as AXI4 allows.
* ``axi_bready`` is 0 while the main domain is in reset and 1 from the third ``clk`` edge after
  ``rst_n`` rises, until ``rst_n`` falls. Your slave must send no more B responses than bursts
  issued, and none after ``rst_n`` for a burst that the reset cut short.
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

``irq`` is a registered level on ``hclk``. It is high one ``hclk`` cycle after a STATUS bit reads 1
with its bit in IRQ_ENABLE set. The sources are BRESP_ERR, FRAME_ERR and CFG_REJECT, and from
release 1.4 on IDLE as well. ``irq`` falls once the error bits are cleared through ERR_CLEAR
("Florissant-FBC interface", section "Error clear") or their enables are cleared. Release 1.3 has
no source for a finished block, so software that waits for blocks there reads BLOCK_COUNT or
STATUS.IDLE.

Interrupt on IDLE
-----------------

From release 1.4 on, IRQ_ENABLE bit 0 is the enable of an interrupt on STATUS.IDLE. To be told that a
frame has drained, clear ENABLE after its last block and set bit 0. ``irq`` rises once every block
has been written and has its B response, and your handler clears bit 0, since IDLE stays 1 and
no write clears it. IRQ_ENABLE is reset by ``hresetn`` and kept through ``rst_n`` alone, and IDLE
reads 1 while the main domain is in reset, so with bit 0 set ``irq`` is also high through a main
reset. The rules and the timing are in "Florissant-FBC interface", section "IRQ_ENABLE and irq".

Release 1.3 ignored bit 0. A driver written for it that writes 1 to bit 0, as in 0xF or
0xFFFF_FFFF, gets a level interrupt from release 1.4 on whenever IDLE reads 1, after reset and
between frames included, and its handler cannot clear it. Your driver must write 0 to bit 0
unless it uses the interrupt. A driver that serves both releases tells them apart with ``irq``
masked at the interrupt controller. It writes 0x1 to IRQ_ENABLE and reads it back (0x1 from
release 1.4 on, 0 on release 1.3), then writes 0 and unmasks ``irq``.

The hand-off of release 1.6 holds the views of the engine's run 39, which is release 1.3's layout
rebuilt exactly, and the new top's, with the same file set. The top keeps the outline, pins, grid
and bump map of release 1.4, and its abstract LEF is release 1.4's byte for byte, so a chip that
took release 1.4's or 1.5's top needs no new floorplan, pin routes or grid, only the new top views
in timing, extraction and the GDS merge (run record "Mends of release 1.6").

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
     - 1,010 each
   * - 2
     - the top's ``hclk`` chain
     - ``hclk``
     - 145
   * - 3 + 4e + k, k = 0 to 3 (bits 3 to 18)
     - chain k of engine e
     - ``clk``
     - 2,123 for k = 0 and 2, 2,124 for k = 1 and 3

That is 36,141 scan flops in 19 chains, the spare flops included (see `Spare cells and metal-only
changes`_), from the chain lists of the release build. Each stage drives the next from QN, and the
inverters between stages come in pairs, so a chain of n flops returns its input inverted n times,
and a chain of an odd number of flops inverts. A full load takes as many shift cycles as the
longest chain has flops, 2,124 cycles or 21.24 us at 100 MHz. The order of every chain is in the
hand-off's chain lists (see `Scan chain lists`_).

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
The shift views (see `Views`_) time the scan ports in shift mode.

Scan chain lists
================

The hand-off lists the scan chains of each level as they stand in the routed layout, in
``fbc_top_chains.txt`` and ``fbc_engine_chains.txt``. ``make scan-chains`` writes them from the
final database of each level: it starts at every ``scan_in`` bit and follows the net from pin to
pin through each flop's ``SI`` pin and ``QN`` output to a ``scan_out`` bit, and notes every buffer
and inverter that it passes. The top's list is complete. Each chain through an engine lists the
engine's flops under the engine's instance name, in the order of the engine's own list, so you
need only ``fbc_top_chains.txt`` to integrate the block. Nothing in either file is taken from the
stitching step's settings.

The lists are not SCANDEF. The chains were stitched by the flow's own script and not by the
layout tool's scan commands, so the tool's database holds no scan chain records and its DEF
holds no ``SCANCHAINS`` section. The lists also carry what SCANDEF has no field for, the clock gate
of each flop and the inversion at each stage.

The chains of the release 1.6 layouts are these:

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 14 16 30

   * - Chains (``scan_in`` and ``scan_out`` bit)
     - Clock
     - Edge
     - Flops each
     - Output
     - Flops
   * - 0, 1
     - ``clk``
     - rising
     - 1,013
     - 1
     - the top's own
   * - 2
     - ``hclk``
     - rising
     - 148
     - 0
     - the top's own
   * - 3 + 4e + k, k = 0 to 3 (3 to 18)
     - ``clk``
     - rising
     - 2,123 for k = 0 and 2, 2,124 for k = 1 and 3
     - 1 for k = 0 and 2, 0 for k = 1 and 3
     - chain k of ``u_engine``\ e

Every chain runs from ``scan_in[i]`` to ``scan_out[i]`` of the same bit, and ``scan_en`` at 1
selects shift for every flop. The lists hold no lockup latch. Between stages they hold buffers,
many of them hold cells of the shift paths (44 of 74 in the engine's list and 184 of 530 in the
top's, its engines included), and inverters, always two in a row (25 pairs in each engine and none
in the top's own wiring), where synthesis or the timing repair took a stage through an inverter
pair. Each ``flop`` record's inversion already counts them. Spare flops hang below no clock gate,
so their ``group`` records name the clock port.

Format
------

Each line is one record of words separated by spaces, and a line that starts with ``#`` is a
comment. A file starts with ``design``, ``scan_enable`` and ``chains``, and then lists each chain
as a ``chain`` line, its ``group`` lines, its path in order from ``scan_in`` and an ``end`` line:

.. code-block:: text

   design fbc_engine
   scan_enable scan_en high
   chains 4
   chain chain0 scan_in scan_in[0] scan_out scan_out[0] clock clk edge rising length 2103 gates 23 output 1
   group u_coder.u_coding_gate.u_icg 0 1471 1472
   ...
   buffer input1999 BUFx3_ASAP7_75t_L
   buffer hold2465 HB3xp67_ASAP7_75t_L
   flop 0 u_coder.first_read\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L 0
   flop 1 u_coder.first_read\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L 1
   ...
   end chain0

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Record
     - Words after the first
     - Meaning
   * - ``design``
     - level
     - ``fbc_top`` or ``fbc_engine``
   * - ``scan_enable``
     - port, ``high`` or ``low``
     - the port and level that select shift at every flop of the level
   * - ``chains``
     - count
     - number of chains in the file
   * - ``chain``
     - name, then the pairs ``scan_in`` port, ``scan_out`` port, ``clock`` port, ``edge``
       ``rising`` or ``falling``, ``length`` flops, ``gates`` count, ``output`` 0 or 1
     - one chain. ``clock`` is the port that clocks its flops and ``edge`` the edge of that port
       on which they shift. ``gates`` counts the clock gates that its flops hang below.
       ``output`` is 1 when the path from ``scan_in`` to ``scan_out`` inverts
   * - ``group``
     - clock gate, first position, last position, flops
     - a run of consecutive flops below one clock gate, named by its instance, or by the clock
       port for flops that no gate drives
   * - ``flop``
     - position, instance, cell, inversion
     - one stage. Position 0 is next to ``scan_in``. Inversion is 1 when the path from
       ``scan_in`` to the flop's ``SI`` pin inverts
   * - ``buffer``, ``inverter``
     - instance, cell
     - a cell on the path between the stages around it
   * - ``latch``
     - instance, cell
     - a lockup latch on the path. None stands in the release layouts
   * - ``pin``
     - instance/pin
     - an engine's ``scan_in`` or ``scan_out`` pin that the top's chain passes
   * - ``end``
     - name
     - end of the chain

Instance names are spelled as in the DEF, with ``/`` between an engine instance and the name
inside it and a backslash before each bracket that is part of a name. In the Verilog netlists
the same instance is an escaped identifier without those backslashes, so
``u_engine0/u_coder.first_read\[3\]$_DFF_P_`` is ``\u_coder.first_read[3]$_DFF_P_`` inside
``u_engine0``.

Loading and unloading
---------------------

Every stage is an ``SDFH`` flop, which stores the value at its ``SI`` pin on the shift edge and
drives the next stage from ``QN``. To load value v into the flop at position p of a chain of
length L, you apply v XOR its inversion at ``scan_in`` before the shift edge numbered L - 1 - p,
counting the L shift edges of a load from 0. After a capture, the value s of that flop reaches
``scan_out`` after L - 1 - p shift edges, as s XOR its inversion XOR the chain's ``output``.

Check against the netlists
--------------------------

``make scan-shift-engine`` and ``make scan-shift-top`` shift every chain of the routed netlists
through the list of its level. Each run first requires that every scan flop of the netlists
stands in the list exactly once. It then shifts a random stream through all chains and reads
the ``QN`` of every listed flop at 32 shift edges, where each flop must show the bit that entered
``scan_in`` as many edges before as its position, inverted as listed. ``scan_out`` must follow
``scan_in`` by the chain's length with the listed ``output`` inversion. The simulation has no
delays, so it checks the order and polarity of the chains and not their timing, which the
sign-off timing of shift mode covers.

Power
=====

The block has one power domain with the nets ``VDD`` and ``VSS``, and no signal bumps. Its grid
ends in M8 and M9 straps that cover most of those layers, and the bumps feed M9 alone.

Bump map
--------

Thirty bumps stand on a 50 um grid centred on the die, six columns at x = 16.264 to 266.264 um
and five rows at y = 21.230 to 221.230 um. Bump ``bump_C_R`` is VDD where C + R is even and VSS
elsewhere, which gives 15 of each in a checkerboard. A bump pad is 16 um wide and feeds every M9
strap of its net whose centre lies under it, at its centre row and 5 um above and below, which
gives 135 feed points of each net. ``fbc_top.bumps.csv`` has one row per feed point with the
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
     - 32.2 mW
     - 0.300 % (VDD)
     - 0.6 %
     - sign-off of the release build
   * - ``fbc_top`` with its four engines
     - 143.3 mW
     - 1.132 % (VSS)
     - 1.8 %
     - sign-off of the release build

The two drops add to 1.43 % against the 2.4 % that the specification allows at the measured peak
(3 % at 1.25 times peak power). Two blocks draw about 287 mW at peak.

Decap
-----

Every free site of the standard-cell rows holds decap or filler. The route stage fills the rows
once, before detailed routing, with the kit's ``DECAPx1`` to ``DECAPx10`` cells of both threshold
voltages, and with fillers at the end of each gap that no decap cell fits exactly. The detailed
router therefore keeps its spacing to the decap, which stays to the final database. The ECO stage
removes only the fillers, and in each round the decap that its new and resized cells need. That is
the decap within one cell width of such a cell before legalization, and any that a legalized cell
still overlaps. It then fills the rows again with fillers alone.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Decap cells
     - Decap area (um2)
   * - ``fbc_engine``
     - 16,756
     - 2,635.4
   * - ``fbc_top``, outside the engines
     - 19,188
     - 5,464.5

The counts come from the final stage's summary (``build/LEVEL/final/summary.txt``). The kit gives
no Liberty view of its decap cells and no capacitance or leakage for them, so this guide claims no
figure for what the decap does to dynamic drop or to leakage.

Memories
========

The 42 memories are the kit's placeholders. Each engine holds six ``fakeregfile_64x64`` (the input
buffer's four and the LL1 buffer's two) and four ``fakeregfile_128x64`` (the coefficient banks),
and the top holds two ``fakeram_256x128``. A memory that replaces the kit's register files must
hold its read word on its output while it is not read, until its next read, as the kit's models
do. The wavelet takes these words from the memories one cycle after they appear, with no copy
register ("Florissant-FBC specification", section "Timing budgets", and "Florissant-FBC design
review", rows A7 and A8):

.. list-table::
   :header-rows: 1
   :widths: 20 26 20 34

   * - Module
     - Signal
     - Memories
     - Word that must still be held
   * - ``fbc_wavelet_level1``
     - ``read_data`` into ``window`` rows 1 to 3 (and into ``last_row`` in the last row pair)
     - input buffer, ``g_input_memory``
     - the word of a slot's first read, in the slot's second cycle, in which only the memory of
       window row 0 is read again
   * - ``fbc_wavelet_level2``
     - ``odd_read_data`` into ``odd_last``
     - LL1 buffer, odd rows (``g_ll1_memory[1]``)
     - the odd word of phase 1, in the next slot's phase 0, after a phase 2 without an odd read

A memory whose output changes or turns unknown while it is not read corrupts the coefficients of
these transforms. The project's simulations use the kit's models, which hold the word, so they
cannot show such a memory's fault.

Spare cells and metal-only changes
==================================

Both levels hold clusters of unused cells, so that a later change of logic can be made in the
metal layers alone. Cluster ``spare_cNN`` holds the cells ``spare_cNN_KIND_I``, with KIND from the
table below and I counted from 0 for each kind, and its tie cells ``spare_cNN_tielo_I``. A
cluster's flops of a second clock carry that clock's name, as in ``spare_c05_sdfh_hclk_0``.

Mix
---

Each cluster holds what a late change of logic most often needs. The reach rule puts the top's
clusters along the spine and in both channels, far more of them for the top's cells than an
engine has for its own, so a top cluster holds one cell of each kind, with two inverters.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 12 44

   * - Kind
     - Cell (``_ASAP7_75t_L``)
     - Engine
     - Top
     - Use
   * - ``inv``
     - ``INVx2``
     - 4
     - 2
     - polarity
   * - ``buf``
     - ``BUFx4``
     - 2
     - 1
     - drive
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 1 each
     - two-input gates of each kind
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 2 each
     - 1 each
     - two-input gates of each kind
   * - ``ao21``, ``oa21``
     - ``AO21x1``, ``OA21x2``
     - 1 each
     - 1 each
     - a multiplexer or an enable
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 1
     - a multiplexer or an enable
   * - ``xor2``
     - ``XOR2x2``
     - 2
     - 1
     - a compare or a parity bit
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - 1
     - a constant 1
   * - ``sdfh``
     - ``SDFHx1``
     - 4 for each clock
     - 1 for each clock
     - a register. It is the design's scan flop, without a reset pin, since every reset of the
       design is synchronous
   * - ``icg``
     - ``ICGx1``
     - 1
     - 1
     - a clock gate
   * - ``tielo``
     - ``TIELOx1``
     - 3
     - 2
     - the low tie of up to 16 spare inputs of the cluster

An engine cluster has 30 cells. A top cluster has 16, or 17 with the flop of a second clock.

Places and clocks
-----------------

Every point of a standard-cell row lies within 20 um of a cluster, so a change finds spare cells
within that distance of any logic. The flow plans the clusters at 18 um, which leaves 2 um for
legalization. A square grid whose pitch is at most 18 um times the square root of two (25.5 um)
covers the core, so every point of a square is within 18 um of its centre. Each square that holds a
free row point, in a row and outside every block and its halo, gets one cluster at its free row
point nearest the centre. A cluster is then added at each row point still out of reach, and a
cluster that the others make redundant, as where squares share a narrow channel, is dropped. The
cells of a cluster stand in rows of 5.4 um around its place. After legalization the place stage
measures the distance from row points every 1 um along every fourth row to the nearest cluster's
centre, and fails if one is over 20 um.

A cluster takes spare flops of every clock that has registers within 20 um of it, and its clock
gate takes the clock that most of those registers have. That clock comes first in the cluster's
list, and its flops carry no clock name. Where no register is that near, the nearest register's
clock serves. Every engine cluster is on ``clk``. At the top every cluster takes ``clk``, and the
clusters near the register block at the south end of the spine take ``hclk`` as well. The place
stage fails if a clock of the level (``clk`` in the engine, ``clk`` and ``hclk`` at the top) gets
no spare flops. The spare flops and clock gates are joined to their clock before the tree is
built, so the tree reaches them as it reaches every register.

.. list-table::
   :header-rows: 1
   :widths: 11 10 10 10 14 13 32

   * - Level
     - Clusters
     - Spare cells
     - Area (um2)
     - Share of placed standard-cell area
     - Farthest row point
     - Places and clocks
   * - ``fbc_engine``
     - 20
     - 600
     - 77.0
     - 1.29 %
     - 16.6 um
     - ``build/fbc_engine/place/spares.txt``
   * - ``fbc_top``
     - 24
     - 386
     - 44.1
     - 2.57 %
     - 16.4 um
     - ``build/fbc_top/place/spares.txt``

Each ``spares.txt`` has one row per cluster with its planned place (``x_um``, ``y_um``), its
clocks, the clock gate's first, and its cell count. The spare cell count includes the tie cells.
The share is taken of the standard-cell area of the final layout, 5,989.9 um2 in the engine and
1,715.8 um2 at the top.

Connections
-----------

Every input of a combinational spare is tied low through a ``TIELOx1_ASAP7_75t_L`` that serves up
to 16 inputs of its cluster, and every output is open. A spare flop has ``D`` tied low, ``SE`` on
``scan_en``, ``CLK`` on its clock and ``SI`` in a chain, and its ``QN`` drives the next stage of
that chain. A spare clock gate has ``CLK`` on its clock, ``ENA`` tied low, ``SE`` on ``scan_en``
and ``GCLK`` open. Every spare cell, tie cell and tie net is dont_touch, so that repair and the ECO stage leave
them alone. Combinational spares and ties are held from the moment they are placed, and spare
flops and clock gates from just after the clock tree is built.

The chains are stitched by place after the spares are added, so every spare flop stands in a
chain of its own clock. The hand-off's chain lists include them (see `Scan chain lists`_), and the
scan shift runs shift them. A change that uses a spare flop keeps its ``SI``, ``SE`` and ``CLK``,
so full scan holds after it. A spare clock gate's test enable is already on ``scan_en``, so
registers that a change puts behind it shift like every other register.

Metal-only changes
------------------

A metal-only change keeps every cell, spare or not, fill and decap included, with its master,
place and orientation, and changes only wires and vias. The inputs of each spare that the change
uses come off their tie net, and those inputs and the spare's output are joined to the logic by
metal alone. Such a change cannot go through the ECO stage, because that stage repairs, legalizes
and fills again. Release 1.4 was made this way (see `Interrupt on IDLE`_), with
eight spares of the top's cluster ``spare_c05``, and its folder ``eco/idle_irq/`` is the pattern
for the next change. A change called NAME is made in these steps:

#. Write the RTL change and the testbench change as patches in ``eco/NAME/``. The build applies
   them to copies under ``build/eco/NAME/``, so the released ``rtl/``, ``tb/``, constraints, flow
   and sign-off configurations are not edited, and the base release stays buildable.
#. Synthesize the patched copy. Sign-off proves the changed layout against this netlist and the
   patched RTL.
#. Write the netlist patch from the cone that changed in that synthesis, mapped onto the spare
   kinds of `Mix`_. Synthesis picks cells that no cluster holds. In release 1.4 its AO33 became an
   AO22 and an AND2, and its AO32 an OA21 ahead of a NOR2 of the base netlist. The script finds
   the nets that it taps by query, from the registers and ports that the RTL names, and stops
   where the netlist differs from the structure that it expects. Each gate takes the free spare of
   its kind with the least summed distance to the cells that it joins, and a register takes the
   spare flop of its own clock nearest the registers beside it in the RTL.
#. Apply the patch to the base's final database. It only moves pins from net to net. No cell is
   added, removed, moved or resized, and the script stops if the cell count changes. It writes the
   patched DEF and the list of nets whose pins changed.
#. Route the patch's nets alone, in a separate session of the layout tool. On a routed design the
   router moves neighbours and clock trunks whatever their wire type, so this session reads the
   patched DEF and makes every other net special, clocks and supplies included, with its wires as
   special wires. The wires of nets under a non-default rule (the clock trunks) are widened by the
   rule's extra spacing, so the new wires keep the rule's spacing to them. The patch is routed on
   the lowest layers that reach (M2 to M4 in release 1.4), with the noise cures held off.
#. Splice the routed entries of the patch's nets into the patched DEF. Every other line of the
   DEF stays as it was.
#. Run the final stage of the change on the spliced DEF. It checks the placement, the grid, antennas
   and the router's rules, writes the database and the netlist, and reports the paths through the
   patch at SS and FF.

A net whose pins change is routed again whole, so its old wires go, whatever their layer. In
release 1.4 two rerouted nets, HWDATA[0] and the QN of the spare flop (which also carries its scan
chain), lost their wires on M5 and V4, although the patch itself is routed on M2 to M4. The masks
that changed in release 1.4 are therefore M1, V1, M2, V2, M3, V3, M4, V4 and M5 (run record of
release 1.4, "Nets changed"); V5 to M9 and every base layer are unchanged.

After the change's sign-off passes, its run is added to the grid record beside the base runs
(``make idle-irq-grid-record IDLE_IRQ_LAYOUT_COMMIT=...`` in release 1.4), so that the drop maps
combine the engine's drop with the changed top's.

The base layouts are pinned by the SHA-256 of their DEF in ``eco/NAME/settings.mk``, since the
patch applies to those databases alone. The build checks the DEF of the base engine and top
against them first and stops on a mismatch. ``make idle-irq`` builds the changed layout of release
1.4 in this way.

The change has a sign-off configuration of its own, ``signoff/fbc_top_NAME.toml``. It includes the
locked limits of its own name (``signoff/fbc_top_NAME.limits.toml``), whose goals allow no cell to
be added, removed, moved or resized. Its ``files.synth`` is the synthesis of the patched copy, its
design file names the patched sources and the testbench runs, and its ``[frozen]`` table holds the
changed layout to the base:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Entry
     - Setting
   * - ``start``
     - the base's final layout, ``build/fbc_top/final/fbc_top.def`` (the DEF, since the
       sign-off's layout tool does not read the flow's database of that stage)
   * - ``keep``
     - ``ports``, ``clock_tree``, ``base_layers``, ``pins``, ``pin_order`` and ``outline``
   * - ``layers``
     - M1 to M9 with the cuts between them
   * - ``except``
     - the patch's nets, new or with a pin added or moved, and the tie nets that lose loads, with
       the reason that they are routed again

If the spares cannot make a change, for want of a kind within reach for example, the change is
made with cells in sites freed of decap, as the ECO stage does (see `Decap`_). The locked goals
then fail, and they stay listed in ``signoff/pending`` with the cause and the spare mix that would
have served.

Open items and deviations
=========================

These are open:

* The cell count is 145,352 routed cells (four engines of 33,509 and a top of 11,316, release
  1.6), spare cells and noise cure buffers included, against the planned 108,000, with ``NUM_STEPS`` already
  at its least value of 3. Release 1.2 had 139,721 (four engines of 32,951 and a top of 7,917,
  runs 34 and 35), within its target of 141,000. The 16-word output FIFO, the two-lane wavelet,
  the coefficient writer and the scan flops that these units need are over the first plan
  ("Florissant-FBC specification", section "Size"). Hold repair leaves 622 cells in each engine
  and 615 at the top (release 1.2: 624 and 822). At the top 544 of them are two on each input of
  the resolve stream, whose registers sit behind the dispatcher's beat clock gate.
* Hold at FF is met with little to spare: the block's worst hold slack is +5.2 ps and the
  engine's +5.5 ps, against the 5 ps that the release keeps, because the ECO stage repairs to
  that margin on sign-off's own extraction and no further.
* The procedure for metal-only changes has been used once, for release 1.4 on the top (see
  `Metal-only changes`_). No change has been made on an engine's spares.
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
