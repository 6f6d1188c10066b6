Flat timing of the top and its engines
======================================

Sign-off times ``fbc_top`` against the engine's Liberty view, so its slack leaves out the paths
inside the four engines and takes the engine's pins as the view states them. The flat check
times both levels together: the routed netlist of ``fbc_top`` with its four copies
``u_engine0`` to ``u_engine3`` linked to the routed netlist of ``fbc_engine``, each level with its
own extracted parasitics.

Running it
----------

You run ``make flat-timing``. It starts one ``sta`` session for each mode (``func``, ``shift``)
and corner (SS, FF), and each session runs ``scripts/flat_timing.tcl``, which does the following:

* reads the kit's LVT and SLVT cell libraries of the corner, with the sequential ones taken
  from copies in ``build/timing_kit`` whose clock gate has no condition on its clock arc, then
  the memory views in ``build/views/``. With the kit's condition, a gate whose enable or test
  enable is held passes no clock in the timer, and in shift mode most registers went untimed;
* reads ``layout/final.v`` of both levels from their sign-off folders (``FLAT_TOP`` and
  ``FLAT_ENGINE``, by default ``build/signoff/fbc_top`` and ``build/signoff/fbc_engine``) and links
  ``fbc_top``;
* reads the top's ``parasitics/CORNER.spef``, then the engine's once for each copy with
  ``-path u_engineN``;
* sets ``::clock_tree_built`` and ``SIGNOFF_MODE`` and reads ``constraints/fbc_top.sdc``, with the
  port budgets counted from the top's own register nearest the mean clock arrival of the top's
  registers. The top's sign-off sees the engines as macros and takes its mean over the top's
  registers alone, while the constraints' own helper in a flat session would take in the
  engines' registers too and move the reference about 40 ps earlier. The script finds the
  reference pins first and reads a copy of the constraints that names them. It then adds the
  10 % derate of the register files, which the top's constraints do not name, and propagates
  the clocks;
* cuts the paths through the set and clear pins of the reset synchronizers into register data
  and clock gate enable inputs, and keeps the recovery and removal checks at the clears
  themselves. The top's constraints turn on the clear arcs to time the gated
  handshake outputs, and in a flat session that also opens the engines' synchronizers, which the
  engines' views at the top's own sign-off do not hold. The script gives the reason and the
  proof that a clock edge cannot make a synchronizer's output fall;
* writes the worst setup and hold slack of each path group and the five worst paths of each
  group, for the whole design, for paths between engine registers and for paths through an
  engine's pins.

Results go to ``build/flat_timing/MODE_CORNER/``, and ``build/flat_timing/summary.txt`` holds one
line per session. ``FLAT_JOBS`` sessions run at once with ``FLAT_THREADS`` threads each.

A session fails with a non-zero exit when an input is missing, when a parasitics file names
another design than the one it is read for, when a driver with a load has no or partial
parasitics, when a slack report has no path or a line it cannot parse, or when any slack is
negative. The annotation report lists 503 drivers without parasitics, and all of them drive
nothing (unread inputs, unread memory outputs and unconnected outputs), which the script checks
net by net before it accepts them.

Results of release 1.1
----------------------

The run of record is the ``make signoff`` of a clean checkout of the release 1.1 commit, whose
layouts equal runs 23 and 24, with ``FLAT_JOBS=4`` and 4 threads each. From this release the
sessions fail under the closure margins: setup must keep 30 ps at SS and hold 5 ps at FF, in
both modes, and every other check must not be negative. With ``FLAT_HOLD_FLOOR=10`` a func FF
session on the same layouts was seen to fail::

    flat timing: func  FF setup    253.7 ps  hold      5.0 ps  engines    436.2 / 5.0 ps  boundary    420.9 / 24.9 ps  FAIL (622 s)
    flat timing: FAIL: slack in func at FF under 0.0 ps of setup or 10 ps of hold

The sessions read sign-off's ``final.v`` of the top (e1fe14ea6003) and the engine (4ef591d569e7)
and its SS extraction of each (0706f9898a3a, 96bf719b1b2a). A session took 513 to 522 s, four at
once. The port budgets counted from ``u_writer.write_data[50]`` (SS) and ``u_master.aw_tile[3]``
(FF) on ``clk`` and from ``u_regs.cfg_base[13]`` on ``hclk``, the top's own registers nearest the
mean. Worst slack in ps by path group and by place:

=================== ============ =========== ============ =========== ============ ============
Group               func SS      func FF     shift SS     shift FF    func SS      func FF
                    setup        setup       setup        setup       hold         hold
=================== ============ =========== ============ =========== ============ ============
``asynchronous``    +346.0       +639.2      +9,346.0     +9,639.2    +344.6       +180.8
``clk``             +37.7        +253.7      +9,037.7     +9,420.9    +17.2        +5.0
``hclk``            +993.7       +1,192.5    +8,494.0     +8,692.5    +23.2        +6.6
``path delay``      +105.1       +254.8      +655.1       +804.8      none         none
Inside engines      +37.7        +436.2      +9,037.7     +9,436.2    +17.2        +5.0
Across the boundary +209.9       +420.9      +9,209.9     +9,420.9    +52.4        +24.9
=================== ============ =========== ============ =========== ============ ============

Shift at SS and FF has hold +17.2 and +5.0 ps. Every session passed with the margins. The worst
functional setup and hold are the engines' own, as at the engine's sign-off (+37.7 and
+5.03 ps), so the flat view shows no hold that the engine alone hides.

Results of release 1.0
----------------------

The run of record is the ``make signoff`` of a clean checkout of commit 3939be7 (release 1.0),
whose layouts equal runs 17 and 18, with ``FLAT_JOBS=4`` and 4 threads each. It read these
sign-off outputs:

=============================================== ============ =================================
File                                            SHA-256      Written by
=============================================== ============ =================================
``build/signoff/fbc_top/layout/final.v``        505b2c1804bd top's whole run, from its DEF
``build/signoff/fbc_engine/layout/final.v``     8cbf5778f633 engine's whole run
``build/signoff/fbc_top/parasitics/SS.spef``    45aba5b09fff top's whole run
``build/signoff/fbc_engine/parasitics/SS.spef`` ab45723f3221 engine's whole run
=============================================== ============ =================================

A session took 462 to 487 s, four at once. The annotation report lists 475 drivers without
parasitics, none of them with a load. The port budgets counted from ``u_master.word[31]`` on
``clk`` and ``u_regs.u_count_sync.stage1[14]`` on ``hclk``, the top's own registers nearest the
mean. Worst slack in ps by path group and by place:

=================== ============ =========== ============ =========== ============ ============
Group               func SS      func FF     shift SS     shift FF    func SS      func FF
                    setup        setup       setup        setup       hold         hold
=================== ============ =========== ============ =========== ============ ============
``asynchronous``    +299.6       +594.0      +9,299.6     +9,594.0    +285.3       +159.4
``clk``             +36.7        +255.7      +9,036.7     +9,399.5    +23.4        +8.1
``hclk``            +983.1       +1,184.9    +8,484.5     +8,684.9    +26.1        +8.5
``path delay``      +176.7       +290.1      +561.4       +741.9      none         none
Inside engines      +36.7        +436.7      +9,036.7     +9,436.7    +23.4        +8.1
Across the boundary +199.3       +399.5      +9,199.3     +9,399.5    +78.8        +37.2
=================== ============ =========== ============ =========== ============ ============

Shift at SS and FF has hold +23.4 and +8.1 ps. No slack is negative, and every session passed.
The worst functional setup and hold are the engines' own, as at the engine's sign-off (+36.7
and +8.1 ps). The ``asynchronous`` group holds the recovery and removal checks of the engines'
reset synchronizers, which the cut no longer removes.

The first release build, of commit a1c3afc, read the engines' registers into the ports'
reference and failed func FF hold by 1.1 ps on ``rs_tile[12]`` (record "Release build" in the
run records). The other three sessions passed there, with the same figures inside the engines.

Results of runs 10 and 12
-------------------------

These sessions read the kit's sequential libraries, so in shift mode the registers behind held
clock gates went untimed, and the cut also removed the synchronizers' recovery checks. The run
of record was the ``make signoff`` of a clean checkout of commit 1c8a4ce, whose layouts
equal runs 10 and 12 (``README.rst``), with ``FLAT_JOBS=1`` and 8 threads. It read these sign-off
outputs:

=============================================== ============ =================================
File                                            SHA-256      Written by
=============================================== ============ =================================
``build/signoff/fbc_top/layout/final.v``        42622d3a9239 top's whole run, from its DEF
``build/signoff/fbc_engine/layout/final.v``     b1f38aaac2cb engine's whole run
``build/signoff/fbc_top/parasitics/SS.spef``    ce69ee6559db top's whole run
``build/signoff/fbc_engine/parasitics/SS.spef`` c811916cf3e1 engine's whole run
=============================================== ============ =================================

