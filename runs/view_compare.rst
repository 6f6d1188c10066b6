Liberty views against the netlists at every port
================================================

Each level hands off Liberty views of functional mode at SS, TT and FF and of shift mode at SS
and FF. ``make shift-view-compare`` timed the shift views against the netlists at the scan ports
alone, and nothing checked the functional views, which the chip reads for every port. The
comparison now covers both modes. ``flow/view_compare.mk`` replaces ``flow/shift_compare.mk``,
and ``scripts/view_compare.tcl`` and ``scripts/view_compare.py`` replace the two shift scripts,
with one code path for both modes. ``make func-view-compare`` times each level's functional view
of the hand-off against its netlists on the final stage's extraction at SS and FF, one ``sta``
session of one thread for each level, corner and side.

Method
------

Both sides read the constraints of the shift comparison: ``clk`` and ``hclk`` at 10 ns,
propagated, 5 % derates on cells and wires, 5 fF on every output and no clock uncertainty.
``scan_en`` is held at 0 in functional mode and 1 in shift mode. Every input has a zero input
delay and every output a zero output delay against an ideal clock of the same period, and a path
group for each real clock collects the paths that it launches. So each side gives, at every port
but the clocks:

* for an input, the setup and hold time that it needs against each clock that captures it;
* for an output, its latest and earliest delay from each clock edge that launches it, and from
  each input with a combinational path to it (``rst_n`` to ``rs_ready``, ``axi_awvalid``,
  ``axi_wvalid`` and ``axi_bready`` at the top).

The top's sessions turn on the clear arcs and cut the hold of ``rst_n`` against the clocks, as
the top's constraints do. The flat session also disables the arcs through the set and clear pins
of the engines' reset synchronizers (16 pins), since the engines' constraints leave them off and
their views hold no clear. Without that cut the flat top timed a path from the top's
synchronizer through an engine's clear into its reset logic, and the comparison failed on two
figures that the view cannot hold (SS: ``clk`` minimum period 924.1 ps in the view against
1,354.6 ps, ``rst_n`` setup 331.5 ps against 1,022.0 ps). The flat timing of the top makes the
same cut (record "Flat timing of the top and its engines").

At each clock port the functional views give the minimum period, the minimum pulse width and
the clock tree latency to the registers, and the comparison takes the same figures from the
netlists: the period from ``report_clock_min_period`` with the level's setup uncertainty (30 ps
on ``clk``, 75 ps on ``hclk``) and the derates, the pulse width as half the period less the
worst pulse width slack of the clock's pins, and the latency as the earliest and latest rising
arrival at the registers' clock pins without derates. The engine's netlist gave 962.27 ps and
the view 962.54 ps for the period at SS, and 211.41 and 247.85 ps against 211.34 and 247.82 ps
for the latency, which shows that the views hold the uncertainty and derates in the period and
neither in the latency.

The comparison fails on optimism of the view beyond ``FUNC_COMPARE_TOLERANCE`` (2.0 ps, as for
the shift views), on a port missing from either table, on a port timed on one side only, on a
relation (port, clock or input, figure) found on one side only, on an unparsed line, on a
missing table and on a session that exits with an error. The view session also fails when an
arc of the view gives no figure in the timer. The shift comparison keeps its checks against the
chain lists.

Results
-------

On the release build (runs 23 and 24) ``make func-view-compare`` failed in 17 min with 4 sessions
at once (the top's netlist sessions took 994 and 1,016 s, the engine's about 180 s), on the top's
``clk`` minimum period alone. Optimism is the largest over the ports of a figure, with the port
where it occurs, and pessimism likewise:

========== ====== ====================== ===== ================== ======== ================== ========= =================
Level      Corner Figure                 Count View minus netlist Optimism At                 Pessimism At
========== ====== ====================== ===== ================== ======== ================== ========= =================
fbc_engine SS     setup                  306   +0.0 to +0.1       0.0      ``cfg_recip[17]``  0.1       ``out_credit``
fbc_engine SS     hold                   306   -0.1 to +0.1       0.1      ``out_sync``       0.1       ``in_data[56]``
fbc_engine SS     latest                 152   +0.1 to +0.5       -0.1     ``out_data[111]``  0.5       ``scan_out[2]``
fbc_engine SS     earliest               152   -0.3 to +0.1       0.1      ``out_data[103]``  0.3       ``out_data[23]``
fbc_engine SS     period                 1     +0.3 to +0.3       -0.3     ``clk``            0.3       ``clk``
fbc_engine SS     pulse_width            1     +33.8 to +33.8     -33.8    ``clk``            33.8      ``clk``
fbc_engine SS     latency_latest         1     +0.0 to +0.0       0.0      ``clk``            0.0       ``clk``
fbc_engine SS     latency_earliest       1     -0.1 to -0.1       -0.1     ``clk``            0.1       ``clk``
fbc_engine FF     setup                  306   -0.1 to +0.0       0.1      ``scan_in[3]``     0.0       ``in_tile[2]``
fbc_engine FF     hold                   306   -0.1 to +0.1       0.1      ``scan_in[0]``     0.1       ``scan_in[2]``
fbc_engine FF     latest                 152   +0.2 to +0.6       -0.2     ``out_data[123]``  0.6       ``out_tile[9]``
fbc_engine FF     earliest               152   -0.2 to +0.0       0.0      ``scan_out[2]``    0.2       ``out_data[109]``
fbc_engine FF     period                 1     +1.1 to +1.1       -1.1     ``clk``            1.1       ``clk``
fbc_engine FF     pulse_width            1     +25.0 to +25.0     -25.0    ``clk``            25.0      ``clk``
fbc_engine FF     latency_latest         1     +0.0 to +0.0       0.0      ``clk``            0.0       ``clk``
fbc_engine FF     latency_earliest       1     +0.1 to +0.1       0.1      ``clk``            -0.1      ``clk``
fbc_top    SS     setup                  346   -1.8 to +0.5       1.8      ``scan_in[7]``     0.5       ``axi_bvalid``
fbc_top    SS     hold                   344   -0.1 to +6.1       0.1      ``rs_tile[11]``    6.1       ``axi_wready``
fbc_top    SS     latest                 224   +0.0 to +8.9       0.0      ``irq``            8.9       ``ahb_hrdata[0]``
fbc_top    SS     earliest               224   -10.6 to +1.8      1.8      ``scan_out[7]``    10.6      ``ahb_hrdata[5]``
fbc_top    SS     combinational_latest   4     +0.3 to +0.5       -0.3     ``axi_awvalid``    0.5       ``axi_wvalid``
fbc_top    SS     combinational_earliest 4     -0.1 to -0.1       -0.1     ``rs_ready``       0.1       ``axi_bready``
fbc_top    SS     period                 2     -38.2 to +0.1      38.2     ``clk``            0.1       ``hclk``
fbc_top    SS     pulse_width            2     +15.1 to +51.9     -15.1    ``hclk``           51.9      ``clk``
fbc_top    SS     latency_latest         2     +0.0 to +0.0       0.0      ``clk``            0.0       ``hclk``
fbc_top    SS     latency_earliest       2     +0.0 to +1.8       1.8      ``clk``            0.0       ``hclk``
fbc_top    FF     setup                  346   -1.4 to +0.2       1.4      ``scan_in[6]``     0.2       ``scan_in[16]``
fbc_top    FF     hold                   344   -0.2 to +3.0       0.2      ``scan_in[16]``    3.0       ``axi_wready``
fbc_top    FF     latest                 224   +0.0 to +5.2       0.0      ``ahb_hrdata[25]`` 5.2       ``ahb_hrdata[0]``
fbc_top    FF     earliest               224   -7.6 to +1.2       1.2      ``scan_out[5]``    7.6       ``ahb_hrdata[7]``
fbc_top    FF     combinational_latest   4     +0.2 to +0.2       -0.2     ``axi_wvalid``     0.2       ``rs_ready``
fbc_top    FF     combinational_earliest 4     +0.0 to +0.0       0.0      ``rs_ready``       0.0       ``axi_bready``
fbc_top    FF     period                 2     -63.0 to +0.1      63.0     ``clk``            0.1       ``hclk``
fbc_top    FF     pulse_width            2     +11.8 to +37.1     -11.8    ``hclk``           37.1      ``clk``
fbc_top    FF     latency_latest         2     -0.1 to +0.0       0.1      ``clk``            0.0       ``hclk``
fbc_top    FF     latency_earliest       2     +0.0 to +1.5       1.5      ``clk``            0.0       ``hclk``
========== ====== ====================== ===== ================== ======== ================== ========= =================

