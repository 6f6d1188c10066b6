Scan shift and unknown outputs
==============================

Each engine holds four ``clk`` scan chains, and the top holds two ``clk`` chains and one
``hclk`` chain of its own. The sixteen engine chains are brought to the top's ports 3 to 18
(port 3 + 4e + k is chain k of engine e), as "Florissant-FBC specification", section "Scan",
describes. Every ``SDFH`` stage drives its successor from ``QN``, so a chain of n flops returns
its input inverted n times. The chain order comes from ``build/LEVEL/place/scan_chains.csv``,
which the layout's stitching step writes.

Every chain of the laid-out netlists was shifted in simulation, and the top-level testbench was
run in four states with a monitor that allows no unknown output of ``fbc_top`` once its reset
has been held for two edges. All runs are from commit 9c3702e, in a clean export of that
commit, with the placed netlists built there by ``make place-engine abstract-engine place-top``
(1 min 31 s on three cores).

Scan shift
----------

You run ``make scan-shift-engine`` and ``make scan-shift-top``. The netlists are
``SCAN_NETLIST_fbc_engine`` and ``SCAN_NETLIST_fbc_top``, the placed ones by default, and the
chain file is taken from the ``place`` folder of the same level, so the routed netlists can be
named there once they exist. At the top, every engine instance is the engine's own placed
netlist, so ports 3 to 18 go through the engines' real chains. Results go to
``build/dft/LEVEL/``.

``tb/scan/scan_shift.py`` first checks that the number of ``SDF*`` cells in each netlist equals
the number of flops in its chain file, so that no scan flop is left out of a chain. It then
copies the kit's cell models into the build folder under the threshold-voltage names that the
netlist uses, gives each flop output a 20 ps delay, and runs ``tb/scan/scan_shift_tb.sv``.
The testbench holds ``scan_en`` at 1 and both resets low, and clocks ``clk`` and ``hclk`` at
100 MHz, ``hclk`` a quarter period later. Each chain is shifted on its own clock with a single
1 at a position that differs from chain to chain, then a random stream twice the longest chain,
then zeros. After each rising edge n, ``scan_out`` must equal the input of edge n - L + 1,
inverted when L is odd, for the chain's length L from the chain file. A chain that fails is
searched for the length and the ``scan_in`` that explain its output.

=========== ====== ====================== ================= ====== ==========
Level       Chains Flops per chain        Bits checked      Result Run time
=========== ====== ====================== ================= ====== ==========
fbc_engine  4      2,375 (3), 2,376 (1)   7,193 to 7,194    pass   4.0 s
fbc_top     19     996, 996, 141 (hclk),  7,193 to 9,428    pass   8.5 s
                   engine chains as above
=========== ====== ====================== ================= ====== ==========

The chain files link 9,501 flops in the engine and 2,133 at the top, which equals the flops
that the scan step swapped in each level. The top's run ends with::

    scan_shift: fbc_top.v: 2133 scan flops, all in the chain file
    scan_shift: fbc_engine.v: 9501 scan flops, all in the chain file
    chain 2 on hclk: 141 flops, 9428 bits checked, pass
    chain 18 on clk: 2376 flops, 7193 bits checked, pass
    SCAN PASS: 19 chains
    scan_shift: PASS fbc_top, 19 chains of 141 to 2376 flops in 8 s

Four-state runs
---------------

You run ``make four-state``. It compiles the RTL (package first), the models in ``macros/``,
the testbench and the monitor ``tb/four_state/fbc_x_monitor.sv``, which
``tb/four_state/fbc_x_bind.sv`` binds into ``fbc_top`` on its ports alone. The simulator starts
every register and memory word at x. ``FOUR_STATE_TESTS`` names the testbench runs
(``workload`` by default), and the logs go to ``build/four_state/``.

The monitor arms each domain once its reset has been sampled low at two rising edges of its
clock, and from then on checks the sampled values at every rising edge, later resets included:

========= =========================================================== ==========================
Clock     Always known                                                Known when
========= =========================================================== ==========================
``clk``   ``rs_ready``, ``axi_awvalid``, ``axi_wvalid``,              ``axi_aw*`` payload while
          ``axi_bready``, ``axi_wlast``                               ``axi_awvalid`` is 1,
                                                                      ``axi_wdata`` and
                                                                      ``axi_wstrb`` while
                                                                      ``axi_wvalid`` is 1
``hclk``  ``ahb_hreadyout``, ``ahb_hresp``, ``irq``                   ``ahb_hrdata`` at the end
                                                                      of a read data phase
========= =========================================================== ==========================

A run passes only if the simulator exits with 0, the testbench prints ``BENCH PASS``, the
monitor's summary reports no unknown value, and each domain saw at least one edge, one AW, one W
and one read data phase. The workload run passed in 0.8 s::

    [1.5 ns] x_monitor: rst_n held for two clk edges, checking the clk outputs
    [2.8 ns] x_monitor: hresetn held for two hclk edges, checking the hclk outputs
    BENCH PASS
    x_monitor: 3042 clk edges (80 with AWVALID, 2560 with WVALID) and 1216 hclk edges (14 read data phases) checked, 0 unknown values