Sign-off writes the same extraction for every corner, so SS and FF read the same file at each
level. A functional session took 418 to 473 s and a shift session about 220 s. The annotation
report lists 475 drivers without parasitics, none of them with a load.

Worst slack in ps by path group and by place:

=================== ============ =========== ============ =========== ============ ============
Group               func SS      func FF     shift SS     shift FF    func SS      func FF
                    setup        setup       setup        setup       hold         hold
=================== ============ =========== ============ =========== ============ ============
``clk``             +51.8        +238.4      +9,053.5     +9,464.8    +20.5        +4.9
``hclk``            +985.8       +1,193.2    +8,562.0     +8,726.5    +25.0        +6.4
``path delay``      +146.1       +276.6      +696.1       +826.6      none         none
Inside engines      +51.8        +444.3      +9,053.5     +9,464.8    +20.4        +4.9
Across the boundary +237.2       +423.6      +9,449.1     +9,664.6    +73.7        +32.4
=================== ============ =========== ============ =========== ============ ============

Shift at SS and FF has hold +25.5 and +8.4 ps. No slack is negative, and every session passed.
The worst functional setup path is the engine's own quantizer path (``recip_q[0]`` to
``level_q[95]`` in ``u_engine0``) at +51.8 ps, as at the engine's sign-off (+51.7 ps), and the
worst hold path is inside an engine's output FIFO (``pair_data[4][98]`` to ``pair_data[3][97]``)
at +4.9 ps, as at the engine's sign-off, so the top's clock tree costs the engines nothing at
these corners. The ``path delay`` group is the bound from ``rst_n`` to the gated handshake
outputs.

The scripts of commit 594f041, which share their reading with the figure script, gave the same
slack on runs 10 and 12 in the working tree for func SS, func FF and shift SS.

Failing runs
------------

``make flat-timing-func-SS`` was run once with ``FLAT_ENGINE`` pointing at a scratch folder in
``build/flat_timing_bad/`` whose ``parasitics/SS.spef`` is the top's file, so every engine copy
would be read with the top's parasitics. The session stopped before timing, with exit status 2
from make::

    flat timing: read build/signoff/fbc_top/parasitics/SS.spef
    flat timing: FAIL: build/flat_timing_bad/engine/parasitics/SS.spef holds fbc_top, not fbc_engine

The failure on negative slack was seen on runs 10 and 11 under the earlier reset constraints,
whose bound on every path from ``rst_n`` reached through both synchronizers' clears into the
engines (``README.rst``, record "Reset constraints and flat timing")::

    flat timing: shift SS setup   -458.3 ps  hold     25.5 ps  engines   9053.5 / 25.5 ps  boundary   -458.3 / 85.9 ps  FAIL (351 s)
    flat timing: func  SS setup   -458.3 ps  hold     20.4 ps  engines     51.8 / 20.4 ps  boundary   -458.3 / 72.9 ps  FAIL (700 s)

With the bound narrowed to the gated outputs but before the cut through the clears, func SS
still failed on a clock edge at the top's synchronizer reaching the engines' clock gate enables
through their clears::

    flat timing: func  SS setup   -138.3 ps  hold     20.4 ps  engines     51.8 / 20.4 ps  boundary   -138.3 / 72.9 ps  FAIL (620 s)

Not checked
-----------

* The TT corner, which sign-off times at both levels, was not run flat.
* Only setup and hold were timed. Slew, capacitance, fanout, pulse width and skew limits were
  not reported in the flat sessions.
* The top's constraints place the port budgets at the mean clock arrival of the registers
  (``at_mean_arrival``). In a flat session that mean takes in the engines' registers too, so
  the reference pin, and with it every port budget, can differ from that of the top's own
  sign-off.
* Each report holds the five worst paths of a group. The top's own worst port path at
  sign-off (``axi_awready`` to the write master's outstanding count) and the worst functional
  path between the top's registers and an engine are not among them, so their flat slack is not
  recorded here, although it is no worse than the group's worst.
* The engine's own port budgets do not apply flat, because its ports are timed as real paths.
* The cut through the synchronizers' set and clear pins also hides any real path through
  them into a register or clock gate enable. The only such cells are the reset synchronizers.
