=============================
Florissant-FBC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it, working concrete
cases through it. A second review of the fixed plan worked four more cases. Each row gives the
failing case, its severity, the fix or the reason for none, and the testbench run, RTL
assertion or implementation run that checks it. Runs named ``+test=...`` are those of
"Florissant-FBC specification", section "Verification".

Of the checks named here, the reference model's FIFO run and its flat-tile tests have been run
and passed (the specification's rate controller section gives the figures). The testbench runs,
the RTL assertions in simulation and the implementation runs have their results in their own
run records, and this table claims none of them.

.. list-table::
   :header-rows: 1
   :widths: 6 33 9 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A coefficient slot is written with block n+2 while the coder still reads block n from
       it. Waiting for a free slot instead stretches the period to 148 to 168 cycles, below
       the input rate.
     - high
     - The hand-off is word by word with an exact lag L. The coder reads level 2 first and
       then level 1 row by row, so every write lands at least 93 - L cycles after the read of
       the old word. The engine advances as a whole.
     - read-before-write assertion in ``fbc_engine``; ``+test=workload``;
       ``+test=coder_wait``
   * - R2
     - A staging writer that grants on each engine's head word across registered boundaries
       takes five cycles a word, so an engine drains at most 25.6 words a block against 32.
     - high
     - Fixed write slots from a common count: engine e writes at 8m + 2e + 1 and 8m + 2e + 2,
       drives each word ahead with no handshake, and starts its periods at 8m + 2e.
     - ``+test=workload`` (``FIGURE`` lines at least 7,960 and 15,920); one-access-per-memory
       assertion in the staging writer
   * - R3
     - After a long group with no drain next cycle the cheapest group no longer fits the
       output FIFO, and the coder cannot stall. A bound on the live FIFO state also makes the
       code depend on other engines and on WREADY.
     - high
     - The bound uses only the block's own count and the fixed drain points, keeps room for
       the cheapest groups up to the next drain and limits the tail left for the next period.
     - FIFO overflow and no-candidate assertions in ``fbc_coder``; ``+test=backpressure``
       (same bytes as with no stalls); ``+test=workload``; the model's FIFO run
   * - R4
     - The main domain reads the configuration live. ``hresetn`` alone returns BASE and the
       step table to reset values under blocks in flight, and a BASE write just after clearing
       ENABLE is taken while a block is still in flight.
     - high
     - The main domain loads its own copy when it sees ENABLE rise and uses only that copy.
       Configuration writes are taken only while the idle flag reads 1, and are otherwise
       refused and flagged.
     - ``+test=fabric_reset``; ``+test=config`` (write right after clearing ENABLE)
   * - R5
     - ``rst_n`` falls just before an edge with ``rs_valid`` and ``rs_ready`` high. The
       synchronously reset ``rs_ready`` flop stays high to that edge, so the beat is taken and
       lost (AW and W the same). With ``hresetn`` through a synchronizer, the first AHB
       transfer after reset is dropped.
     - high
     - The asynchronously asserted synchronized reset gates ``rs_ready``, ``axi_awvalid``,
       ``axi_wvalid`` and ``axi_bready``, with a written timing exception. ``hresetn`` is the
       ``hclk`` domain's synchronous reset with no synchronizer.
     - ``+test=main_reset``; ``+test=fabric_reset`` (an access in the first cycle after each
       reset)
   * - R6
     - Two SLVERR responses in consecutive ``clk`` cycles toggle an error toggle twice within
       one ``hclk`` period, so neither the status bit nor ``irq`` is set.
     - medium
     - Errors stay sticky in the main domain, cross as levels and are cleared by a request and
       acknowledge handshake.
     - ``+test=bus_errors``
   * - R7
     - A BASE ending in 0x100 makes a burst cross a 4 KB boundary. The count of bursts waiting
       for B has no bound.
     - low
     - BASE bits 8:0 read as zero. The master stops issuing bursts while 16 wait for B.
     - ``+test=config`` (BASE alignment); ``+test=bus_errors`` (B held back past 16 bursts)
   * - R8
     - Claimed: 550 ps of output delay leaves about 50 ps once engine-matched clock insertion
       is taken off, and an early clock tap was proposed for the port flops.
     - not a fault
     - The port budgets count from the mean clock arrival at the port registers, so insertion
       is not part of them, and the bar on port-register skew rules out an early tap. The
       specification states how the budgets count.
     - placed and routed timing of ``fbc_top`` at SS in func mode (port paths); the port
       register skew check
   * - R9
     - ``NUM_STEPS`` was to be sized on synthesized cells, while the limit counts placed cells.
       Hold buffers, clock trees and repair add about 5 to 11 %.
     - low
     - ``NUM_STEPS`` is set from the first placement's count (placed cells without fill,
       decap and taps) to come nearest 108,000.
     - first placement cell count of each level
   * - Case 1
     - The output FIFO is too shallow for the LL2 burst of a flat tile. The bound then
       coarsens the LL2 groups, and a flat opaque red tile no longer decodes exactly.
     - high
     - 16 FIFO words with the tail bound of T = 3 pairs, derived in the specification. A flat
       tile's first eight groups (up to 1,104 bits) pass at candidate 0.
     - ``+test=content`` (opaque red tile); the model's flat-tile tests; the model's FIFO run;
       FIFO overflow assertion in ``fbc_coder``
   * - Case 2
     - ENABLE is set right after an ``hclk`` reset while blocks accepted before it are still in
       flight. The main domain reloads its copy, and those blocks go to the reset BASE.
     - high
     - A write that sets ENABLE is taken only while IDLE reads 1 and no enable is pending,
       otherwise it is refused and CFG_REJECT is set.
     - ``+test=config`` (enable after an ``hclk`` reset with blocks in flight)
   * - Case 3
     - A configuration write right after the enable races the main domain's copy, which may
       load the old or the new value.
     - high
     - Configuration writes are refused while ENABLE is 1 or an enable is pending. A taken
       enable or clear of ENABLE sets the pending mark, which clears when IDLE is seen 0 or after
       ENABLE has been 0 for seven ``hclk`` cycles.
     - ``+test=config`` (write right after enable)
   * - Case 4
     - The same tile is coded differently by different engines, because each engine's drain
       points fall after different group times.
     - medium
     - Engine e's periods start at common count 8m + 2e, so every engine drains after group
       times 2, 10, ..., 122 of each block.
     - ``+test=engine_order``; ``+test=backpressure``

