Area census
===========

The census counts the standard cells of each level and their Liberty area at SS, once in the
synthesized netlist and once in the routed layout, by unit and by class. You run it with ``make
area-census``, which writes ``build/area_census/LEVEL.txt`` and the tables of the class census in
reStructuredText, ``build/area_census/LEVEL.rst``, each named after the layout run that
``LAYOUT_RUN_fbc_engine`` and ``LAYOUT_RUN_fbc_top`` give. Every table below names the runs that
its figures come from. The release 1.1 figures come from the release 1.1 build of commit 5bbd364,
whose layouts are runs 23 (engine) and 24 (top), with ``LAYOUT_BUILD`` set to that build.

The census also reads the noise cure lists that the place, CTS, route and ECO stages write
(``LEVEL/STAGE/noise_cures.tsv``), and it stops when one of them is missing. A layout from before
the cure step has no lists, so you run its census with ``NO_CURE_LISTS=1``, which passes
``--no-cure-lists`` and says so in the report. ``NOISE_CURE_STAGES`` names the stages that are read.

Units follow the instance name prefixes of the netlist. The colour transform is flattened into
wavelet level 1 without a prefix of its own, so the two share a row. The register file wrappers
(``g_input_memory``, ``g_coef_bank`` and ``g_ll1_memory``) hold the glue logic around the engine's
register files. Cells that layout added under a name of its own (clock tree, port, repair and hold
buffers) have no unit prefix and stand in a row of their own. The tie cells that layout adds are
named after the pin that they drive, so they count in that pin's unit.

Classes follow the cell type, except for multiplexers. The kit has no multiplexer cell, so a
complex AND-OR or OR-AND cell counts as a multiplexer when one of its terms takes a net and another
term its complement. Cells that layout added are sorted by the names that it gives them, as in
``scripts/unit_cells.tcl``. A ``rebuffer`` cell counts as design repair when the placement
checkpoint already holds it, because placement runs no timing repair, and as timing repair
otherwise. Resized cells keep the class of their netlist cell.

Three kinds of layout cell have rules of their own, which come before the rules above:

* Every instance whose name begins with ``spare_`` counts as a spare cell, in a class of its own
  and never among the flops, logic or tie cells. Spare cells are also split by kind (scan flops,
  clock gates, logic and tie cells) after their master, and by cluster after the ``cNN`` of
  their name.
* Every instance that a noise cure list names and that the final DEF still holds counts as a noise
  cure. A listed instance that the final DEF no longer holds is counted as removed by later steps.
* The clock pin buffers (``clock_pin_PORT``) count in the clock tree, and the report also lists
  them on a line of their own.

The routed figures are read from the final DEF with OpenROAD, since the final database carries a
schema newer than OpenROAD reads. The census stops unless its totals equal those of synthesis
(``units.txt``) and of the final stage (``summary.txt``), and on an unparsed netlist or cure list
line, a cell without a Liberty area or a missing input. Both levels passed in release 1.1 and 1.2.
``make area-census-broken`` and ``make area-census-broken-cures`` show the census stopping on a cut
netlist line, a cut cure list line and a missing cure list.

Engine in release 1.1
---------------------

==================================== ============ ========== ============ ==========
Engine unit, run 23                  Synth. cells Synth. um2 Routed cells Routed um2
==================================== ============ ========== ============ ==========
Quantizer                                   6,479      958.9        6,451    1,021.2
Packer                                      3,128      466.4        3,131      517.7
Output FIFO                                 4,004      912.3        4,003    1,085.9
Rate controller                             1,103      164.6        1,129      185.4
Coder                                       3,106      403.4        3,105      427.4
Wavelet level 1 and colour transform        5,830      947.9        5,849    1,074.1
Wavelet level 2                             3,200      576.5        3,200      667.0
Coefficient writer                          2,803      581.7        2,803      694.3
Input buffer                                   91       17.9           91       21.5
Register file wrappers                      1,110      104.0        1,790      134.7
Engine control                                794      134.4          793      162.0
Added by layout, no unit prefix                 0        0.0        4,254      485.7
------------------------------------ ------------ ---------- ------------ ----------
Total                                      31,648    5,268.3       36,599    6,476.9
==================================== ============ ========== ============ ==========

