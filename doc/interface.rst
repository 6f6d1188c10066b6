========================
Florissant-FBC interface
========================

This document gives what you see at the ports of ``fbc_top`` and ``fbc_engine`` and at the
registers: every port, every register field, the outcome wherever two requests meet on one
address or resource, and what each reset does. The function behind the ports and the coded
format are in "Florissant-FBC specification". It describes release 1.5, whose registers and
ports are those of release 1.4. Release 1.3 lacks IRQ_ENABLE bit 0 and the interrupt on IDLE
that it enables, and where it differs its behaviour is given beside.

``fbc_top`` has two interfaces on ``clk``, the resolve stream (``rs_*``) in and the AXI4 write
master (``axi_*``) out. The AHB-Lite slave (``ahb_*``) and ``irq`` are on ``hclk``. The two
clocks are asynchronous, and each has its own active-low reset.

Top-level ports
===============

The last column gives the port's value while the reset of its own domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 7 46 18

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - In reset
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 1.0 GHz
     - 
   * - ``rst_n``
     - in
     - 1
     - 
     - main reset, active low, asserted asynchronously
     - 
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock, 400 MHz
     - 
   * - ``hresetn``
     - in
     - 1
     - 
     - fabric reset, active low, deasserted synchronously to ``hclk`` by the system
     - 
   * - ``rs_valid``
     - in
     - 1
     - clk
     - a beat is on ``rs_data``
     - ignored
   * - ``rs_ready``
     - out
     - 1
     - clk
     - the beat is accepted in a cycle with both high
     - 0 at once
   * - ``rs_data``
     - in
     - 256
     - clk
     - eight pixels, pixel i in bits 32i+31:32i, R in the low byte
     - ignored
   * - ``rs_last``
     - in
     - 1
     - clk
     - marks beat 31 of a block (checked only)
     - ignored
   * - ``rs_tile``
     - in
     - 16
     - clk
     - tile number, sampled with a block's first beat
     - ignored
   * - ``axi_awvalid``
     - out
     - 1
     - clk
     - write address valid
     - 0 at once
   * - ``axi_awready``
     - in
     - 1
     - clk
     - write address ready
     - ignored
   * - ``axi_awid``
     - out
     - 4
     - clk
     - always 0
     - 0
   * - ``axi_awaddr``
     - out
     - 32
     - clk
     - ``BASE + tile x 512`` (32-bit arithmetic)
     - don't care
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - always 31 (32 beats)
     - 31
   * - ``axi_awsize``
     - out
     - 3
     - clk
     - always 4 (16 bytes)
     - 4
   * - ``axi_awburst``
     - out
     - 2
     - clk
     - always 1 (INCR)
     - 1
   * - ``axi_awcache``
     - out
     - 4
     - clk
     - AWCACHE from the configuration copy
     - don't care
   * - ``axi_awprot``
     - out
     - 3
     - clk
     - AWPROT from the configuration copy
     - don't care
   * - ``axi_wvalid``
     - out
     - 1
     - clk
     - write data valid
     - 0 at once
   * - ``axi_wready``
     - in
     - 1
     - clk
     - write data ready
     - ignored
   * - ``axi_wdata``
     - out
     - 128
     - clk
     - 16 bytes of the block, byte m of the beat in lane m
     - don't care
   * - ``axi_wstrb``
     - out
     - 16
     - clk
     - always all ones
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - clk
     - beat 31 of a burst
     - don't care
   * - ``axi_bvalid``
     - in
     - 1
     - clk
     - write response valid
     - ignored
   * - ``axi_bready``
     - out
     - 1
     - clk
     - write response ready, see `AXI write master`_
     - 0 at once
   * - ``axi_bid``
     - in
     - 4
     - clk
     - ignored
     - ignored
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - 2 (SLVERR) or 3 (DECERR) is an error, 0 and 1 are not
     - ignored
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
     - ignored
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - byte address in the 4 KB window, bits 1:0 ignored
     - ignored
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - NONSEQ (2) or SEQ (3) starts a transfer, IDLE and BUSY do not
     - ignored
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when 1
     - ignored
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - only 32-bit transfers (2) are defined, the slave does not decode it
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
     - ignored
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus ready from the interconnect, qualifies the address phase
     - ignored
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - always 1, no wait states
     - 1
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - always 0 (OKAY)
     - 0
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data in the data phase, 0 otherwise
     - 0
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, see `Registers`_
     - 0
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
     - 
   * - ``scan_in``
     - in
     - 19
     - 
     - chain inputs: 0 and 1 are the top's ``clk`` chains, 2 its ``hclk`` chain, and 3 + 4e + k
       is chain k of engine e
     - 
   * - ``scan_out``
     - out
     - 19
     - 
     - chain outputs in the same order. Bits 2 to 0 are 0 in the RTL, and bits 18 to 3 come
       from the engines' ``scan_out``
     - 