The engine's view agrees with its netlist within 0.6 ps at every port. ``in_last`` and
``scan_en`` have no timing on either side, since the engine reads no ``in_last`` and the case
analysis holds ``scan_en``. At the top, 47 ports have none on either side: ``scan_en``, the
inputs that the block does not read (``ahb_hsize``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``axi_bid``, ``axi_bresp[0]``) and the constant outputs (``ahb_hreadyout``, ``ahb_hresp``,
``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_wstrb``).

The top's view gives ``clk`` a minimum period of 924.1 ps at SS and 500.7 ps at FF, while the
flat netlists need 962.3 and 563.8 ps, which are exactly the engine's own. The view writing takes
the period from the register paths that it times, and with the engines read as views these are
the top's own and its boundary paths, so the engines' ``minimum_period`` (962.5 and 564.9 ps in
their views) stays out of the top's view::

    view compare fbc_top func SS: FAIL: clk period from clk: view optimistic by 38.19 ps (view 924.08, netlists 962.27)
    view compare fbc_top func FF: FAIL: clk period from clk: view optimistic by 63.05 ps (view 500.73, netlists 563.78)

The functional period of 1,000 ps clears both, so the sign-off of the block is not touched, but a
chip that reads the period check of the top's view would accept a clock that the engines fail.
With the top's SS and FF views raised to the engines' period (``scripts/edit_view_arc.py
--at-least``) and the same netlist tables, both comparisons passed, with the ``clk`` period 0.3
and 1.1 ps pessimistic. The fix belongs in the view writing of the top and was not made here: after
``write_timing_model``, ``flow/abstract.tcl`` and ``flow/shift_views.tcl`` would raise the
``minimum_period`` of ``clk`` to that of the engine's view of the same corner. The shift views
hold the same 924.1 ps, which the shift comparison does not check.

The only other optimism beyond 0.5 ps lies on the chains through ``u_engine0`` and ``u_engine1``
(setup of ``scan_in[3]`` to ``scan_in[10]``, earliest delay of ``scan_out[3]`` to
``scan_out[10]``) and in the earliest ``clk`` latency, which is an engine register's (340.4 ps in
the view against 338.6 ps at SS). All have the cause in the next section. The views are
pessimistic elsewhere, most at the ``hclk`` outputs (``ahb_hrdata[5]`` earliest delay 10.6 ps
early, ``ahb_hrdata[0]`` latest 8.9 ps late), at the hold of ``axi_wready`` (6.1 ps) and in the
pulse width, where the view needs 127.1 ps at ``clk`` against 75.1 ps. The cause of that
pessimism was not looked into.

``make func-view-compare-edited`` copies the engine's SS view with the setup arc of ``in_valid``
lowered by 10 ps (``scripts/edit_view_arc.py``) and must fail on that figure alone. It did::

    view compare fbc_engine func SS: FAIL: in_valid setup from clk: view optimistic by 9.97 ps (view -104.72, netlists -94.75)
    view compare fbc_engine func SS: FAIL, 461 ports, 920 figures compared, 2 ports without timing on both sides, 1 failed
    func-view-compare-edited: the edited view failed at the setup of in_valid alone, as it must

``make shift-view-compare`` with the shared scripts passed in 327 s with 2 sessions at once, and
gave every one of the 232 scan port figures of both sides that the shift scripts gave, to the
last digit. ``make shift-view-compare-wrong-corner`` still failed as it must, with the same lines
(``scan_in[1]`` setup 30.28 ps and ``scan_out[0]`` earliest 153.47 ps optimistic). The top's
optimism of each figure before and after the change:

=========== ====== ======================= ======================
Figure      Corner Shift scripts (ps)      Shared scripts (ps)
=========== ====== ======================= ======================
setup       SS     1.8                     1.8 (``scan_in[7]``)
earliest    SS     1.8                     1.8 (``scan_out[7]``)
setup       FF     1.4                     1.4 (``scan_in[6]``)
earliest    FF     1.2                     1.2 (``scan_out[5]``)
=========== ====== ======================= ======================

Optimism of the chains through the west engines
-----------------------------------------------