===================== ============ ========== ============ ==========
Engine class, run 23  Synth. cells Synth. um2 Routed cells Routed um2
===================== ============ ========== ============ ==========
Flops                        9,502    2,771.7            0        0.0
Clock gates                    247       64.8          247       64.8
Multiplexers                 4,777      618.2        4,777      618.4
Arithmetic                   3,303      651.8        3,303      652.0
Other logic                  7,138      862.3        7,138      862.1
Buffers and inverters        6,679      299.4        6,639      297.3
Tie cells                        2        0.1            0        0.0
Scan flops                       0        0.0        9,500    3,463.4
Flops without scan               0        0.0            2        0.8
Tie cells from layout            0        0.0          739       32.3
Port buffers                     0        0.0          459       39.4
Clock tree                       0        0.0        1,077      211.5
Design repair                    0        0.0        1,415      126.5
Hold cells                       0        0.0        1,303      108.3
--------------------- ------------ ---------- ------------ ----------
Total                       31,648    5,268.3       36,599    6,476.9
===================== ============ ========== ============ ==========

Layout added 1,208.6 um2 to the engine. Of this, the scan flops account for 692.5 um2 over the
netlist's flops, the clock tree for 211.5 um2, design repair for 126.5 um2, hold cells for
108.3 um2, port buffers for 39.4 um2 and tie cells for 32.3 um2. Of the tie cells, 680 (29.7 um2) hold constant register file
inputs. Layout removed 40 buffers and inverters and both tie cells of the netlist.

Top in release 1.1
------------------

=============================== ============ ========== ============ ==========
Top unit, run 24                Synth. cells Synth. um2 Routed cells Routed um2
=============================== ============ ========== ============ ==========
AXI write master                       1,851      369.0        1,813      430.3
Staging writer                         1,498      274.3        1,478      321.7
Dispatcher                               392       96.5          392      118.3
Registers                                344       60.9          344       71.3
Crossings                                355       51.7          355       59.7
Top control                              774       50.3          813       53.6
Added by layout, no unit prefix            0        0.0        5,686      540.2
------------------------------- ------------ ---------- ------------ ----------
Total                                  5,214      902.7       10,881    1,595.1
=============================== ============ ========== ============ ==========

===================== ============ ========== ============ ==========
Top class, run 24     Synth. cells Synth. um2 Routed cells Routed um2
===================== ============ ========== ============ ==========
Flops                        2,131      621.6            0        0.0
Clock gates                     32        8.4           32        8.4
Multiplexers                    38        5.2           38        5.2
Arithmetic                      45        7.9           45        8.0
Other logic                  1,706      202.8        1,649      196.6
Buffers and inverters        1,260       56.7        1,259       58.0
Tie cells                        2        0.1            0        0.0
Scan flops                       0        0.0        2,129      776.1
Flops without scan               0        0.0            2        0.8
Tie cells from layout            0        0.0           41        1.8
Port buffers                     0        0.0          557       40.8
Clock tree                       0        0.0          232       41.6
Design repair                    0        0.0        3,822      369.1
Timing repair                    0        0.0          144       13.2
Hold cells                       0        0.0          931       75.6
--------------------- ------------ ---------- ------------ ----------
Total                        5,214      902.7       10,881    1,595.1
===================== ============ ========== ============ ==========

At the top, design repair gives 369.1 um2, of which the 2,272 ``load_slew`` buffers take
249.8 um2. Most of them were added in the route stage. Layout removed 57 logic cells of the
netlist, and timing repair added 58 ``remap`` cells and 86 ``rebuffer`` cells.

Release 1.2
-----------

The same census of the release 1.2 layouts (runs 34 and 35, rebuilt by the release build of commit
c7a20cf) shows where the
recovery of the record "Area recovery of release 1.2" (``README.rst``) took its cells. The engine's
netlist lost 1,086 flops and 395.9 um2 (7.5 %). Layout added 1,112 fewer cells, most of them hold
cells at the memories, tie cells and design repair. At the top the route stage no longer buffers
nets over the engines against crosstalk, which took design repair from 3,822 to 1,075 cells.

==================================== ========== ========== ============ ============
Engine unit                          Synth. um2 Synth. um2 Routed cells Routed cells
                                     run 23     run 34     run 23       run 34
