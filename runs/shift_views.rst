Timing views of shift mode
==========================

The hand-off gave Liberty views of functional mode alone, so a chip could time scan shift only on
the flat netlists. Each level now also has a shift view at SS and FF, ``LEVEL_shift_slow.lib``
and ``LEVEL_shift_fast.lib`` beside the functional views in ``build/LEVEL/abstract/``, and
``make handoff`` (or ``make shift-views``) writes them with ``flow/shift_views.tcl``. Each corner
has a session of its own in the layout tool on the final database and the final stage's
extraction, as the functional views do. The session reads the level's constraints with
``SIGNOFF_MODE`` at ``shift`` from a copy without ``set_driving_cell``, and takes the sequential
libraries from ``build/timing_kit``. The top's session reads the engine's shift view of the same
corner. The functional views and their rules are unchanged.

The run of record wrote the four views from the layouts of runs 17 and 18 in the working tree of
commit d271497, in about 5 s a session with 4 threads:

============================================= ============ =====================================
File                                          SHA-256      Read from
============================================= ============ =====================================
``fbc_engine_shift_slow.lib``                 8a21b3ca6120 ``fbc_engine.spef`` (e64d1d41a555)
``fbc_engine_shift_fast.lib``                 5ae15b3be2f2 ``fbc_engine.spef``
``fbc_top_shift_slow.lib``                    0674f6cc6dd2 ``fbc_top.spef`` (e7877295bef7)
``fbc_top_shift_fast.lib``                    043b9789a185 ``fbc_top.spef``
============================================= ============ =====================================

Arcs
----

Every view has a setup and a hold arc at each ``scan_in`` bit and two rising-edge arc groups (late
and early) at each ``scan_out`` bit, four bits in the engine and 19 at the top. At the top, bit 2
is related to ``hclk`` and the other bits to ``clk``. ``scan_en`` has no arc, since the case
analysis holds it. A count of the top's SS view:

.. code-block:: text

   scan_in[*]   18 ports  clk  setup_rising 1, hold_rising 1
   scan_in[2]             hclk setup_rising 1, hold_rising 1
   scan_out[*]  18 ports  clk  rising_edge 2
   scan_out[2]            hclk rising_edge 2
   total  setup_rising 346, hold_rising 20, rising_edge 448, combinational 8

The top's functional inputs keep a setup arc and lose their hold arc, as the shift constraints
bound them to one shift period with no hold check. At the scan ports the shift views equal the
functional views pin for pin, at both levels and corners. The engine's constraints give its ports
the same budgets in both modes, so its shift views differ from the functional ones only in the
pulse width and period checks of ``clk``. The top's sessions warn that the model leaves out path
exceptions with ``-through`` or ``-to``, which may make it too tight. The functional sessions of
the top give the same warning, and no such exception touches a scan port.

The copies of the sequential libraries made no difference to the layout tool, whose timer passes
the clock through a clock gate with its test enable held high. With the kit's own libraries it
wrote the same four views, byte for byte after the first line. The open timer does not pass it:
``sta``'s ``write_timing_model`` on the engine's netlist, with the same constraints at SS, wrote
arcs for one of the four ``scan_in`` bits and one of the four ``scan_out`` bits from the kit's
libraries, and for all eight from the copies. The views read the copies, so that they do not
depend on which timer writes them.

Comparison with the netlists
----------------------------

An ``sta`` session of each level, corner and side timed the scan ports alone, once with the view
as one cell in a wrapper that has the level's ports and once with the netlists: the engine alone,
and the top flat with its four engines (``read_spef -path`` for each). Both sides read the same
constraints, which time each scan port against its clock at the clock port:

.. code-block:: tcl

   create_clock -name clk -period 10000 [get_ports clk]
   create_clock -name hclk -period 10000 [get_ports hclk]   ;# top only
   set_propagated_clock [all_clocks]
   set_case_analysis 1 [get_ports scan_en]
   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay
   set_load 5 [all_outputs]
   set_input_delay 0 -clock clk [get_ports {scan_in[0]}]    ;# and so on, hclk for bit 2 of the top
   set_output_delay 0 -clock clk [get_ports {scan_out[0]}]

