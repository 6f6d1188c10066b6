Extraction and slack correlation
================================

Before release 1.1 every repair ran before detailed routing, and the flow timed its routed stages
on the layout tool's own extraction. To see how far that timing stood from sign-off's, the final
layouts of runs 17 and 18 (the release 1.0 build) were timed again in the flow in each mode at SS
and FF (``scripts/endpoint_slacks.tcl``), and ``scripts/slack_correlation.py`` compared the
flow's slack with sign-off's at sign-off's worst 100 setup endpoints at SS and worst 100 hold
endpoints at FF. Differences are flow minus sign-off, in ps. "Under" counts the endpoints where the
flow reads less slack than sign-off.

================================ ===== ======== ========= ======== ======== =====
Comparison                       Check Sign-off Flow WNS  Mean     Largest  Under
================================ ===== ======== ========= ======== ======== =====
engine func, layout tool's       setup 36.7     30.5      -8.80    -21.49   100
engine func, layout tool's       hold  8.1      8.3       +0.30    +5.13    5
engine func, sign-off's          setup 36.7     36.7      -1.61    -14.14   100
engine func, sign-off's          hold  8.1      8.1       +0.00    -0.05    26
top func, layout tool's          setup 101.5    93.2      -3.88    -12.03   91
top func, layout tool's          hold  8.5      9.2       +0.48    +1.93    9
top func, sign-off's             setup 101.5    93.2      -2.31    -12.39   100
top func, sign-off's             hold  8.5      8.8       +0.12    +3.48    41
top shift, layout tool's         setup 561.4    559.9     -2.02    -9.77    100
top shift, layout tool's         hold  9.3      9.7       +0.40    +1.68    10
top shift, sign-off's            setup 561.4    561.5     +0.30    +2.13    78
top shift, sign-off's            hold  9.3      9.3       +0.00    +0.03    54
================================ ===== ======== ========= ======== ======== =====

The engine's shift rows equal its functional rows, since the engine's constraints give both modes
the same budgets and the worst endpoints are the same.

Cause
-----

The flow read sign-off's own SPEF of run 17 once, and its slack then matched sign-off's (setup
36.66 ps against 36.73 ps, hold 8.08 ps against 8.08 ps). The gap was therefore the extraction
alone. Over the engine's 41,162 nets the layout tool's extraction gave 49.65 pF of wire
capacitance against sign-off's 45.49 pF (9.2 % more, 11 % more on the median net) and 1.9 % less
resistance, because sign-off gives each via layer the resistance of the kit's RC settings and the
rules file has none. Setting those via resistances on the technology made no difference to the
layout tool's extraction, whose SPEF stayed the same byte for byte.

Fix
---

The route, ECO and final stages now write their DEF and extract it in OpenROAD's extractor with
the kit's rules file and the via resistances of the kit's RC settings (``flow/extract.tcl``,
``via_resistances`` in ``flow/common.cfg.tcl``). On run 17's DEF that SPEF equals sign-off's except
for its date line. The rows "sign-off's" above are the flow's timing on that extraction. The
final stage's SPEF also feeds the abstracts, so the engine's timing views that the top reads now
come from the same extraction.

What is left
------------

* The worst endpoint of every scope now reads the same in the flow as in sign-off, within 0.3 ps,
  except the top's functional setup (93.2 against 101.5 ps), which is a port.
* The top's remaining differences are all at ports. The port budgets count from the register
  nearest the mean clock arrival (``-reference_pin``), which sign-off chooses in a session of one
  corner and the flow in a session with several, so the two may time a port from different
  registers. The largest is +3.48 ps of hold at ``u_dispatcher.in_data[50]``, whose sign-off hold
  slack is 12.7 ps.
* Four endpoints of the engine, ``u_coder.u_quantizer.level_q[188]`` to ``[191]``, read 14.1 ps
  less setup slack in the flow than in sign-off, from the same startpoint ``recip_q[14]``. The
  sequential libraries without the clock gate's condition, which sign-off reads, gave the same
  79.1 ps in the flow, so that condition is not the cause. The record "Release 1.1" below gives
  the cause. The flow errs on the safe side there, and the endpoints have over 50 ps of slack.