Resolve stream
==============

A beat is accepted in a ``clk`` cycle in which ``rs_valid`` and ``rs_ready`` are both high. The
producer must hold ``rs_valid`` and the beat until it is accepted, as for any valid/ready
stream. ``rs_ready`` does not wait for ``rs_valid``.

Every 32 accepted beats form a block. The beat layout within a block is given in
"Florissant-FBC specification", section "Input tile". ``rs_tile`` is sampled with a block's
first beat, and its value on the other beats is ignored. Blocks are numbered from 0 in arrival
order after reset, and block n goes to engine n mod 4.

``rs_ready`` is high when the main domain is enabled (see `Write acceptance`_) and either a
block is in progress or the engine whose turn it is has an input credit. Each engine has 2
credits after reset. Once a block's first beat is accepted, its other 31 beats are accepted
whatever happens to ENABLE, so a disable takes effect at a block boundary.

``rs_ready`` rises within 7 ``clk`` cycles of the ``hclk`` edge that ends the data phase of the
write of 1 to ENABLE, if the engine in turn has an input credit. It rises at the 6th ``clk`` edge
after that ``hclk`` edge, or at the 7th when the first stage of the main domain's synchronizer
resolves late.

``rs_last`` is checked and does not frame the block. A beat with ``rs_last`` high that is not
beat 31, or a beat 31 with ``rs_last`` low, sets STATUS.FRAME_ERR. The block is coded as
received, and the beat count goes on as if ``rs_last`` had been right.

AXI write master
================

Each block is written as one burst: AWLEN 31, AWSIZE 4, AWBURST INCR, AWID 0, WSTRB all ones,
and AWADDR ``BASE + tile x 512``, where ``tile`` is the block's ``rs_tile``. Bursts are issued in
block order, and their W beats follow in the same order. Beat w of a burst carries bytes 16w to
16w+15 of the coded block, byte 16w + l in lane l. Beats after the block's last coded word are
zero.

The address of a burst is raised once the block is completely staged, the previous address
has been accepted and fewer than 16 bursts wait for their B response. The W beats of a burst
start as soon as its address is raised, whatever ``axi_awready`` does, and may complete before
the address handshake. W therefore runs at most one burst ahead of the address handshake, and a
slave may hold ``axi_awready`` until it sees ``axi_wvalid`` or ``axi_wlast``. ``axi_awvalid`` and
``axi_wvalid`` stay high until accepted. ``axi_bready`` is 0 while the main domain is in reset
and 1 from the third ``clk`` edge after ``rst_n`` rises, until ``rst_n`` falls.

A B response with BRESP 2 or 3 sets STATUS.BRESP_ERR, and the block still counts as written.
Every B response adds one to BLOCK_COUNT. The slave must not send more B responses than bursts
that were issued.

The AXI interface is reset by ``rst_n`` on both sides, as AXI4 requires. A burst that ``rst_n``
cuts short is abandoned, and its B response must not arrive after the reset.

Registers
=========

