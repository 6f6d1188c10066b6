Area census of release 1.1
==========================

The census counts the standard cells of each level and their Liberty area at SS, once in the
synthesized netlist and once in the routed layout, by unit and by class. You run it with ``make
area-census``, which writes ``build/area_census/LEVEL.txt``. The figures below come from the
release 1.1 build of commit 5bbd364, whose layouts are runs 23 (engine) and 24 (top), with
``LAYOUT_BUILD`` set to that build.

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

The routed figures are read from the final DEF with OpenROAD, since the final database carries a
schema newer than OpenROAD reads. The census stops unless its totals equal those of synthesis
(``units.txt``) and of the final stage (``summary.txt``), and on an unparsed netlist line, a cell
without a Liberty area or a missing input. Both levels passed.

Engine
------

==================================== ============ ========== ============ ==========
Unit                                 Synth. cells Synth. um2 Routed cells Routed um2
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
Class                 Synth. cells Synth. um2 Routed cells Routed um2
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

Top
---

=============================== ============ ========== ============ ==========
Unit                            Synth. cells Synth. um2 Routed cells Routed um2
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
Class                 Synth. cells Synth. um2 Routed cells Routed um2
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
                                     1.1        1.2        1.1          1.2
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
                      1.1          1.2          1.1          1.2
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
                                1.1        1.2        1.1          1.2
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
leaves them out of its placed cells. Their areas are LEF footprints.

========== ========================== ======= ==========
Level      Kind                       Cells   um2
========== ========================== ======= ==========
fbc_engine Fill                       116,266    3,238.0
fbc_engine Taps and end caps            1,470       42.9
fbc_engine Register files                  10    2,528.1
fbc_top    Fill                       220,619    6,385.9
fbc_top    Taps and end caps            1,548       45.1
fbc_top    Staging memories                 2    2,809.0
fbc_top    Engines                          4   58,160.0
========== ========================== ======= ==========

Neither layout holds decap cells.

Unchecked
---------

The multiplexer class rests on the complement test alone, so a mux whose select reaches both
terms through other logic counts as other logic. The census reads the final DEF and not the final
database, and holds its count to the database's own summary only.