==================================== ========== ========== ============ ============
Quantizer                                 958.9      936.3        6,451        6,229
Packer                                    466.4      462.9        3,131        3,071
Output FIFO                               912.3      873.0        4,003        3,866
Rate controller                           164.6      150.8        1,129        1,003
Coder                                     403.4      377.1        3,105        2,985
Wavelet level 1 and colour transform      947.9      786.8        5,849        4,924
Wavelet level 2                           576.5      518.0        3,200        2,919
Coefficient writer                        581.7      500.5        2,803        2,445
Input buffer                               17.9       17.9           91           90
Register file wrappers                    104.0       82.9        1,790          845
Engine control                            134.4      166.3          793        1,219
Added by layout, no unit prefix             0.0        0.0        4,254        3,355
------------------------------------ ---------- ---------- ------------ ------------
Total                                   5,268.3    4,872.4       36,599       32,951
==================================== ========== ========== ============ ============

===================== ============ ============ ============ ============
Engine class          Synth. cells Synth. cells Routed cells Routed cells
                      run 23       run 34       run 23       run 34
===================== ============ ============ ============ ============
Flops (scan flops)           9,502        8,416        9,500        8,414
Clock gates                    247          215          247          215
Multiplexers                 4,777        4,825        4,777        4,825
Arithmetic                   3,303        3,270        3,303        3,270
Other logic                  7,138        6,728        7,138        6,728
Buffers and inverters        6,679        6,129        6,639        6,049
Tie cells from layout            0            0          739          133
Port buffers                     0            0          459          459
Clock tree                       0            0        1,077        1,053
Design repair                    0            0        1,415        1,027
Timing repair                    0            0            0          152
Hold cells                       0            0        1,303          624
===================== ============ ============ ============ ============

The register file wrappers lost the tie cells of their write masks, which now share a cell among
16 pins. Engine control grew by 441 cells, because synthesis optimizes across the module borders
and counts logic that it moved out of the units at the engine's own level.

=============================== ========== ========== ============ ============
Top unit                        Synth. um2 Synth. um2 Routed cells Routed cells
                                run 24     run 35     run 24       run 35
=============================== ========== ========== ============ ============
AXI write master                     369.0      367.8        1,813        1,794
Staging writer                       274.3      274.6        1,478        1,468
Dispatcher                            96.5       96.2          392          391
Registers                             60.9       60.4          344          340
Crossings                             51.7       51.0          355          335
Top control                           50.3       49.9          813          802
Added by layout, no unit prefix        0.0        0.0        5,686        2,787
------------------------------- ---------- ---------- ------------ ------------
Total                                902.7      900.0       10,881        7,917
=============================== ========== ========== ============ ============

Of the top's cells that layout added, design repair went from 3,822 to 1,075, hold cells from 931
to 822 and port buffers from 557 to 569.

Counted apart
-------------

Fill, decap, taps and macros are left out of the tables above, as sign-off's placement check
leaves them out of its placed cells. Their areas are LEF footprints. The engines at the top take
four times the engine outline of their release: 14,540 um2 in release 1.1 and 117.45 x 117.45 um
(13,794.5 um2) in release 1.2.

========== ================= =========== =========== =========== ===========
Level      Kind              Cells       um2         Cells       um2
                             runs 23, 24 runs 23, 24 runs 34, 35 runs 34, 35
========== ================= =========== =========== =========== ===========
fbc_engine Fill                  116,266     3,238.0     110,032     3,067.3
fbc_engine Decap                       0         0.0           0         0.0
fbc_engine Taps and end caps       1,470        42.9       1,422        41.5
fbc_engine Register files             10     2,528.1          10     2,528.1
fbc_top    Fill                  220,619     6,385.9     205,872     5,964.6
fbc_top    Decap                       0         0.0           0         0.0
fbc_top    Taps and end caps       1,548        45.1       1,488        43.4
fbc_top    Staging memories            2     2,809.0           2     2,809.0
fbc_top    Engines                     4    58,160.0           4    55,178.0
========== ================= =========== =========== =========== ===========

Spare cells, noise cures and decap
----------------------------------