The registers are 32 bits wide at the offsets below in a 4 KB window. A transfer completes in
its data phase with no wait state and an OKAY response. A write takes effect at the end of its
data phase, so a read in the next transfer returns the new value. Offsets not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 14 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x04
     - STATUS
     - RO
     - see below
     - bit 0 IDLE, bit 1 BRESP_ERR, bit 2 FRAME_ERR, bit 3 CFG_REJECT, bit 4 MAIN_RESET, bit 5
       CLEAR_BUSY
   * - 0x08
     - ERR_CLEAR
     - WO
     - 
     - writing 1 to bit 1 clears BRESP_ERR and to bit 2 clears FRAME_ERR (handshake); writing
       1 to bit 3 clears CFG_REJECT; reads 0
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3:0 enable ``irq`` for STATUS bits 3:0, see `IRQ_ENABLE and irq`_ (release 1.3:
       bits 3:1, bit 0 reads 0)
   * - 0x10
     - BASE
     - RW
     - 0
     - bits 31:9 base address, bits 8:0 read as 0
   * - 0x14
     - AXI_ATTR
     - RW
     - 0x0000_0003
     - bits 3:0 AWCACHE, bits 6:4 AWPROT
   * - 0x18
     - BLOCK_COUNT
     - RO
     - 0
     - bits 15:0 B responses received, wraps
   * - 0x1C
     - INFO
     - RO
     - NUM_STEPS
     - bits 3:0 NUM_STEPS
   * - 0x20 + 4i
     - STEP_i
     - RW
     - 4096 >> ((6i) / (NUM_STEPS-2))
     - bits 12:0 reciprocal R[i] of candidate i, for i = 0 to NUM_STEPS-2; a value of 0 in
       bits 12:0 is stored as 1 and one above 4096 as 4096

Bits not named read 0 and ignore writes.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - IDLE
     - the main domain's idle flag, crossed to ``hclk``: ENABLE seen low, no block anywhere in
       the top or the engines and no B response outstanding, for at least 8 ``clk`` cycles. It
       rises at most 9 ``clk`` cycles after this starts to hold. Reads 1 while the main domain
       is in reset, and stays 1 when the main domain leaves reset with ENABLE 0
   * - 1
     - BRESP_ERR
     - sticky, a B response was SLVERR or DECERR
   * - 2
     - FRAME_ERR
     - sticky, ``rs_last`` disagreed with the beat count
   * - 3
     - CFG_REJECT
     - sticky, a configuration or enable write was refused
   * - 4
     - MAIN_RESET
     - the main domain is in reset, crossed to ``hclk``
   * - 5
     - CLEAR_BUSY
     - an error clear is queued or its handshake is running

IDLE, BRESP_ERR, FRAME_ERR and MAIN_RESET come through two-flop synchronizers, so they follow
the main domain two to three ``hclk`` cycles late. The main domain holds its idle flag at 0 for
at least 8 ``clk`` cycles after it was last busy, which is longer than two ``hclk`` periods, so
the ``hclk`` side sees IDLE fall after every enable, even one that is cleared in the next
transfer.

BLOCK_COUNT crosses as a Gray code and passes one more register, so it follows the count three
to four ``hclk`` cycles late, and after ``hresetn`` it reads 0 for one transfer more than STATUS.
The Gray register changes at most one bit a ``clk`` cycle at all times. At power-on its start
value is unknown until the main domain has been in reset for 16 ``clk`` cycles.

IRQ_ENABLE and irq
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Bit
     - Enables ``irq`` for
     - Release 1.4 and later
     - Release 1.3
   * - 0
     - IDLE
     - read-write
     - reads 0, writes ignored
   * - 1
     - BRESP_ERR
     - read-write
     - read-write
   * - 2
     - FRAME_ERR
     - read-write
     - read-write
   * - 3
     - CFG_REJECT
     - read-write
     - read-write
   * - 31:4
     - 
     - read 0, writes ignored
     - read 0, writes ignored

Every bit is reset to 0 by ``hresetn`` and keeps its value through ``rst_n`` alone. A write to
IRQ_ENABLE is always taken.

