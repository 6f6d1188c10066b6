ECO stage and hold repair on extracted wires
============================================

Up to release 1.0 every repair ran before detailed routing, on global-route estimates with 5 ps
of setup and hold margin, and nothing acted on the extracted layout. Release 1.1 adds the stage
``eco`` between route and final (``flow/eco.tcl``, ``make eco-engine``, ``make eco-top``). It
reads the routed database and the route stage's extraction, which is now made as sign-off's
(record "Extraction and slack correlation"), and times it at SS and FF with ``scan_en`` free,
which covers both modes. Where slew, capacitance or fanout limits fail, setup is under 30 ps at
SS or hold under 5 ps at FF, it repairs in rounds of up to four. Each round repairs only what
fails (limits, then setup, then hold), legalizes the new and resized cells with every other cell
locked, destroys the wires of each net whose pins changed or moved, routes those nets globally and
in detail with the register file's pin keepouts in place, and extracts and times again. When
nothing fails the routed database is copied unchanged.

The stage was built up over runs 19 to 25 on the engine:

=== ================================================ =========== ====================== ====== =========== ========== ======
Run Hold repair before routing                       Routed hold ECO cells added, sized Rounds Nets routed Final hold Cells
=== ================================================ =========== ====================== ====== =========== ========== ======
19  after the tree at 5 ps, on global routes at 2 ps +8.0        none                   0      0           +8.0       37,411
20  after the tree at 5 ps, none on global routes    +2.9        323, 168               1      970         +5.9       37,151
21  none (``runs/eco_demo.cfg.tcl``)                 -36.7       2,210, 309             2      4,167       +8.6       37,530
22  after the tree at 0 ps, none on global routes    +2.8        514, 2                 1      1,006       +7.8       37,367
23  after the tree at 2 ps, missed ends only         -8.2        34, 6                  3      89          +5.1       36,599
25  none, missed ends only                           -36.7       811, 82                2      1,655       +5.1       36,131
=== ================================================ =========== ====================== ====== =========== ========== ======

Hold is the worst at FF on the extraction, in ps, before and after the stage. Cells are the final
placed cells. "Missed ends only" marks the runs whose hold repairs pad only the endpoints that
miss their margin, as the release does.

Run 19 showed that the stage leaves a database that meets its targets as it was. Run 20 left hold
repair on global routes out, and the stage then needed 323 cells where that repair had added 583
(run 19), because the estimate reads hold slack up to 11 ps high at single endpoints and the
repair pads by its own rule beyond the margin. Run 21 left every hold repair before routing out,
so the routed engine missed hold at FF by 36.7 ps with a TNS of -16,677 ps, and the ECO stage
alone cleared it in one round, the first real repair of the stage::

    before ECO: hold WNS fast                 -36.7
    before ECO: hold TNS fast              -16677.1
    ECO: hold below 5.0 ps
    ECO: 1974 cells added, 302 resized, 0 removed
    ECO: 67 other cells moved, by 2 sites at most
    ECO: 3694 nets to route again
    ECO: 98.22 % of the wire length kept
    ECO hold WNS fast                 -36.7 before,        8.6 after
    ECO slew violations                 0.0 before,        5.0 after

Five hold buffers then drove their new wires with a slew over the library's 320 ps, so the stage
now repeats its rounds until nothing fails, and repairs only what fails in each round. The second
round of run 21 cleared the slew, but its hold repair also added 236 buffers where no endpoint
missed hold: the layout tool pads endpoints that meet the margin narrowly, against coupling that
sign-off does not time. Every hold repair now pads only the endpoints that miss, by the tool's
own option, which a hook in ``tools/`` gives (``hold_repair_options``).

Run 23 is the flow of release 1.1: hold repair after the tree with the 2 ps that the placement
estimate needs on average, none on global routes, and the ECO stage mending the rest on extracted
wires. Its three rounds added 34 cells, resized 6 and rerouted 89 nets, 0.17 % of the wire length, and moved
3 other cells by one site. Run 25 repeats run 21's demonstration with the final script: from
-36.7 ps the stage alone reached +5.1 ps in two rounds, 811 cells, 1,655 nets and no router
marker, and left the fewest cells of all runs. Repairing every hold path on extracted wires thus
saves about 470 cells an engine over run 23, but reroutes 20 times as many nets, and its first
incremental global route overflowed by 179 before it cleared. The release keeps the repair after
the tree.

Sign-off's ``--only slack,electrical`` on run 23 and run 24 (the top on run 23's engine) gave:

========= ============== ============ ============ ============
Level     Setup SS (ps)  Hold FF (ps) Flow setup   Flow hold
========= ============== ============ ============ ============
engine    +37.7          +5.03        +37.5        +5.1
top       +75.9          +5.14        +75.9        +5.0
========= ============== ============ ============ ============

Hold cells by class (``make hold-classes-engine``, ``make hold-classes-top``):

========================================== ============ ============ ============ ============
Class                                      Engine 1.0   Engine 1.1   Top 1.0      Top 1.1
                                           (run 17)     (run 23)     (run 18)     (run 24)
========================================== ============ ============ ============ ============
memory pins and outputs                    845          653          304          216
register data from logic                   946          546          1,321        548
logic from logic or a register             118          40           272          157
ports                                      45           27           10           5
scan links                                 188          37           39           5
total                                      2,142        1,303        1,946        931
========================================== ============ ============ ============ ============

Both levels are now under the aims of about 1,500 cells an engine and 1,000 at the top. Most of
the saving is on register data and scan links, where the earlier repairs had padded endpoints
that met their margin.

Sign-off's power and placed cells in the release builds, at the workload's activity:

============== ================ ================ ============== ==============
Level          Power 1.0 (mW)   Power 1.1 (mW)   Cells 1.0      Cells 1.1
============== ================ ================ ============== ==============
engine         32.93            32.89            37,437         36,599
top            145.79           145.55           11,939         10,881
============== ================ ================ ============== ==============

The fewer hold cells save little power, since they switch with the data they delay and most of
the power is the memories' and the clock's.