Estimates before routing
------------------------

The same script compared the estimates on which hold is repaired before routing with the route
stage's extraction, at the extraction's worst 100 endpoints, on the engine of run 22:

================================ ===== ========== ======== ======== ======== =====
Estimate                         Check Extracted  Estimate Mean     Largest  Under
================================ ===== ========== ======== ======== ======== =====
placement, after the tree        setup 40.8       36.4     -8.78    -29.58   98
placement, after the tree        hold  2.8        6.4      +1.49    +13.76   18
global routes                    setup 40.8       29.8     -14.54   -35.59   100
global routes                    hold  2.8        2.4      +0.52    +11.35   36
================================ ===== ========== ======== ======== ======== =====

Both estimates read hold about 0.5 to 1.5 ps high on average, with single endpoints up to 14 ps
high. A margin that covered those would pad every endpoint for the few, so repair after the tree
keeps 2 ps, and the ECO stage mends the rest on the extracted wires (record "ECO stage and hold repair on extracted wires").
``make correlation`` writes the same comparison for the layouts that the build holds into
``runs/correlation.txt``.

Release 1.1
-----------

The release build's ``make correlation`` (``runs/correlation.txt``) compares the layouts of runs 23
and 24, which the ECO stage finished, with their sign-off. The worst endpoints read the same in
the flow as in sign-off within 0.2 ps: setup +37.5 against +37.7 ps and hold +5.1 against
+5.03 ps in the engine, setup +75.9 against +75.9 ps and hold +5.0 against +5.14 ps at the top.
At sign-off's worst 100 endpoints the flow's hold is never more than 0.07 ps above sign-off's,
so a repair to 5 ps in the flow holds at sign-off. The largest differences are on the safe side:

* the top's ``axi_wdata`` outputs read 45.5 ps less setup in the flow (sign-off 178 to 188 ps),
  a port budget counted from another reference register, as above;
* the four quantizer endpoints of the engine read 14.1 ps less, as in run 17 (below);
* the engine's ``out_credit_q`` and ``out_sync_q`` and the top's ``u_regs`` enables read up to
  1.9 ps less hold, at ends with 8.7 to 9.1 ps at sign-off.

The estimates before routing compare as they did in run 22: at the extraction's worst hold ends
the placement estimate reads 2.9 ps high on average and the global-route estimate 1.5 ps high,
with single ends up to 26 ps high.

Quantizer endpoints
-------------------

The path to ``u_coder.u_quantizer.level_q[188]`` was reported in both timers at SS on the
release build: in the flow's timer on the final database and extraction with the slow corner
alone, and in OpenROAD's timer (sign-off's) on sign-off's database, libraries and SPEF with the
same constraints. The flow read 86.40 ps and OpenROAD 100.54 ps, the figures of
``correlation.txt``, so a session with several corners is not the cause. Clock paths, slews and
loads agree within 0.1 ps. The whole gap comes from three ``AO332x1`` cells, each 4.4 to 4.9 ps
slower in the flow from ``A1`` to ``Y``, falling:

============================== ============ ========== ============= ==============
Cell (``u_coder.u_quantizer``) Entered at   Same net   Flow (ps)     OpenROAD (ps)
============================== ============ ========== ============= ==============
``_10749_``                    ``A1``       ``C1``     59.65         54.77
``_10751_``                    ``C1``       none       50.92         50.91
``_10753_``                    ``A1``       ``B1``     54.28         49.83
``_10754_``                    ``A1``       ``B1``     40.51         35.99
============================== ============ ========== ============= ==============

``report_dcalc`` on ``_10749_`` gives the same 19 arcs from ``A1`` to ``Y`` in both timers, the
largest falling delay 52.16 ps before the 5 % derate, which is OpenROAD's 54.77 ps. In each slower
cell the net at the path's pin also drives a second input of the same cell, so both inputs switch
together, and ``_10751_``, entered at a pin that no other input shares, reads the same in both.
This points to the flow's timer adding time where two inputs of one gate switch at once, beyond
the library's single-input arcs, which sign-off's timer does not do. That reading was not
confirmed further. The difference is pessimistic against sign-off and is left as it is. The
sessions were run by hand and are not part of ``make``.