``irq`` is a registered level on ``hclk``. It is ``|(STATUS[3:0] & IRQ_ENABLE[3:0])`` of the
previous ``hclk`` cycle, where STATUS bit 0 is IDLE as a STATUS read returns it, 1 while the main
domain is in reset. In release 1.3 it is ``|(STATUS[3:1] & IRQ_ENABLE[3:1])``. ``irq`` follows
STATUS and IRQ_ENABLE by one ``hclk`` cycle, so it follows a write to IRQ_ENABLE in the second
cycle after the write's data phase. IDLE itself reaches STATUS through a two-stage
synchronizer, and ``irq`` follows the main domain's idle flag three to four ``hclk`` cycles late.

To be interrupted when the block has drained, clear ENABLE at the end of a frame and then set
IRQ_ENABLE bit 0. IDLE rises once every accepted block has been written and has its B response,
and ``irq`` follows. Clear bit 0 in the handler, since no write clears IDLE. IDLE falls only a few
``hclk`` cycles after an enable, so set bit 0 only once IDLE has read 0 since the last enable, or
``irq`` can rise before the main domain has seen that enable.

Release 1.3 ignored bit 0. Software written for it that wrote 1 to bit 0, with 0xF or
0xFFFF_FFFF for example, gets a level interrupt from release 1.4 on whenever IDLE reads 1, and its
handler cannot clear it. Software must write 0 to bit 0 unless it uses the interrupt. To tell the
releases apart safely:

#. Mask ``irq`` at the interrupt controller.
#. Write 0x1 to IRQ_ENABLE.
#. Read IRQ_ENABLE back. It reads 0x1 from release 1.4 on and 0 on release 1.3.
#. Write 0 to IRQ_ENABLE.
#. Unmask ``irq``.

``irq`` falls in the second ``hclk`` cycle after the data phase of the write of 0, which any later
access to the block covers. The probe leaves every bit of IRQ_ENABLE at 0, so set the enables
that you use after it.

Write acceptance
----------------

BASE, AXI_ATTR and the STEP_i registers are the configuration. The main domain reads none of
them directly. It loads its own copy in the first ``clk`` cycle in which it sees ENABLE high,
two ``clk`` edges after the first stage of its synchronizer takes ENABLE high, and it uses that
copy until the next load. It is enabled, and its dispatcher starts accepting, from the fourth
such cycle on.

``hresetn`` clears ENABLE and the configuration at one ``hclk`` edge. An ENABLE that ``hresetn``
cuts short is seen for at most three ``clk`` cycles where the ``hclk`` period is at most 3 ``clk``
periods, and starts no block. At a longer period it can be seen for a fourth cycle and start one
block, which goes out with the copy loaded before ``hresetn``. A block therefore goes out with the
configuration written before the enable, or is not taken.

* A configuration write is taken only while ENABLE is 0, IDLE reads 1 and no enable is pending.
  Otherwise the register keeps its value and CFG_REJECT is set.
* A write of 1 to ENABLE while ENABLE is 0 is taken only while IDLE reads 1 and no enable is
  pending. It sets ENABLE and marks an enable pending. Otherwise ENABLE stays 0 and CFG_REJECT
  is set.
* A write of 1 to ENABLE while ENABLE is 1 changes nothing.
* A write of 0 to ENABLE is always taken. If ENABLE was 1, the write also marks an enable
  pending.
* The pending mark clears in the cycle after IDLE reads 0, which shows that the main domain has
  seen the enable and loaded its copy. It also clears at the end of the 8th ``hclk`` cycle after
  the write that cleared ENABLE, whatever MAIN_RESET reads.

Writes to CTRL (bit 0 only), ERR_CLEAR and IRQ_ENABLE are always taken.

The 8-cycle rule covers the cases in which IDLE does not fall. If ENABLE is written 1 and then
0 while MAIN_RESET reads 1, the main domain never sees the enable. If ``rst_n`` ends shortly
before a write that clears ENABLE, IDLE still reads 1 through MAIN_RESET while the main domain
may yet see the old ENABLE and load its copy. Because the copy is loaded two ``clk`` edges after
the synchronizer's first stage takes ENABLE high, a copy load comes at most three ``clk`` cycles
after ENABLE falls, and 8 ``hclk`` cycles (20 ns) later none can follow. While IDLE reads 1
throughout, a write that clears ENABLE therefore refuses configuration and enable writes whose
data phase is in any of the next 8 ``hclk`` cycles, and takes them from the 9th cycle on.