The view session needs the derates too. A first view session without them gave the same
``scan_in`` figures and ``scan_out`` delays exactly 5 % short (engine ``scan_out[3]`` at SS:
424.7 ps against 445.7 ps on the netlist). The views hold the level's on-chip variation in their
setup and hold arcs but not in their clock-to-output arcs, so they are read with cell derates, as
the top's constraints read the engine's view.

The figures are the setup and hold time that a ``scan_in`` bit needs against the clock edge at
the clock port, and the latest and earliest delay from that edge to a ``scan_out`` bit, in ps.
Each is the worst over the level's bits (largest setup and hold, latest and earliest delay), and
each difference is the range over the bits of the view's figure less the netlists' for the same
bit. The netlists were read with the final stage's extraction, which the views read, and with
sign-off's, which the timing reports read and the hand-off carries:

========== ====== ================= ===== =============== ================ ================== ===================
Level      Corner Figure            View  Netlists, final View minus final Netlists, sign-off View minus sign-off
========== ====== ================= ===== =============== ================ ================== ===================
fbc_engine SS     scan_in setup     -1.9  -1.9            +0.0 to +0.1     0.4                -2.3 to +1.2
fbc_engine SS     scan_in hold      169.8 169.8           -0.1 to +0.0     168.5              -1.0 to +2.0
fbc_engine SS     scan_out latest   446.0 445.7           +0.2 to +0.4     439.8              -2.6 to +6.2
fbc_engine SS     scan_out earliest 322.6 322.7           -0.1 to +0.1     320.8              -2.4 to +5.1
fbc_engine FF     scan_in setup     -22.2 -22.1           -0.1 to +0.1     -21.4              -0.8 to +1.1
fbc_engine FF     scan_in hold      105.6 105.6           +0.0 to +0.1     105.0              -1.0 to +0.6
fbc_engine FF     scan_out latest   249.8 249.4           +0.3 to +0.5     246.8              -1.5 to +3.0
fbc_engine FF     scan_out earliest 184.0 184.0           -0.2 to +0.0     183.4              -1.7 to +2.2
fbc_top    SS     scan_in setup     32.8  34.2            -1.5 to +0.0     35.1               -5.3 to +8.6
fbc_top    SS     scan_in hold      281.2 280.7           +0.0 to +1.9     288.5              -9.2 to +6.4
fbc_top    SS     scan_out latest   856.0 855.1           +0.2 to +3.2     866.2              -10.2 to +12.7
fbc_top    SS     scan_out earliest 206.4 206.5           -0.6 to +1.5     203.4              -9.3 to +9.1
fbc_top    FF     scan_in setup     -2.7  -1.5            -1.3 to +0.1     -0.4               -6.6 to +7.9
fbc_top    FF     scan_in hold      182.0 182.1           -0.1 to +1.6     188.5              -8.5 to +5.9
fbc_top    FF     scan_out latest   506.1 505.6           +0.1 to +2.4     519.2              -13.1 to +4.8
fbc_top    FF     scan_out earliest 113.5 113.5           -0.6 to +1.2     112.1              -11.6 to +3.1
========== ====== ================= ===== =============== ================ ================== ===================

On the same extraction the engine's views agree with its netlist within 0.5 ps and the top's
with the flat netlists within 3.2 ps. The top's own chains 0 to 2 agree within 1.0 ps, and the
larger differences lie on chains 3 to 18, which pass the engine's view inside the top's. The
top's view is at most 1.5 ps optimistic, in the setup of ``scan_in`` and in the earliest
``scan_out`` delay. Against sign-off's extraction the spread grows to 13.1 ps either way, the
difference between the two extractions (sign-off adds its via resistances), and the view is then
up to 9.2 ps optimistic in the hold of a ``scan_in`` bit and 9.1 ps in the earliest delay of a
``scan_out`` bit.

Every netlist path started or ended at the first or last flop of its chain as the chain lists of
the hand-off give them, in all 23 chains at both corners and with both extractions, for example
``u_engine0/u_coef_write.write_data[206]$_DFFE_PP_`` after ``scan_in[3]`` and
``u_writer.read_from_second$_SDFF_PP0_`` before ``scan_out[0]``.

Not compared
------------

There is no TT view of shift mode, so TT was not compared. The comparison covers the scan ports
alone, at one input slew (the ideal edge of an undriven port) and one load (5 fF), with no clock
uncertainty on either side. The shift views' functional ports and their clock pin checks (pulse
width, period, clock tree path) were not compared, and the functional views were compared with
the shift views only at the scan ports. The port budgets of the shift constraints, which count
from a reference register, were not applied, since the views refer to the clock port. No chip
session read the views. The comparison sessions above were run by hand in ``sta``, and the next
section repeats them with ``make``.