The other eight runs of the testbench were also run once in the same way, with
``FOUR_STATE_TESTS`` naming all nine, and passed. Each took under 1.5 s.

================= ========== ============= ============= ========== ================
Run               clk edges  With AWVALID  With WVALID   hclk edges Read data phases
================= ========== ============= ============= ========== ================
workload          3,042      80            2,560         1,216      14
backpressure      4,147      464           2,873         1,658      14
coder_wait        3,607      1,500         1,686         1,442      14
main_reset        2,475      36            1,083         989        135
fabric_reset      2,132      296           928           852        46
config            3,377      50            1,024         1,350      114
bus_errors        2,505      28            896           1,001      62
content           3,370      73            2,079         1,347      112
engine_order      1,442      15            548           576        14
================= ========== ============= ============= ========== ================

No RTL assertion fired in these four-state runs, and every one exited with 0.

Failing runs on bad inputs
--------------------------

Each check was run once on a broken copy of its input, made in the build folder, and failed:

=================================== =========================== ==================================
Bad input                           Made by                     Result
=================================== =========================== ==================================
Engine netlist, chain 2 cut at      ``break_chain.py --cut 2``  fail: chain 2 wrong in 4,768 of
position 1,187 (``SI`` tied low)                                7,194 bits and explained by no
                                                                length, chains 0, 1 and 3 pass
Top netlist, ``SI`` nets of chain 0 ``break_chain.py``           fail: chain 0 follows
position 498 and chain 1 position   ``--cross 0 1``             ``scan_in[1]`` through 1,003
505 exchanged                                                   flops, chain 1 follows
                                                                ``scan_in[0]`` through 989, the
                                                                other 17 pass
Engine chain file without its last  ``head -n -1``              fail before simulation: 9,501
row                                                             scan flops, 9,500 linked
RTL without the reset of            ``drop_reset.py``           fail: 22 unknown values,
``awvalid_reg`` in                                              ``axi_awvalid`` after reset and
``fbc_axi_master``                                              ``ahb_hrdata`` on register reads,
                                                                and the testbench fails too
RTL without the reset of ``wlast``  ``drop_reset.py``           fail: ``axi_wlast`` unknown at
in ``fbc_axi_master``                                           the 17 edges up to the end of the
                                                                main domain's reset, although the
                                                                testbench reports ``BENCH PASS``
=================================== =========================== ==================================

``break_chain.py`` stands in ``tb/scan/`` and ``drop_reset.py`` in ``tb/four_state/``.

The failing lines were::

    chain 2: the output follows no scan_in at any length (broken chain)
    SCAN FAIL: 1 of 4 chains
    chain 0: the output follows scan_in[1] through 1003 flops
    chain 1: the output follows scan_in[0] through 989 flops
    SCAN FAIL: 2 of 19 chains
    x_monitor: axi_wlast is unknown (X) at clk edge 1
    four_state: FAIL: workload: 17 unknown output values

Not checked
-----------

* The shift is simulated with zero delays, so it shows the connections of the chains and not
  their timing. Hold and setup in shift mode are left to the sign-off's timing of that mode.
* The 20 ps flop delay in the copied models is a guard against zero-delay races behind clock
  gates and tree buffers. The placed engine also passed without it (on commit c2338fb), so no
  such race has been seen yet.
* Only shift is simulated. Capture, the scan enable's fan-out at speed and the stuck-at coverage
  of any pattern set are not.
* During shift the functional inputs are left open and both resets are held low. A chain that
  depends on a reset or an input being high would not be seen.
* RTL simulation is optimistic about x (an ``if`` on an unknown condition takes the ``else``
  branch), so the RTL runs can hide an unknown. The netlist runs below do not have that
  optimism, but the kit's cell models can still be optimistic or pessimistic in places.
* The monitor samples once at each rising edge, so a glitch to x between edges is not seen.
  ``scan_out`` is not checked, and ``ahb_hrdata`` only at the end of a read data phase.
* A random known start state was not run, since it removes the unknowns that these runs look
  for.

Routed netlists
---------------

The runs were repeated on the routed netlists of commit 4cd9be4 (runs 10 and 11), with the
chain files of the placement, which the clock tree and hold repair leave in the same order.
Every chain shifts::

    scan_shift: fbc_engine.v: 9500 scan flops, all in the chain file
    SCAN PASS: 4 chains
    scan_shift: PASS fbc_engine, 4 chains of 2375 to 2375 flops in 7 s
    scan_shift: fbc_top.v: 2129 scan flops, all in the chain file
    SCAN PASS: 19 chains
    scan_shift: PASS fbc_top, 19 chains of 141 to 2375 flops in 11 s