Error clear
-----------

BRESP_ERR and FRAME_ERR are held in the main domain. A write to ERR_CLEAR with bit 1 or 2 set
sets CLEAR_BUSY and raises a clear request with those bits at the end of its data phase. While a
handshake is still running, the bits are queued for the next one. The main domain clears the
bits and acknowledges, and the request and acknowledge fall again (a 4-phase handshake).
CLEAR_BUSY falls when the handshake is complete and nothing is queued. The cleared bit reads 0
in STATUS once the synchronizer has passed the new value. A STATUS read that shows CLEAR_BUSY 0
shows the outcome of every clear written before it. While the main domain runs, CLEAR_BUSY falls
within 22 ``hclk`` cycles of the last ERR_CLEAR write. Bit 3 of the same write clears CFG_REJECT
in the same cycle.

A clear, queued or not, takes every event of its kind that arrived more than about 4 ``clk``
cycles before its own write and none that arrived after it. Each write also flips a toggle for
every bit that it holds, which reaches the main domain within 4 ``clk`` cycles. A request that is
not queued arrives as quickly, and the main domain keeps the events of the last 4 cycles. A
queued request may arrive a whole handshake after its write, so for its bits the main domain also
keeps every event since that write's toggle arrived.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Configuration write while ENABLE is 1, or while an enable is pending, or while IDLE
       reads 0
     - refused, the register keeps its value, CFG_REJECT is set
   * - Configuration write right after ENABLE is cleared
     - refused, CFG_REJECT is set. The write that cleared ENABLE marked an enable pending, and
       IDLE stays 0 until the main domain has seen ENABLE fall, finished every block it
       accepted and received every B response
   * - Configuration write right after ENABLE is cleared, with ``rst_n`` ended shortly before
     - refused, CFG_REJECT is set, although IDLE reads 1 through MAIN_RESET. The clearing write
       marked an enable pending, and the mark holds for the next 8 ``hclk`` cycles unless IDLE
       reads 0. The main domain may still see the old ENABLE and load its copy in that time
   * - Write of 1 to ENABLE while an enable is pending
     - refused, CFG_REJECT is set
   * - Write of 1 to ENABLE after ``hresetn`` alone while blocks are still in flight
     - refused while IDLE reads 0, CFG_REJECT is set. The blocks finish with the old copy and
       go to the old BASE (second review, case 2)
   * - Configuration write right after a taken enable
     - refused, because ENABLE is 1. If ENABLE was cleared again at once, the write is still
       refused while the enable is pending, that is until IDLE has read 0 or the 8th ``hclk``
       cycle after the write that cleared ENABLE has ended (second review, case 3)
   * - Write of 0 to ENABLE while a block is being received
     - taken. The block is received to its end and coded, then ``rs_ready`` falls
   * - ERR_CLEAR while an error event of the same kind arrives
     - the event wins. No clear takes an event that arrived after its own write, so STATUS
       shows it once CLEAR_BUSY has fallen. An event within about 4 ``clk`` cycles before the
       write may also be kept (see `Error clear`_)
   * - B error response in the same cycle as the clear of BRESP_ERR
     - BRESP_ERR stays set (the same rule)
   * - ERR_CLEAR while CLEAR_BUSY is 1
     - taken. The bits are queued for the next handshake, which takes every event that arrived
       more than about 4 ``clk`` cycles before this write and none after it (see `Error clear`_)
   * - A STATUS bit from the main domain (IDLE from release 1.4 on, BRESP_ERR, FRAME_ERR)
       rises in the data phase of a write that clears its IRQ_ENABLE bit
     - ``irq`` is high for one ``hclk`` cycle, because it takes STATUS and IRQ_ENABLE of the
       cycle before. A controller that latches it sees an interrupt whose enable is already
       cleared
   * - ERR_CLEAR bit 3 and a refused write
     - cannot meet, since AHB carries one write a cycle. The later one decides CFG_REJECT
   * - AHB access while the main domain is in reset
     - completes in one cycle with OKAY. Reads return the ``hclk`` registers, STATUS shows
       IDLE = 1 and MAIN_RESET = 1. Writes follow the acceptance rules with IDLE = 1
   * - ``rs_last`` on a wrong beat or missing on beat 31
     - FRAME_ERR is set, the block keeps its 32 beats and is coded and written as received
   * - Two engines and the write master on the staging memories
     - never contend. Engine e writes memory 0 only at common count 8m + 2e + 1 and memory 1
       only at 8m + 2e + 2, and the write master reads the other memory in each cycle. The
       order is fixed, and an RTL assertion checks one access per memory a cycle
   * - Two blocks ready for AXI in the same cycle
     - cannot happen out of order. Bursts go in block order only
   * - B responses in consecutive cycles, both errors
     - BRESP_ERR is set and BLOCK_COUNT goes up by 2. The error is sticky, so none is lost