Release 1.3 adds spare cell clusters, noise cure buffers, clock pin buffers and decap cells to the
layout. The census gives the spare cells and the noise cures a class each, and it reports the
placed cells as sign-off counts them (without fill, decap, taps and macros), then without the
spare cells, without the noise cures and without both. Decap cells (``DECAP*_ASAP7_75t_*``,
``CLASS CORE SPACER`` like the fill) are counted apart from the fill. The kit has no Liberty view
of them, so the census gives them no capacitance and no leakage.

The tables of this section are the files ``build/area_census/LEVEL.rst`` as ``make area-census``
writes them, each under the comment line that names its run. Those of release 1.2 came from

.. code-block:: sh

   make area-census LAYOUT_BUILD=RELEASE_1.2_BUILD BUILD=OUT AREA_CENSUS_OUT=OUT/area_census NO_CURE_LISTS=1

on the release 1.2 build of runs 34 and 35, which holds no spare cell, cure list, clock pin buffer
or decap cell, so that these rows read 0. For a release 1.3 build you run the same command without
``NO_CURE_LISTS=1`` and with ``LAYOUT_RUN_fbc_engine`` and ``LAYOUT_RUN_fbc_top`` set to its
runs, and replace the placeholder below with the two files.

Release 1.2, runs 34 and 35
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. Written by make area-census from run 34 (fbc_engine/final/fbc_engine.def)

===================== ============ ==========
Engine class, run 34  Routed cells Routed um2
===================== ============ ==========
Scan flops                   8,414    3,067.4
Flops without scan               2        0.8
Clock gates                    215       56.4
Multiplexers                 4,825      630.6
Arithmetic                   3,270      648.0
Other logic                  6,728      812.7
Buffers and inverters        6,049      274.5
Tie cells from layout          133        5.8
Port buffers                   459       33.6
Clock tree                   1,053      202.7
Design repair                1,027      107.6
Timing repair                  152       23.5
Hold cells                     624       53.4
Spare cells                      0        0.0
Noise cures                      0        0.0
--------------------- ------------ ----------
Total                       32,951    5,917.0
===================== ============ ==========

========================== ===== ===
Engine spare cells, run 34 Cells um2
========================== ===== ===
Scan flops                     0 0.0
Clock gates                    0 0.0
Logic                          0 0.0
Tie cells                      0 0.0
-------------------------- ----- ---
Total                          0 0.0
========================== ===== ===

Engine, run 34: no noise cure lists were read (``--no-cure-lists``).

=================================== ====== =======
Engine placed cells, run 34          Cells     um2
=================================== ====== =======
Placed cells                        32,951 5,917.0
Without spare cells                 32,951 5,917.0
Without noise cures                 32,951 5,917.0
Without spare cells and noise cures 32,951 5,917.0
=================================== ====== =======

============================ ======= =======
Engine counted apart, run 34   Cells     um2
============================ ======= =======
Fill                         110,032 3,067.3
Decap                              0     0.0
Taps and end caps              1,422    41.5
fakeregfile_128x64                 4 1,123.6
fakeregfile_64x64                  6 1,404.5
============================ ======= =======

Clock pin buffers of run 34, in the clock tree class: none.

.. Written by make area-census from run 35 (fbc_top/final/fbc_top.def)

===================== ============ ==========
Top class, run 35     Routed cells Routed um2
===================== ============ ==========
Scan flops                   2,129      776.1
Flops without scan               2        0.8
Clock gates                     32        8.4
Multiplexers                    80       11.0
Arithmetic                      45        8.1
Other logic                  1,552      186.5
Buffers and inverters        1,249       63.6
Tie cells from layout           41        1.8
Port buffers                   569       42.6
Clock tree                     203       38.6
Design repair                1,075       94.2
Timing repair                  118       14.6
Hold cells                     822       67.3
Spare cells                      0        0.0
Noise cures                      0        0.0
--------------------- ------------ ----------
Total                        7,917    1,313.5
===================== ============ ==========

======================= ===== ===
Top spare cells, run 35 Cells um2
======================= ===== ===
Scan flops                  0 0.0
Clock gates                 0 0.0
Logic                       0 0.0
Tie cells                   0 0.0
----------------------- ----- ---
Total                       0 0.0
======================= ===== ===

Top, run 35: no noise cure lists were read (``--no-cure-lists``).

=================================== ===== =======
Top placed cells, run 35            Cells     um2
=================================== ===== =======
Placed cells                        7,917 1,313.5
Without spare cells                 7,917 1,313.5
Without noise cures                 7,917 1,313.5
Without spare cells and noise cures 7,917 1,313.5
=================================== ===== =======