The four-state runs were made with the RTL and with the routed netlists
(``make four-state FOUR_STATE_NETLIST=build/fbc_top/final/fbc_top.v``), which take the kit's
cell models with the same 20 ps flop delay as the scan runs and the engine's routed netlist for
all four engines. All nine RTL runs passed. Of the nine netlist runs, eight passed and
``main_reset`` failed twice on the testbench's own check that the handshake outputs fall with
``rst_n``::

    ERROR: /work/main/tb/fbc_tb_pkg.sv:9: cycle 703: rst_n fell but rs_ready 1, axi_awvalid 0,
    axi_wvalid 1, axi_bready 1 did not fall with it

The check looked 1 ps after the fall, and in the netlist the outputs fall through the
synchronizer's clear and the output gates, 20 ps later. No output was unknown. The check now
waits 50 ps (commit 5591a70), and all nine netlist runs pass with it:

================= ========== ============= ============= ========== ================
Run               clk edges  with AWVALID  with WVALID   hclk edges read data phases
================= ========== ============= ============= ========== ================
workload          3,042      80            2,560         1,216      14
backpressure      4,147      464           2,873         1,658      14
coder_wait        3,735      1,504         1,814         1,493      14
main_reset        2,472      36            1,077         988        135
fabric_reset      2,132      296           928           852        46
config            3,372      53            1,024         1,348      114
bus_errors        2,505      28            896           1,001      62
content           3,507      76            2,218         1,402      112
engine_order      8,235      167           5,412         3,293      341
================= ========== ============= ============= ========== ================

No unknown value was seen in any run. On a bad input, a copy of the routed top netlist with the
``D`` pin of ``u_master.awvalid_reg`` tied to x, the netlist run failed as it should::

    ERROR: /work/main/tb/fbc_tb_pkg.sv:9: cycle 38: unknown handshake output: rs_ready 0,
    axi_awvalid x, axi_wvalid x, axi_bready 1
    four_state: FAIL: workload: 50 unknown output values

That bad input was made on the routed netlist of commit 5a39a29, on which the netlist run of
``workload`` had passed.

Release 1.1 build
-----------------

The ``make signoff`` of release 1.1 ran both checks on its routed netlists, whose layouts equal
runs 23 and 24. The scan shift now also reads each level's chain list from the hand-off and
compares every listed flop with its listed position and inversion at 32 edges, so the order
that shifts is the order handed off. Every chain shifts and every flop stands where the list
says::

    SCAN PASS: 4 chains
    scan_shift: PASS fbc_engine, 4 chains of 2375 to 2375 flops, every flop at its listed position, in 8 s
    SCAN PASS: 19 chains
    scan_shift: PASS fbc_top, 19 chains of 141 to 2375 flops, every flop at its listed position, in 15 s

``make scan-shift-swapped`` exchanges flops 1187 and 1188 of the engine's chain 1 in a copy of
its list, and the run fails on exactly those two::

    chain 1 position 1187: u_coder.u_out_fifo.pair_data\[5\]\[7\]$_DFFE_PP_ holds the bits of position 1188 with inversion 0 (listed: position 1187, inversion 1)
    chain 1 flops: 2 of 2375 not at their listed position
    SCAN FAIL: 1 of 4 chains

That bad input was made on the layouts of runs 17 and 18, whose chain order runs 23 and 24 keep.

The four-state run of ``workload`` passed on the RTL (0.6 s) and on the routed netlists (34.3 s),
with the cell checks bound as before and no unknown value::

    x_monitor: 3042 clk edges (80 with AWVALID, 2560 with WVALID) and 1216 hclk edges (14 read data phases) checked, 0 unknown values

Release 1.0 build
-----------------

The ``make signoff`` of release 1.0 (commit 3939be7, a clean checkout) ran both checks on its
routed netlists, whose layouts equal runs 17 and 18. The chains are now stitched clock gate by
clock gate (record "The kit's register file view and hold repair at its cause" in the run
records), with the same lengths. Every chain shifts::

    scan_shift: fbc_engine.v: 9500 scan flops, all in the chain file
    scan_shift: PASS fbc_engine, 4 chains of 2375 to 2375 flops in 4 s
    scan_shift: fbc_top.v: 2129 scan flops, all in the chain file
    SCAN PASS: 19 chains
    scan_shift: PASS fbc_top, 19 chains of 141 to 2375 flops in 7 s

The four-state run of ``workload`` passed on the RTL (0.7 s) and on the routed netlists
(31.7 s), each with the checks of ``tb/four_state/fbc_cell_checks.sv`` bound to every clock gate
and memory (testbench README), and with no unknown value::

    x_monitor: 3042 clk edges (80 with AWVALID, 2560 with WVALID) and 1216 hclk edges (14 read data phases) checked, 0 unknown values

The other runs of the testbench were not repeated in four states on these netlists.