Resets
======

Each reset acts on its own domain alone.

``rst_n`` alone
   The main domain (dispatcher, engines, staging, AXI master and configuration copy) returns to
   reset. ``rs_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall at once with
   ``rst_n``, before the next edge, so no handshake completes while the domain is in reset.
   Blocks in flight, partly received blocks, BRESP_ERR, FRAME_ERR and the main domain's block
   count are lost. The Gray register of the count is not cleared in one step but steps back to 0
   one bit a ``clk`` cycle, clearing its highest set bit each cycle. BLOCK_COUNT therefore reads
   only counts that the count held before, falling, and reads 0 within 16 ``clk`` cycles plus
   the crossing's lag. The ``hclk`` registers keep their values. STATUS reads MAIN_RESET = 1 and
   IDLE = 1 while the main domain is in reset (after the synchronizer delay), so ``irq`` rises
   if IRQ_ENABLE bit 0 is set (from release 1.4 on). A clear that is pending stays pending, with
   CLEAR_BUSY at 1, and completes after the main domain leaves reset. If ENABLE is still 1 when
   ``rst_n`` ends, the main domain sees it high and loads its copy again.

``hresetn`` alone
   All ``hclk`` registers return to their reset values, ENABLE included. The main domain sees
   ENABLE fall, finishes every block it has accepted (the block being received is received to
   its end) with its own copy, writes them to the old BASE and stops accepting new blocks
   (``rs_ready`` low). ``irq`` is 0, ``ahb_hrdata`` is 0, ``ahb_hreadyout`` is 1 and
   ``ahb_hresp`` is 0 while ``hresetn`` is low. BLOCK_COUNT reads 0 until the synchronizer has
   passed the main domain's count again, which was not reset.

First cycle after each reset
----------------------------

``rst_n`` is released through a two-flop synchronizer, so the main domain leaves reset on the
second ``clk`` edge after ``rst_n`` rises at the port. From the first cycle after that
synchronized release ``rs_ready`` follows its rule: a beat is accepted as soon as the main domain
is enabled and the engine in turn has a credit (all credits are back to 2). Where ENABLE is
already 1, ``rs_ready`` rises within 6 ``clk`` cycles of the synchronized release, so a beat held
on the port from the first cycle is accepted then, and it is the first beat of block 0. A producer
that was cut in mid-block by ``rst_n`` must start again at a block boundary. The common slot count
is 0 in the first cycle after the synchronized release.

``hresetn`` has no synchronizer. An AHB transfer whose address phase is in the first ``hclk``
cycle after ``hresetn`` rises is taken and completes in its data phase. In that data phase the
status synchronizers have not yet passed the main domain's state, so STATUS reads IDLE = 0 and
MAIN_RESET = 0, and a configuration or enable write there is refused with CFG_REJECT. From the
next transfer on, STATUS shows the main domain's state.

Engine ports
============