Release 1.1 layouts
-------------------

``make shift-view-compare`` now runs the same comparison (``scripts/shift_view_compare.tcl`` for
each level, corner and side, and ``scripts/shift_view_compare.py`` for each pair), and
``make signoff`` runs it after the hand-off. It fails when a scan port is missing or unparsed on
either side, when the two sides relate a bit to different clocks, when a netlist path does not
start or end at its chain's first or last flop as the chain list gives them, or when a view is
optimistic by more than 2.0 ps: less setup or hold needed at a ``scan_in`` bit, a later earliest
or an earlier latest delay at a ``scan_out`` bit. The netlists are read with the final stage's
extraction, which from release 1.1 on equals sign-off's but for its date line, so the two
extraction columns above become one.

On the release 1.1 build of commit 5bbd364 (runs 23 and 24) it passed in about 3 min with 4
sessions at once:

========== ====== ================= ====== ======= ================= =============
Level      Corner Figure            View   Netlist View minus netl.  Optimism (ps)
========== ====== ================= ====== ======= ================= =============
fbc_engine SS     scan_in setup     -15.0  -15.0   +0.0 to +0.1      0.0
fbc_engine SS     scan_in hold      160.1  160.2   -0.1 to +0.0      0.1
fbc_engine SS     scan_out latest   437.7  437.4   +0.2 to +0.5      -0.2
fbc_engine SS     scan_out earliest 318.3  318.4   -0.1 to +0.0      0.0
fbc_engine FF     scan_in setup     -30.8  -30.9   -0.1 to +0.0      0.1
fbc_engine FF     scan_in hold      98.7   98.8    -0.1 to +0.1      0.1
fbc_engine FF     scan_out latest   245.3  244.8   +0.3 to +0.4      -0.3
fbc_engine FF     scan_out earliest 182.1  182.1   -0.1 to +0.0      0.0
fbc_top    SS     scan_in setup     49.0   50.9    -1.8 to +0.0      1.8
fbc_top    SS     scan_in hold      292.4  292.4   +0.0 to +2.2      0.0
fbc_top    SS     scan_out latest   797.0  793.9   +0.1 to +3.5      -0.1
fbc_top    SS     scan_out earliest 184.4  184.4   -0.1 to +1.8      1.8
fbc_top    FF     scan_in setup     5.0    6.4     -1.4 to +0.2      1.4
fbc_top    FF     scan_in hold      179.9  180.0   -0.2 to +1.8      0.2
fbc_top    FF     scan_out latest   466.8  464.1   +0.1 to +2.8      -0.1
fbc_top    FF     scan_out earliest 100.9  100.9   -0.5 to +1.2      1.2
========== ====== ================= ====== ======= ================= =============

Optimism is the largest over the bits, negative where every bit is pessimistic. Every path end
of the netlists matched the chain lists (16 at the engine and 76 at the top, at each corner). The
engine's views agree with its netlist within 0.5 ps. The top's largest optimism, 1.8 ps at SS in
the setup of ``scan_in[7]`` and the earliest delay of ``scan_out[7]``, lies on chains 3 to 10,
which pass through ``u_engine0`` and ``u_engine1``. There the view reads setup 1.3 to 1.8 ps
lower and hold about 2.0 ps higher than the flat netlists, as if it saw those two engines' clock
about 2 ps later. Chains 0 to 2 and 11 to 18 agree within 0.7 ps. The cause was not looked into,
and the figure stands 0.2 ps inside the tolerance.

``make shift-view-compare-wrong-corner`` compares the engine's SS view with its FF netlist and
fails unless the comparison fails on the view's optimism alone, at the earliest delay of every
``scan_out`` bit. It passed, the comparison stopping on lines such as::

    FAIL: scan_in[1] setup: view optimistic by 30.28 ps (view -81.50, netlists -51.22)
    FAIL: scan_out[0] earliest: view optimistic by 153.47 ps (view 362.96, netlists 209.49)

With the tolerance raised to 1,000 ps the comparison passed and the target failed, as it must.
TT, the functional views and the views' clock pin checks are still not compared.