Area recovery of release 1.2
============================

Release 1.1 placed 157,277 cells, and its engine's netlist cell area of 5,268.3 um2 set an
outline of 14,540 um2 and a top die of 72,470 um2. Release 1.2 recovers area where cells serve no
need of the function, the clock or the timing, with the function, the ports, the coded bytes and
``NUM_STEPS`` = 3 unchanged. Its targets are an engine netlist of 4,741 um2 or less, a top die of
68,800 um2 or less and 141,000 placed cells or fewer. The census of release 1.1 (run record "Area
census") showed where the area lies: half the engine's netlist area is flops, the register files'
write masks took 640 tie cells an engine, and 2,143 buffers at the top came from repair against
crosstalk on nets into and over the engines.

The plan below gives each change with its cause, what it saved in synthesis or layout, the target
it serves, its risk and its check. Saved figures are for one engine unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 10 20 18

   * - Id
     - Change and cause
     - Saves
     - Serves
     - Risk
     - Check
   * - A1
     - The coder registers the plane word of each bank read, not the outputs of all four plane
       memories, since it uses one word of each read.
     - 104 flops
     - outline, cells
     - read data meets a 4:1 multiplexer before its register
     - coder unit regression; bench; mutants; RTL comparison
   * - A2
     - The coefficient writer registers 13 bits of each coefficient and sign-extends after the
       register, since every coefficient stays within 4,095.
     - 48 flops
     - outline, cells
     - none functional
     - engine front regression (words against the model)
   * - A3
     - The coefficient writer takes level 2's column 3 from the level 2 outputs, which change
       only in the cycle before the next column is announced, by when every pending word is
       written.
     - 208 flops
     - outline, cells
     - a level 2 schedule change would corrupt LL2 to HH2 words
     - check "level 2 words overwritten before they were written"; engine front regression
   * - A4
     - Both wavelet levels read the vertical stage's high row from the lower detail register,
       which holds until the horizontal stage reads it, in place of a copy.
     - 128 flops
     - outline, cells
     - the slot spacing (2 and 3 cycles) must hold
     - engine front regression; RTL comparison
   * - A5
     - Level 1 drives HL, HH and the LL1 write data from the horizontal stage, whose registers
       hold through the ``coef_valid`` cycle in which they are read, in place of copies.
     - 132 flops
     - outline, cells
     - a reader of HL or HH after that cycle would see the next column
     - engine front regression; RTL comparison
   * - A6
     - Synthesis at high effort, with unknown values kept step by step.
     - 30 um2
     - outline
     - three times the synthesis time
     - equivalence in CI and sign-off
   * - A7
     - Level 1 transforms window rows 1 to 4 straight from the memories, which hold the slot's
       first words until the next slot's reads, and captures row 0 only.
     - 192 flops
     - outline, cells
     - the memory's output must hold while it is not read; read data now meets the transform in
       the same cycle
     - engine front regression; RTL comparison; layout timing
   * - A8
     - Level 2 predicts one cycle earlier, with the phase 2 even word and the phase 1 odd word
       straight from the memories, and the update reads the phase 1 even word in place of a
       centre copy.
     - 132 flops
     - outline, cells
     - as A7
     - as A7
   * - A9
     - The rate controller's zero candidate length is a constant, not a register.
     - 8 flops
     - outline
     - none
     - coder unit regression; RTL comparison
   * - A10
     - The output FIFO reads the second word of a pair from its slot in the cycle after the pop,
       in place of a 128-bit copy. A push never meets a full FIFO, because the rate controller
       leaves at most 16 complete words with the packer's, counting the next group's.
     - 128 flops
     - outline, cells
     - a push into eight held pairs would overwrite the word being sent
     - overflow check now fails on any push into a full FIFO; coder unit probe; bench
   * - B1
     - Layout shares one tie cell among 16 write mask pins of a memory, where repair gave each
       pin its own.
     - 600 cells
     - cells
     - tie cell fan-out
     - sign-off's electrical check
   * - B2
     - The engine's register files are clocked from the root of the tree, about 60 ps ahead of
       the registers at FF, so that their 50 ps hold needs no cells.
     - 687 cells
     - cells
     - setup into the memories, hold out of them, skew of the registers that share tree buffers
     - sign-off's slack and clocks checks
   * - B3
     - The layout tool's repair against crosstalk is turned off, since sign-off times none.
     - 2,069 cells at the top
     - cells
     - slower edges on nets over the engines
     - sign-off's slack, electrical and clocks checks
   * - B4
     - The top's spine is sized by query to its memory pair, their channel and their halos, in
       place of a fixed 48.0 um.
     - 2.5 um of width
     - outline
     - routing of the engines' outputs past the memories
     - router markers; sign-off's routing check
   * - \-
     - Judged and not done: the output FIFO's storage (F and T enter Lim(g)); the quantizer's two
       delay stages before the decision, which arrives two cycles after the lengths; the packer's
       stages, whose removal would move the FIFO's pushes; the staging memories clocked ahead
       (fed from the root they needed hold cells on their outputs, fed four stages up they moved
       the top's registers by 9 ps); removing the logic of the survivors engine 104, top 26, top
       28 and top 106, a few gates each, whose proof rests on the schedule alone.
     - \-
     - \-
     - \-
     - \-

The plan was then reviewed against the specification and the interface, for a change that alters
what a port sees or breaks a bound. The review worked the slot schedules of both wavelet levels,
the writer's write slots and the flush slot cycle by cycle, and compared the changed RTL with
release 1.1's in the same testbench at every port, memory write and group, in every bench run,
with no difference.

.. list-table::
   :header-rows: 1
   :widths: 6 33 9 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - V1
     - Tie repair's fan-out option does nothing in the layout tool: a tie cell driving 40 loads
       came out as 40 tie cells, so B1 as first drafted saved no cell.
     - medium
     - The mask pins' tie nets are made by the placement script and kept from repair.
     - placement log ("memory write masks: 40 shared tie cells"); sign-off's electrical check
   * - V2
     - Clocking the register files one level ahead was tried in release 1.0 and left 17 clock
       pins over the 60 ps slew limit.
     - medium
     - B2 feeds each memory's own buffers from feeders on the root net and keeps a copy where
       registers share the buffer, which left no sink over the limit.
     - sign-off's clocks check
   * - V3
     - The first draft (A1 to A6, B1, B2) reached neither the area target nor the cell target.
     - medium
     - A7 to A10, B3 and B4 were added. The top die and the cell count now meet their targets,
       and the engine's netlist area stays open in ``signoff/pending``.
     - ``make figures``; sign-off's placement check
   * - V4
     - An assertion added with A3 fired on the same fault as the existing check and was never
       seen failing on its own.
     - low
     - Dropped. The existing check guards A3.
     - engine front regression probes
   * - V5
     - The testbench guide's survivor table named mutants of the old draw.
     - low
     - Refreshed from the draw of the release 1.2 RTL.
     - sign-off's mutant check

Base for metal-only changes of release 1.3
==========================================

Release 1.2 signed off at both levels, but it was no base for a change made in the metal layers
alone: neither level held spare cells, the top's timing views were up to 2.93 ps optimistic
against its netlists, the layout turned off the layout tool's cures of nets that switching
neighbours may throw, and the fill held no decap. Release 1.3 keeps the RTL of commit 2c388b0, the
locked testbench and both outlines, and changes the layout alone. Runs are those of "Runs".

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 22 22

   * - Id
     - Change
     - Cause
     - Risk
     - Check
   * - C1
     - A BUFx16f stands at each clock pin (the engine's ``clk``, the top's ``clk`` and ``hclk``)
       and is the root of its tree. The root buffer that the tree builder sets ahead of it goes.
     - The engine's view lumped some 60 um of wire from its ``clk`` pin to the tree's root into
       the pin's capacitance, so the top's views were up to 2.93 ps optimistic.
     - one more stage at the pin; the register files' lead, which is taken from the root
     - ``make func-view-compare``, ``make shift-view-compare``; sign-off's clocks and slack
       checks
   * - C2
     - The layout tool's noise cures are on. Each design repair runs first with them held off,
       then as a cure step with the clock nets held, whose added cells each stage lists.
     - No check of the project or of sign-off analyses crosstalk or glitches, so the cures of
       resets, inputs of hardened blocks and wires over them stand in.
     - about 2,700 buffers at the top and 900 resized cells; hold before detailed routing
     - the stages' cure lists, ``make area-census``, ``make power-split``; sign-off's slack and
       electrical checks
   * - C3
     - The top repairs hold on global routes.
     - The cure step resized cells into the staging memories and left hold 44 ps short before
       detailed routing (run 38).
     - more hold cells
     - the route stage's floor; hold cells against release 1.2
   * - C4
     - Spare clusters on a grid over each level, every standard-cell row point within 20 um of
       one, in the scan chains of their clocks.
     - No change after tape-out could be made in the metal layers alone.
     - extra registers in equivalence, the chains and the tree; area
     - the placement stage's reach check; ``make scan-shift-engine``, ``make scan-shift-top``;
       sign-off's equiv, rtl, structure, constrained and clocks checks; ``make area-census``
   * - C5
     - Decap in the free sites before detailed routing, kept through the ECO stage, which takes
       out only fillers and the decap that its new cells need.
     - The fill held no decap, and the ECO stage's filler removal took every spacer.
     - spacing to wires; cells legalized onto decap
     - router markers; sign-off's drc, lvs and placement checks; the ECO stage's report
   * - C6
     - The coder's unit bench fills the output FIFO as far as the rate controller's bound
       allows, and reports its fill.
     - No run filled the FIFO past 5 of its 8 pairs, while its second-word read rests on the
       bound.
     - none functional
     - ``tb/unit/run_coder_unit.sh`` (7 of 8 pairs; an enlarged bound fails it)
   * - C7
     - The integration guide requires any memory that replaces the kit's register files to hold
       its read word while it is not read, with the words that rely on it.
     - Review rows A7 and A8 rest on it.
     - none in this layout
     - \-

Five points of the order for this release were corrected before it was given. Each stands in the
layout as the table says.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Point
     - As built
     - Run that covers it
   * - Spare registers are clocked from the tree
     - Spare flops and clock gates join their clock before the tree, stay free for the tree
       builder, and are held after it.
     - runs 39 and 40, clock tree stage ("spare registers and clock gates held after the tree")
   * - Decap is kept through the ECO stage
     - The ECO stage removes fillers only, and the decap that new, resized or shifted cells
       overlap.
     - runs 39 and 40, ECO stage ("decap cells removed")
   * - Spare flops stand in the chains
     - The chains are stitched after the spares are placed, with ``scan_en`` on every spare's
       ``SE``.
     - ``make scan-shift-engine`` and ``make scan-shift-top`` on runs 39 and 40
   * - The cures cover three classes
     - Without the tool's sign-off aim, the cures take resets, inputs of hardened blocks and wires
       over hardened blocks. The aim and the cures that need it stay off.
     - runs 39 and 40, route stage
   * - Cure buffers are counted from the flow's list
     - Each stage writes the cells of its cure steps to ``noise_cures.tsv``, which the census and
       the power split read.
     - ``make area-census`` and ``make power-split`` on runs 39 and 40

The plan was then reviewed against the flow's scripts and the logs of the first engine build (run
37) and of the top's first placement. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 28 19

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Check
   * - W1
     - The top's placement failed: the clock of most registers around a cluster was never
       ``hclk``, since the register block's flops are a minority near it.
     - high
     - A cluster takes spare flops of every clock that has registers within its reach.
     - run 40, placement stage (two ``hclk`` spare flops)
   * - W2
     - The tree builder set a root buffer of its own ahead of the clock port's buffer, which
       added a stage at the pin.
     - high
     - The clock tree stage removes that buffer, so the port's buffer is the root.
     - runs 39 and 40 ("tree roots ahead of the clock port buffers removed")
   * - W3
     - With the port's buffer taken as the port, the register files' feeders climbed one stage
       less than in release 1.2.
     - high
     - The port's buffer is the tree's root, and the feeders take its output, as they took the
       root's in release 1.2.
     - run 39, clock tree stage (10 feeders, 8 buffers kept as loads, 9 removed)
   * - W4
     - The cure list held added cells only, though the cure step also resizes cells.
     - medium
     - Each cure step adds a line with its counts of resized and removed cells.
     - the stages' ``noise_cures.tsv``
   * - W5
     - The cures stay on outside the cure step, in the tree builder, timing repair and routing,
       whose cells are in no list.
     - medium
     - Kept, since the order puts the cures into every step's settings. What those steps add
       carries the names of timing and hold repair and is counted there.
     - ``tools/README.rst``
   * - W6
     - The top's clusters had no AO22, so a mux for an enabled spare register could not be made
       there.
     - medium
     - AO22x1 added to the top's mix.
     - run 40
   * - W7
     - Cells that legalization shifted could be left on decap.
     - medium
     - Decap under shifted cells is removed too, before the placement check.
     - runs 39 and 40, ECO stage
   * - W8
     - Decap was matched to a new cell by the lower edge of its row, which misses a cell placed
       off a row.
     - medium
     - Decap is matched by the rows that a cell's box reaches, and the new cells' legalization
       distance is reported.
     - runs 39 and 40, ECO stage
   * - W9
     - Spares stayed movable after the reach check.
     - medium
     - They are fixed where they stand once the check passes.
     - runs 39 and 40
   * - W10
     - A metal-only change cannot go through the ECO stage, which repairs, legalizes and fills.
     - medium
     - The integration guide says that such a change needs a script of its own.
     - \-
   * - W11
     - The reach is a straight distance to a cluster's centre, and wire runs along the axes.
     - low
     - Kept, as the order gives it. The farthest row point's distance is reported, and a reach
       along the axes would need about twice the clusters.
     - placement stage ("spare reach")
   * - W12
     - Row points were sampled by row object, which skips segments of a row cut by a block.
     - low
     - Sampled by row height instead.
     - runs 39 and 40
   * - W13
     - A row point on the core's east edge fell into a grid square outside the grid.
     - low
     - The square index is clamped to the grid.
     - runs 39 and 40
   * - W14
     - The spare clock gate's test enable was tied low, so a register put behind it would stop
       in shift mode.
     - low
     - ``SE`` is on ``scan_en``.
     - runs 39 and 40
   * - W15
     - Only the nets typed as clocks were held during the cure step, which leaves gated clock nets
       free before the tree.
     - low
     - Every net of the clock networks, traced from the clock ports, is held.
     - runs 39 and 40 ("clock nets held")
   * - W16
     - The buffer insertion command appended numbers to the clock port buffer's names.
     - low
     - The buffer is made by name.
     - runs 39 and 40
   * - W17
     - The top's spares came to 3.3 % of its placed cells' area at placement, over the 3 % asked.
     - low
     - Kept: the reach sets the clusters, and the cure and hold cells take the top to 2.6 % of
       its routed cells' area.
     - ``make area-census``

Interrupt on IDLE of release 1.4
================================

Release 1.4 makes IRQ_ENABLE bit 0 the enable of an interrupt on IDLE, as a change in the metal
layers of the release 1.3 top (run 41). At commit 6a824b4 the RTL, the bench, the constraints,
the flow and the release 1.3 sign-off configurations are release 1.3's, so make builds runs 39
and 40 there. The change is kept in ``eco/idle_irq/`` as patches, a netlist patch on spare cells
and the scripts that apply and route it, with its own sign-off configuration. Release 1.5 takes
the change into ``rtl/`` and ``tb/``, and the folder is outside the build.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 22 22

   * - Id
     - Change
     - Cause
     - Risk
     - Check
   * - D1
     - IRQ_ENABLE bit 0 is read-write and ``irq`` takes IDLE AND bit 0, as a patch to a copy of
       the RTL.
     - the change request
     - software of release 1.3 that wrote 1 to bit 0 gets an interrupt it cannot clear
     - the patched bench (``+test=idle_irq``), the RTL comparison, sign-off's equiv and rtl
       checks of the changed layout
   * - D2
     - The netlist patch maps the changed cone of the patched synthesis onto eight spares of
       cluster c05 (an ``hclk`` SDFHx1, two INVx2, AO22x1, AND2x2, OA21x2, NOR2x1, AO21x1), with
       its taps found by query.
     - No AO33 or AO32 is spare, and no cell may be added.
     - a tap on the wrong net; the spare register's scan net takes three more loads
     - sign-off's equiv and rtl checks; ``make idle-irq-scan-shift``; the final stage's paths
   * - D3
     - The patch's 19 nets are routed alone, in a session that reads the patched DEF with every
       other net held as special wiring, and are spliced into the patched DEF.
     - The router moves neighbours and clock trunks on a routed design whatever their wire type.
     - the held nets' wires lose the clock trunks' rule of double spacing in that session
     - sign-off's frozen check (19 nets rerouted, no cell changed); router markers of the final
       stage
   * - D4
     - A net whose pins change is routed again whole, on M2 to M4.
     - The router cannot add a branch to a held net's wires.
     - two rerouted nets lose an M5 wire, so M5 and V4 change too
     - run record of release 1.4 (layers before and after each net)

Five points of the order for this release were corrected before it was given. Each stands in the
change as the table says.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Point
     - As built
     - Run that covers it
   * - The change is kept in ``eco/`` with release 1.3 unchanged
     - The patches apply to copies under ``build/eco/idle_irq/``. ``rtl/``, ``tb/``, the
       constraints, the flow and the release 1.3 configurations are not edited.
     - release build of release 1.4 ("Runs", record "Release 1.4 build"): the engine's and the
       base top's DEF digests equal runs 39 and 40
   * - Every other net is held by the route and the frozen layers
     - Only the patch's nets are regular in the route session, and ``[frozen]`` holds the wires,
       vias and fill of M1 to M9 on every other net.
     - run 41, sign-off's frozen check (``nets_rerouted`` 19)
   * - The compatibility of bit 0 is stated
     - The interface, the integration guide and the README state the interrupt that software of
       release 1.3 may get, and how to tell the revisions apart.
     - the bench's probe sequence (``+test=idle_irq``)
   * - The RTL comparison's exemption is narrow
     - Only ``ahb_hrdata`` bit 0 in the data phase of an IRQ_ENABLE read is left out, and ``irq``
       is compared with the base copy's OR the new term. A difference planted outside that window
       fails it.
     - ``make idle-irq-compare`` and ``make idle-irq-compare-fault``
   * - The base digests are pinned apart from the grid record
     - ``eco/idle_irq/settings.mk`` holds the DEF digests of runs 39 and 40, and the build stops
       on a mismatch before it applies the patch.
     - ``build/eco/idle_irq/base/digests.txt`` of the release build of release 1.4

The plan of the patch was then reviewed against the RTL, the base netlist and the built patch.
The review found the netlist patch sound in every case it worked, the gate functions over all
input combinations among them, and found these faults in how the change was built and checked:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 28 19

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Check
   * - E1
     - ``make signoff`` neither built nor signed off the change, so the changed netlist had no
       scan shift or four-state run.
     - high
     - ``make signoff`` builds the change, signs it off and runs the project's checks on it.
     - release build of release 1.4: scan shift, four-state runs and every other check of the
       changed top pass
   * - E2
     - The final stage reported the patch's paths but failed on none, covered only the new nets,
       and did not check the antenna count.
     - medium
     - The stage fails below 30 ps of setup or 5 ps of hold at SS and FF on every path through
       the 19 changed nets, and on any antenna fault.
     - run 41, final stage (98 endpoints a check and corner)
   * - E3
     - The interface still gave ``irq`` as release 1.3's.
     - medium
     - The interface, the specification and the integration guide give the change of release
       1.4 with release 1.3's behaviour beside it.
     - \-
   * - E4
     - The plan named M2 to M4, though M5 and V4 change too, and nothing recorded the masks.
     - low
     - The run record lists each changed net's layers before and after.
     - ``make idle-irq-record``
   * - E5
     - The only write in the first cycle after ``hresetn`` left bit 0 at its reset value.
     - low
     - That write sets bit 0 too.
     - ``+test=fabric_reset``

Port mends of release 1.5
=========================

Release 1.4 was driven at its ports against the interface, the specification, the integration
guide and AMBA AXI4, and four faults were found. Release 1.5 mends them in the RTL, with the
interrupt on IDLE in ``rtl/``, and lays the top out again (run 44) on the engine of release 1.3
(run 39, rebuilt exactly), keeping the top's pins where run 40 put them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Check
   * - F1
     - The write master read a block's words for W only once its address handshake was complete,
       so a slave that holds AWREADY until it sees WVALID, as AXI4 allows, deadlocked it.
     - high
     - W reads the words of every block whose address is raised (``aw_raised``), and an
       assertion holds that count to the address pointer plus AWVALID.
     - ``+test=backpressure``: slaves that hold AWREADY until WVALID and until WLAST
   * - F2
     - ``hresetn`` clears ENABLE and the configuration at one edge, and an enable that it cut short
       could still load the main domain's copy from the reset values and start the dispatcher, so
       a block went to the reset BASE with the reset AXI_ATTR and step table.
     - high
     - The copy still loads in the first cycle of a seen enable, but the dispatcher starts only
       in the fourth. An enable seen for four cycles was high when the copy was loaded. An ENABLE
       that ``hresetn`` cuts short is seen for at most three ``clk`` cycles where the ``hclk``
       period is at most 3 ``clk`` periods, and starts no block. At a longer period it can be
       seen for a fourth cycle and start one block, which goes out with the copy loaded before
       ``hresetn``. The copy's, the SDC's and the sign-off configuration's reasons for the
       crossing say so.
     - ``+test=fabric_reset``: 48 enables cut short at 16 clock phases, each block taken with the
       written configuration or not at all
   * - F3
     - A queued ERR_CLEAR reached the main domain a whole handshake after its write, and the main
       domain kept only the events of the last 4 cycles, so an event after the write was lost.
     - medium
     - Each ERR_CLEAR write flips a toggle for every bit that it holds, which crosses through a
       synchronizer. The mask marks the bits that only the queue holds, and for those the main
       domain also keeps every event since their write's toggle arrived, so a queued clear takes
       every event more than about 4 cycles before its own write and none after it.
     - ``+test=bus_errors``: two clears in consecutive transfers and an event 1 to 13 cycles
       after the second, at four phases
   * - F4
     - The Gray register of the block count was reset to 0 in one step, so an ``hclk`` edge in the
       skew of its bits could read a value that the count never held.
     - low
     - The register has no reset and changes one bit a cycle toward the count, so a main reset
       steps it back to 0 through counts that it held. An RTL assertion checks one bit a cycle.
     - ``+test=block_count``: ``rst_n`` alone at counts 5, 21 and 170, with the assertion


Mends of release 1.6
====================

Release 1.5 was driven at its ports again, and its top layout was held against the bound on hold
cells. Release 1.6 mends the queued clear in the RTL, corrects the statement on a short enable,
and lays the top out again (run 47) on the engine of release 1.3 (run 39, rebuilt exactly), with
the top's pins, outline, grid and bump map unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Check
   * - G1
     - A queued ERR_CLEAR kept every error event since the previous clear took effect, so an
       error that a handler read while CLEAR_BUSY was 1 and then cleared was still set once
       CLEAR_BUSY had fallen.
     - medium
     - Each ERR_CLEAR write flips a toggle for every bit that it holds, and a flip restarts
       that bit's record of kept events in the main domain. The mask marks the bits that only
       the queue holds (see F3).
     - ``+test=bus_errors``: an SLVERR or a framing error 2 to 5 cycles after a first clear and
       a queued clear of its bit 10 to 13 cycles later, four cases at six phases, with the
       phases of F3 kept
   * - G2
     - The top of release 1.5 needed 1,364 hold cells against the bound of 904. Its tree
       clocked the staging memories 30 to 60 ps after the registers that write them, and their
       inputs hold 50 ps past the clock.
     - low
     - The memories' clock buffers are fed five stages up the tree, 60 to 75 ps ahead of the
       registers' mean arrival at FF. Paths out of them keep 110.8 ps of hold behind their
       218 ps clock-to-output.
     - Run 47: 615 hold cells, none at the memories; sign-off of the top
   * - G3
     - The interface, the specification, row F2 and the copy's comment said that an enable cut
       short by ``hresetn`` is seen for at most three cycles. With an ``hclk`` period above 3
       ``clk`` periods it can be seen for four and start one block, on the copy loaded before
       ``hresetn``.
     - low
     - The documents and the comment state the period bound and the fourth cycle. The design
       is unchanged.
     - none. No run drives an ``hclk`` period above 3 ``clk`` periods