``fbc_engine`` is instantiated four times with no parameter override. Every data input is
registered by one flop at the engine boundary before use, and every output comes straight from
a flop. The top also registers each signal on its side. ``rst_n`` enters the engine's own
reset synchronizer, which clears at once and releases on the second edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 16 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, from the top's reset synchronizer: asserted asynchronously,
       released on a ``clk`` edge
   * - ``in_valid``
     - in
     - 1
     - a beat for this engine is on ``in_data``
   * - ``in_data``
     - in
     - 256
     - beat, laid out as ``rs_data``
   * - ``in_last``
     - in
     - 1
     - beat 31 of a block, always the 32nd beat (the dispatcher counts beats)
   * - ``in_tile``
     - in
     - 16
     - tile number, valid with the block's first beat
   * - ``in_free``
     - out
     - 1
     - one-cycle pulse: an input slot was released (dispatcher credit +1)
   * - ``out_sync``
     - in
     - 1
     - one-cycle pulse every 8 cycles that defines engine phase 0
   * - ``out_credit``
     - in
     - 1
     - one-cycle pulse: a staging slot of this engine was freed
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a word of the block being drained
   * - ``out_data``
     - out
     - 128
     - coded word, stream bit 0 in bit 127
   * - ``out_last``
     - out
     - 1
     - last word of a block, with ``out_valid``
   * - ``out_tile``
     - out
     - 16
     - tile number of the block, valid with ``out_last``
   * - ``cfg_recip``
     - in
     - 13 (NUM_STEPS-1)
     - step reciprocal R[i] in bits 13i+12:13i, static while the engine is busy
   * - ``stat_busy``
     - out
     - 1
     - a block is anywhere in the engine (input slots, wavelet, coefficients, coder, FIFO or
       output registers)
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL

Engine boundary timing
----------------------

The cycle counts below are from the top's flop that drives or takes a signal. The delay budgets
of the boundary are in "Florissant-FBC specification", section "Timing budgets".

* ``in_valid``, ``in_data``, ``in_last`` and ``in_tile`` reach the engine's input flop one cycle
  after the top's output flop drove them. The dispatcher broadcasts ``in_data`` to every engine
  and raises only the ``in_valid`` of the engine whose block it is.
* ``out_sync`` of engine e is high in the top's flop at common count 2e + 7 (mod 8), so the
  engine's registered copy is high, and the engine is at phase 0, at common count 2e.
* After a drain at phase 6, the pair of words is on ``out_*`` at phases 7 and 0. The top takes
  them into its input flops and writes them into the staging memory at common counts 8m + 2e + 1
  (even word, memory 0) and 8m + 2e + 2 (odd word, memory 1). There is no handshake, and
  ``out_valid`` is low in every other cycle.
* ``out_credit`` is a one-cycle pulse when the write master has accepted the last W beat of a
  block from one of this engine's staging slots. The engine has 4 staging credits after reset.
* ``in_free`` is a one-cycle pulse when the wavelet has read an input slot for the last time.
  The dispatcher adds one credit for each pulse.
* ``cfg_recip`` changes only when the main domain loads its copy, which is only while every
  engine is idle.

While ``rst_n`` is low, ``in_free``, ``out_valid`` and ``stat_busy`` are 0 and the other outputs
are don't care. In the first cycle after ``rst_n`` rises, the engine takes a beat on ``in_*``
and has 2 free input slots and 4 staging credits. It starts no block period before its first
registered ``out_sync``.

Open points
===========

The design leaves open whether an error event within about 4 ``clk`` cycles before an ERR_CLEAR
write is kept or cleared, queued or not, since this depends on the phase of the two clocks. An
event after the write is never lost, so a bit that reads 1 once CLEAR_BUSY has fallen always
stands for a real event, though possibly one from just before the clear.

A write that clears ENABLE while MAIN_RESET reads 1 holds off configuration and enable writes
for 8 ``hclk`` cycles even where the main domain stays in reset and loads no copy, because the
register side cannot tell this from a reset that has just ended. Software that disables and
reconfigures at once in that state sees CFG_REJECT and must write again. The case of ``rst_n``
ending shortly before a write that clears ENABLE follows from the rules above and is not run in
any testbench.
