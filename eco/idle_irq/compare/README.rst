Comparison with release 1.3
===========================

The interrupt on IDLE changes only the register side, and the patched RTL must match the
release 1.3 RTL at every cycle except where IRQ_ENABLE bit 0 shows. The comparison runs both
side by side in the patched top-level testbench, in the way of the RTL comparison of the
testbench folder. The base is the ``rtl/`` of your work tree, and the new side is the patched
copy in ``$(BUILD)/eco/idle_irq/src/rtl``. Every module of each side is renamed with the prefix
``base_`` or ``new_``, and the harness of ``tb/compare``, patched in the build folder with
``harness.patch`` of this folder, stands in for ``fbc_top``. The new copy drives the patched testbench ``$(BUILD)/eco/idle_irq/tb/fbc_top_tb.sv``, which still
checks it against the reference model, and each run must also end with ``BENCH PASS``. The base
copy gets the same inputs, and its outputs go to the compares alone.

Running
-------

Run the comparison and its fault check from the project root::

    make idle-irq-compare
    make idle-irq-compare-fault

Both targets first make the patched copies with ``idle-irq-sources``. The script reuses the
renaming, build and log judgement of the RTL comparison of release 1.3 by importing its script
unchanged. The simulator is built with Verilator in ``$(BUILD)/eco/idle_irq/compare/obj``, which
takes about 210 s with 4 threads, and is kept while its sources and command are unchanged. Then
every run of the change's design file is made in turn, in about 6 s together. Each run's log is
``$(BUILD)/eco/idle_irq/compare/<run>.log``.

============================== ====================================== ===================================
Variable                       Default                                Meaning
============================== ====================================== ===================================
``IDLE_IRQ_COMPARE_OUT``       ``$(BUILD)/eco/idle_irq/compare``      build and log folder
``IDLE_IRQ_COMPARE_THREADS``   4                                      build threads of Verilator
``IDLE_IRQ_COMPARE_TIMEOUT``   120                                    seconds a run, three times the
                                                                      bench's budget
``IDLE_IRQ_COMPARE_FAULTS``    all six                                faults of
                                                                      ``make idle-irq-compare-fault``
============================== ====================================== ===================================

Every run is given ``+verilator+error+limit+1000``. Verilator otherwise stops at the first
``$error`` of the testbench without running the final blocks, and the harness's summary would be
lost. A run with a failed check of the testbench still fails the comparison.

The script prints one row a run with the clk and hclk compares, the coder groups compared, the
IRQ_ENABLE read compares with bit 0 left out, how many of them read bit 0 as 1, the irq compares
in which the IDLE term alone raises irq, the port and internal mismatches and the testbench's
verdict. The first mismatch and the first failed check of the testbench are printed below the
table.

The comparison ends with ``IDLE IRQ COMPARE PASS`` only if every run exits with status 0 and
prints ``BENCH PASS`` and all of the harness's summary lines, without a mismatch of either kind
and with a nonzero count in each class of the first summary line. Anything else fails it: a
mismatch, a failed, missing or timed-out run, a missing summary, a build failure, a missing file
or a patched copy older than its patch. The script exits with 1 when a mismatch was seen and with
2 when the comparison could not be made or judged.

Compared signals
----------------

The compares of the release 1.3 harness are kept, each at every falling edge of its clock and with
``!==``. Two port compares are narrowed, and three internal compares of the register side are
added.

======================================= ============================================================ ==========
Signal                                  Compare                                                      Kind
======================================= ============================================================ ==========
``ahb_hrdata``                          every bit, except bit 0 in the data phase of an IRQ_ENABLE   port
                                        read (offset 0x00C), at clk and at hclk
``irq``                                 against the base copy's ``irq`` OR the IDLE term, at clk     port
                                        and at hclk
IDLE                                    new copy's ``u_regs.idle_status`` against the base copy's    internal
IRQ_ENABLE bits 3:1                     new copy's register against the base copy's                  internal
IRQ_ENABLE bit 0                        new copy's register against the bit rebuilt from the bus     internal
every other port and internal signal    as in the release 1.3 harness                                both
======================================= ============================================================ ==========

The IDLE term is IRQ_ENABLE bit 0 AND IDLE of the previous hclk cycle, cleared by ``hresetn``,
as the patched register side forms it. The harness takes the two inputs as follows:

* IRQ_ENABLE bit 0 and the data phase are rebuilt from the bus. The harness captures the address
  phase when ``ahb_hready`` is high and takes ``ahb_hwdata[0]`` on a write to IRQ_ENABLE, with the
  register side's own rules. The exemption does not rest on the new copy.
* IDLE is the base copy's ``u_regs.idle_status``, which is STATUS bit 0 as a read returns it (1
  while the main domain is in reset). The STATUS reads of the two copies are compared in full,
  and the new copy's IDLE is compared with it at every hclk cycle.

Faults
------

``make idle-irq-compare-fault`` makes one run for each fault, each planted in the new copy with
``+compare_fault=NAME``. The forces on the read data are set 0.1 ns after an hclk edge, and no
compare falls within that time. The target passes only if every fault outside the exemption gives
a mismatch of the kind in the table, and the fault inside it gives no mismatch of either kind
while it is applied at least once and the run has at least one IRQ_ENABLE read. An unknown fault name stops the run.

================ ========== ============================================ ========== =====================================
Fault            Run        Change in the new copy                       Required   Seen as
================ ========== ============================================ ========== =====================================
``status``       workload   ``ahb_hrdata`` bit 0 inverted in every       port       12 mismatches, while the testbench
                            STATUS read                                             passes
``irq``          workload   ``irq`` inverted from the 400th hclk edge,   port       7 mismatches, while the testbench
                            for two hclk cycles                                     passes
``enable_bit1``  config     ``ahb_hrdata`` bit 1 inverted in every       port       23 mismatches
                            IRQ_ENABLE read
``enable_bit0``  config     ``ahb_hrdata`` bit 0 inverted in every       none       no mismatch in 6 faulty reads, while
                            IRQ_ENABLE read                                         the testbench fails
``enable_stuck`` config     IRQ_ENABLE register held at 0                internal   398 internal and 1055 port
                                                                                    mismatches, ``irq`` among them
``idle``         workload   IDLE inverted for the 400th hclk cycle       internal   1 internal mismatch
================ ========== ============================================ ========== =====================================

The figures are those of ``make idle-irq-compare-fault`` with both patches applied. The
``enable_bit0`` fault shows that the exemption leaves the read value of bit 0 to the testbench,
which catches it. The ``enable_stuck`` fault behaves like a copy without the change, and its
``irq`` mismatches show that the IDLE term is checked.

Results
-------

The table gives the run of ``make idle-irq-compare`` with both patches applied, which ends with
``IDLE IRQ COMPARE PASS``. The bit 0 columns count the hclk compares in the data phase of an
IRQ_ENABLE read and those of them that read bit 0 as 1, and the IDLE column counts the hclk
compares in which the IDLE term alone raises ``irq``.

======================= ======= ======= ======== ============ ============ ====== ============ ==========
Run                     clk     hclk    groups   bit 0 reads  bit 0 is 1   IDLE   mismatches   testbench
======================= ======= ======= ======== ============ ============ ====== ============ ==========
workload                3044    1218    10240    0            0            0      0, 0         pass
backpressure, seed 1    4149    1660    6144     0            0            0      0, 0         pass
coder_wait              7324    2930    9216     0            0            0      0, 0         pass
main_reset              2477    991     4044     1            0            0      0, 0         pass
fabric_reset            2134    854     3712     1            0            0      0, 0         pass
config                  3374    1350    4096     6            2            100    0, 0         pass
bus_errors              2507    1003    3584     0            0            0      0, 0         pass
content                 3509    1404    7936     0            0            0      0, 0         pass
engine_order            8237    3295    20992    0            0            0      0, 0         pass
block_count             67044   26818   266240   0            0            0      0, 0         pass
idle_irq                1379    552     1078     6            4            77     0, 0         pass
======================= ======= ======= ======== ============ ============ ====== ============ ==========

The mismatch column gives port and internal mismatches. Only the config and idle_irq runs set
IRQ_ENABLE bit 0, so only they exercise the exemption and the IDLE term.

Limits
------

Both sides compile against one ``fbc_pkg``, and the comparison fails when the two packages
differ. The runs cover only what the testbench drives. A mismatch report of ``irq`` gives the expected value (the base copy's ``irq`` with
the IDLE term) in the place of the base value.