========================= ======= ========
Top counted apart, run 35   Cells      um2
========================= ======= ========
Fill                      205,872  5,964.6
Decap                           0      0.0
Taps and end caps           1,488     43.4
fakeram_256x128                 2  2,809.0
fbc_engine                      4 55,178.0
========================= ======= ========

Clock pin buffers of run 35, in the clock tree class: none.

Release 1.3, runs 39 and 40
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The census of runs 39 and 40 read every cure list. Of the top's 2,714 listed cure cells, 15 were
removed again by later steps, and 2,699 stand in the final layout.

.. Written by make area-census from run 39 (fbc_engine/final/fbc_engine.def)

===================== ============ ==========
Engine class, run 39  Routed cells Routed um2
===================== ============ ==========
Scan flops                   8,414    3,067.4
Flops without scan               2        0.8
Clock gates                    215       56.4
Multiplexers                 4,823      629.8
Arithmetic                   3,264      647.1
Other logic                  6,684      805.2
Buffers and inverters        6,039      273.1
Tie cells from layout          133        5.8
Port buffers                   459       33.5
Clock tree                   1,126      215.8
Design repair                  916       99.5
Timing repair                  211       28.9
Hold cells                     622       49.6
Spare cells                    600       77.0
Noise cures                      1        0.1
--------------------- ------------ ----------
Total                       33,509    5,989.9
===================== ============ ==========

========================== ===== ====
Engine spare cells, run 39 Cells  um2
========================== ===== ====
Scan flops                    80 29.2
Clock gates                   20  5.2
Logic                        420 39.1
Tie cells                     80  3.5
-------------------------- ----- ----
Total                        600 77.0
========================== ===== ====

========================== ====== ========= ======= ===
Engine noise cures, run 39 Listed In layout Removed um2
========================== ====== ========= ======= ===
``place``                       1         1       0 0.1
``cts``                         0         0       0 0.0
``route``                       0         0       0 0.0
``eco``                         0         0       0 0.0
-------------------------- ------ --------- ------- ---
Total                           1         1       0 0.1
========================== ====== ========= ======= ===

=================================== ====== =======
Engine placed cells, run 39          Cells     um2
=================================== ====== =======
Placed cells                        33,509 5,989.9
Without spare cells                 32,909 5,912.9
Without noise cures                 33,508 5,989.8
Without spare cells and noise cures 32,908 5,912.9
=================================== ====== =======

============================ ====== =======
Engine counted apart, run 39  Cells     um2
============================ ====== =======
Fill                         17,218   359.0
Decap                        16,756 2,635.4
Taps and end caps             1,422    41.5
fakeregfile_128x64                4 1,123.6
fakeregfile_64x64                 6 1,404.5
============================ ====== =======

Clock pin buffers of run 39, in the clock tree class: ``clock_pin_clk`` (BUFx16f_ASAP7_75t_L, 0.32 um2).

.. Written by make area-census from run 40 (fbc_top/final/fbc_top.def)

===================== ============ ==========
Top class, run 40     Routed cells Routed um2
===================== ============ ==========
Scan flops                   2,129      776.1
Flops without scan               2        0.8
Clock gates                     32        8.4
Multiplexers                    77       10.6
Arithmetic                      45        8.1
Other logic                  1,522      183.3
Buffers and inverters        1,260       59.4
Tie cells from layout           41        1.8
Port buffers                   559       41.1
Clock tree                     223       43.5
Design repair                1,533      121.1
Timing repair                  185       19.4
Hold cells                     910       75.8
Spare cells                    386       44.1
Noise cures                  2,699      322.2
--------------------- ------------ ----------
Total                       11,603    1,715.8
===================== ============ ==========

======================= ===== ====
Top spare cells, run 40 Cells  um2
======================= ===== ====
Scan flops                 26  9.5
Clock gates                24  6.3
Logic                     264 25.2
Tie cells                  72  3.1
----------------------- ----- ----
Total                     386 44.1
======================= ===== ====