The top's shift view is up to 1.8 ps optimistic at SS on chains 3 to 10, which pass ``u_engine0``
and ``u_engine1``, and the functional view shows the same at those ports. The view asks less
setup and more hold, and gives later delays, as if the clock reached those two engines about
2 ps late. Chain 7 (``u_engine1`` chain 0) at SS was timed three ways: as the top's shift view,
as the top's netlist with the engine's shift view (as the top's view was written), and flat:

===================== ============ ======================== ============= =============
Figure (ps)           Top's view   Top with engine's view   Flat netlists View minus flat
===================== ============ ======================== ============= =============
scan_in[7] setup      49.04        49.10                    50.87         -1.83
scan_in[7] hold       107.27       107.21                   105.13        +2.14
scan_out[7] latest    781.46       780.52                   778.21        +3.25
scan_out[7] earliest  670.91       670.80                   669.14        +1.77
scan_in[11] setup     -86.17       -86.13                   -85.79        -0.38
scan_out[11] earliest 545.66       546.05                   545.42        +0.24
===================== ============ ======================== ============= =============

The top's view follows the top with the engine's view within 0.1 ps at the inputs, so the view
writing adds nothing there, and the difference lies at the engine's clock pin. The engine's view
agrees with its own netlist too: with the slews that the top gives (27.4 ps at ``clk``, 50.9 ps
at ``scan_in[0]``) the engine alone needs a setup of -6.99 ps and its view gives -6.61 ps.

The engine's clock pin sits at its spine edge (x = 120.4 um) and its root buffer
``clkbuf_0_clk`` near its centre (65.4, 68.9 um), so 8.0 fF of the engine's ``clk`` net lie
behind a resistance inside the engine. The view gives that net as 10.2 fF of pin capacitance.
``u_engine0`` and ``u_engine1`` hang on 0.7 fF of top wire from their leaf buffers (BUFx6f), so
that internal net is nearly all of the load. The leaf buffer of ``u_engine1`` at SS:

.. code-block:: text

   top with the engine's view   Pi model C2=0.169 Rpi=0.175 C1=10.750, Ceff=9.920   Delay = 29.166
   flat netlists                Pi model C2=1.134 Rpi=0.716 C1=9.785, Ceff=7.505    Delay = 26.919

and the capture clock of ``scan_in[7]`` (early, derated):

.. code-block:: text

   top with the engine's view
     27.046   26.811 10114.427 ^ clkbuf_leaf_3_clk/Y (BUFx6f_ASAP7_75t_L)
     27.421    1.673 10116.100 ^ u_engine1/clk (fbc_engine)
   flat netlists
     28.782   24.915 10112.530 ^ clkbuf_leaf_3_clk/Y (BUFx6f_ASAP7_75t_L)
     34.881    6.499 10119.029 ^ u_engine1/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)

Inside the view the clock goes on from the pin as an ideal ramp, and the engine alone times the
pin-to-buffer wire at 3.83 ps early with 12.8 ps of slew added to the ramp's, so the clock
reaches ``clkbuf_0_clk/A`` at 10119.93 ps with 40.2 ps of slew. The flat top reaches it 0.9 ps
sooner with 34.9 ps, and the slower edge in the view also delays ``clkbuf_0_clk``. The two add
up to the 1.8 ps. The east engines hang on 6.1 and 6.8 fF of top wire through BUFx12f leaf
buffers, which the view's lumped pin hides less, and differ by 0.4 ps or less.

This is the limit of a boundary at a pin with a long wire behind it, and neither the view writing
nor the comparison session is at fault. The flat netlists are the reference, and timing them
with the engine's views would hide a difference that the chip sees through the top's view. No
option of the view writing gives a pin a resistive load, and a looser tolerance was not taken.
What would remove the cause is a root buffer next to the engine's clock pin, so that the net
across the boundary is short. That changes the engine's layout and was not tried.

Release 1.2
-----------

The view writer now raises the minimum period of ``clk`` in each of the top's views to the
engine's view of the same corner and mode (``scripts/view_min_period.py``, called from
``flow/abstract.tcl`` and ``flow/shift_views.tcl``). In the release build of commit c7a20cf
(runs 34 and 35) the top's views give 964.8 ps at SS and 585.5 ps at FF, where their own paths
gave 776.6 and 422.3 ps, and the period no longer fails.

The engine's views pass both comparisons at SS and FF. The top's fail on the same cause as above,
now beyond the tolerance: the engines' clock arrives later in the view, and the optimism on the
chains through ``u_engine0`` and ``u_engine1`` and in the earliest ``clk`` latency grew from
1.8 ps to 2.93 ps with the new layouts, which was not traced further:

============ ====== ================================================ ==================
Comparison   Corner Failed figures                                   Largest optimism
============ ====== ================================================ ==================
functional   SS     14: ``scan_in[3..10]`` setup, five ``scan_out``     2.93 ps
                    earliest, ``clk`` earliest latency (2.48 ps)
functional   FF     1: ``scan_out[5]`` earliest                      2.08 ps
shift        SS     13: the same scan figures                        2.93 ps
shift        FF     1: ``scan_out[5]`` earliest                      2.08 ps
============ ====== ================================================ ==================

The tolerance stays at 2.0 ps, so ``make signoff`` fails on both comparisons, and the item is
open in ``signoff/pending``. The buffer at the engine's clock pin that the section above names
would remove the cause and was not built in this release.

Not checked
-----------

TT is not compared, since the comparison needs both modes' netlist sessions at a corner and has
none at TT. One input slew (the ideal edge of an undriven port) and one load (5 fF) are used,
without the port budgets or clock uncertainty of the constraints, and the views' other table
points are not compared. The pulse width is taken as the worst over high and low pulses of a
clock, and the period from the paths between registers alone (a memory's own period check, 157 ps
at the register files, is below it). Each figure is the worst over the paths of a relation, so a
second combinational input to one output behind a worse one would not be seen. The memories'
10 % derates are in neither side. The top's netlist sessions take about 15 minutes, most of it in
the search from each of the 357 inputs.

Release 1.3
-----------

Release 1.2's top views were up to 2.93 ps optimistic, because the engine's view lumped the wire
from its ``clk`` pin to the tree's root into the pin's capacitance. Release 1.3 puts a buffer at
each clock pin and makes it the root of its tree (design review table, row C1), so that wire lies
inside the view's arcs. The comparisons of runs 39 and 40 passed at both levels, in both modes and
at both corners, with the tolerance of 2.0 ps unchanged. The largest optimism of any figure but
the period and pulse width, with the port where it occurs:

========== ===== ====== ========================================== ==========================================
Level      Mode  Corner Release 1.2 (runs 34 and 35)               Release 1.3 (runs 39 and 40)
========== ===== ====== ========================================== ==========================================
fbc_engine func  SS     0.1 ps, ``out_tile[12]`` earliest          0.2 ps, ``out_data[0]`` earliest
fbc_engine func  FF     0.1 ps, ``in_tile[13]`` hold               0.1 ps, ``in_data[59]`` setup
fbc_engine shift SS     0.1 ps, ``scan_in[2]`` setup               0.1 ps, ``scan_in[1]`` hold
fbc_engine shift FF     0.0 ps                                     0.0 ps
fbc_top    func  SS     2.9 ps, ``scan_out[7]`` earliest (fail)    1.9 ps, ``axi_wvalid`` earliest
fbc_top    func  FF     2.1 ps, ``scan_out[5]`` earliest (fail)    0.6 ps, ``rs_ready`` earliest
fbc_top    shift SS     2.9 ps, ``scan_out[7]`` earliest (fail)    0.2 ps, ``scan_in[4]`` hold
fbc_top    shift FF     2.1 ps, ``scan_out[5]`` earliest (fail)    0.1 ps, ``scan_out[11]`` earliest
========== ===== ====== ========================================== ==========================================

The chains through the engines now agree within 0.2 ps, and the ``clk`` latency of the top's view
within 0.1 ps. The largest optimism left, 1.9 ps at ``axi_wvalid``'s earliest delay at SS, lies at
the write master and not at the engines, and is under the tolerance by 0.1 ps::

    view compare fbc_top func SS: PASS, 618 ports, 1154 figures compared, 47 ports without timing on both sides, 0 failed
    view compare fbc_top shift SS: PASS, 38 ports, 76 figures compared, 0 ports without timing on both sides, 76 netlist path ends checked against the chain list, 0 failed

Release 1.7
-----------

Release 1.6's top view at SS was 2.50 ps optimistic at ``axi_wvalid``'s earliest delay, because
the timer merges the slew of the reset synchronizer's clear arc into its output and the view
writer does not. Release 1.7 moves the views by that difference after writing them, and every
comparison passes with at most 0.2 ps of optimism ("Runs", record "Views of release 1.7", which
holds the table of both releases).