======================= ====== ========= ======= =====
Top noise cures, run 40 Listed In layout Removed   um2
======================= ====== ========= ======= =====
``place``                   29        16      13   1.3
``cts``                      4         4       0   0.3
``route``                2,681     2,679       2 320.6
``eco``                      0         0       0   0.0
----------------------- ------ --------- ------- -----
Total                    2,714     2,699      15 322.2
======================= ====== ========= ======= =====

=================================== ====== =======
Top placed cells, run 40             Cells     um2
=================================== ====== =======
Placed cells                        11,603 1,715.8
Without spare cells                 11,217 1,671.7
Without noise cures                  8,904 1,393.5
Without spare cells and noise cures  8,518 1,349.4
=================================== ====== =======

========================= ====== ========
Top counted apart, run 40  Cells      um2
========================= ====== ========
Fill                       4,806     97.8
Decap                     19,188  5,464.5
Taps and end caps          1,488     43.4
fakeram_256x128                2  2,809.0
fbc_engine                     4 55,178.0
========================= ====== ========

Clock pin buffers of run 40, in the clock tree class: ``clock_pin_clk`` (BUFx16f_ASAP7_75t_L, 0.32 um2), ``clock_pin_hclk`` (BUFx16f_ASAP7_75t_L, 0.32 um2).

Power split
-----------

``make power-split`` reads, for each level, the power of every instance that sign-off gives in
``power/instances.tsv`` at the workload's activity, from the sign-off run that read the build's
final layout, and the same noise cure lists as the census (``NO_CURE_LISTS=1`` for a layout
without them). It writes ``build/power_split/LEVEL.txt`` with the level's power and the part in mW
and percent of the spare cells (also by kind), the noise cures that sign-off's list still holds,
the clock pin buffers and the decap cells. Percentages are given of sign-off's level power
(``power_mw``) and of the sum of its instance list, because the list sums to less than the level's
power (14.706 against 31.706 mW at the engine in run 34). The decap cells have no Liberty view, so
their power must read 0, and the split fails otherwise. It also stops on a missing file and on an
unparsed line of the power list or of a cure list, and ``make power-split-broken`` shows it
stopping on a cut power line, a cut cure list line and a missing power list.

============== =========== ============= =========== =========== ================= ===========
Level, run     Level power Instance list Spare cells Noise cures Clock pin buffers Decap cells
               (mW)        (mW)          (mW)        (mW)        (mW)              (mW)
============== =========== ============= =========== =========== ================= ===========
Engine, run 34     31.7056       14.7056      0.0000    not read            0.0000      0.0000
Top, run 35       139.7125        5.8900      0.0000    not read            0.0000      0.0000
============== =========== ============= =========== =========== ================= ===========

Runs 34 and 35 have no cure lists, so their split ran with ``NO_CURE_LISTS=1``.

Runs 39 and 40, from ``make power-split`` on the sign-off runs of the release 1.3 layouts:

============== =========== ============= =========== =========== ================= ===========
Level, run     Level power Instance list Spare cells Noise cures Clock pin buffers Decap cells
               (mW)        (mW)          (mW)        (mW)        (mW)              (mW)
============== =========== ============= =========== =========== ================= ===========
Engine, run 39     32.1881       15.1881      0.1086      0.0000            0.0252      0.0000
Top, run 40       143.3458        7.5933      0.0406      2.3598            0.0176      0.0000
============== =========== ============= =========== =========== ================= ===========

The engine's spares draw 0.34 % of its power, nearly all in the clock pins of their 80 flops and
20 clock gates. The top's cure cells draw 1.65 % of its power, or 31 % of its own cells' power.
The level's power rose by 0.48 mW in the engine and by 3.63 mW at the top over release 1.2, of
which the four engines give 1.93 mW.

Unchecked
---------

The multiplexer class rests on the complement test alone, so a mux whose select reaches both
terms through other logic counts as other logic. The census reads the final DEF and not the final
database, and holds its count to the database's own summary only.

The spare, cure, clock pin and decap rules read 0 on runs 34 and 35 and were first tried on a copy
of run 34's engine layout in which
eight cells were renamed as spare cells of two clusters, a clock tree buffer as ``clock_pin_clk``
and two buffers as noise cures, three fill cells were given decap masters, and hand-written cure
lists named one cell that the layout no longer holds. The census and the power split gave the
expected counts there. The census takes the cure lists as they are and does not check that a
listed cell is a buffer.
