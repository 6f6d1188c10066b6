Interrupt on IDLE
=================

Release 1.4 makes IRQ_ENABLE bit 0 an interrupt enable for STATUS bit 0
(IDLE). The change is made in the metal layers of the release 1.3 top, with
its spare cells. Every cell keeps its master, place and orientation, fill and
decap included, and every net outside the patch keeps its wires. The engine is
not changed.

The change now stands in ``rtl/`` and ``tb/``, and the layouts are built from
them, so this folder is outside the build and CI. Its files run in a checkout
of commit 6a824b4 (the release build of release 1.4 used commit be45f83), in
which ``rtl/``, ``tb/``, the constraints, the flow and the two sign-off
configurations are release 1.3's, and the Makefile includes ``eco.mk``. This
folder holds the change:

======================== ==========================================================
File                     Content
======================== ==========================================================
``rtl.patch``            RTL change of ``fbc_ahb_regs``
``tb.patch``             bench change of ``fbc_top_tb``
``fbc_top.json``         design file of the change, naming the patched copies
``patch.tcl``            netlist patch, its taps and gates on spare kinds
``apply.tcl``            applies the patch to the base's final database
``route.tcl``            routes the patch's nets alone
``splice.py``            splices their wiring into the patched DEF
``final.tcl``            final database, checks and the patch's paths
``patch_picture.tcl``    picture of the patch region
``settings.mk``          base digests and routing layers
``eco.mk``               make targets
======================== ==========================================================

The sign-off configuration is ``signoff/fbc_top_idle_irq.toml``.

RTL change
----------

``irq_enable`` widens from bits 3:1 to 3:0. A write to IRQ_ENABLE loads
HWDATA bits 3:0, the register reads back in bits 3:0, and ``irq`` takes the
term IDLE AND bit 0, where IDLE is ``idle_status``, the value that a STATUS
read returns. Bit 0 is cleared by ``hresetn`` like bits 3:1.

Netlist patch
-------------

The patch is taken from the synthesis of the patched RTL. There, bit 0 gets
an AO33 for its next state, as bits 3:1 have, and ``irq`` gets an AO32 with
the new term. The spares hold no AO33 or AO32, so the same functions are
mapped onto the spare kinds:

=============== ======= =====================================================================
Gate            Kind    Function
=============== ======= =====================================================================
``enable_bit``  SDFHx1  bit 0, an ``hclk`` spare register (keeps SI, SE and CLK)
``enable_q``    INVx2   bit 0 from the register's QN
``enable_hold`` AO22x1  write enable AND HWDATA[0], OR not write enable AND bit 0
``enable_next`` AND2x2  clears the bit while ``hresetn`` is low
``irq_terms``   OA21x2  (NOT bit 0 OR NOT IDLE) AND the inverted terms of bits 3:1
``address_n``   INVx2   inverted IRQ_ENABLE address decode
``read_bit``    NOR2x1  bit 0 at the IRQ_ENABLE address
``read_data``   AO21x1  read strobe AND that, OR the old HRDATA[0]
=============== ======= =====================================================================

The OA21 feeds the NOR2 that already gates ``irq`` with the reset, and the
AO21 feeds the output buffer of ``ahb_hrdata[0]``. Both take over one input
pin of the base netlist.

The script finds the nets it taps by query, from the registers and ports that
the RTL names, and stops where the structure is not the one described here:

* the write enable and its complement: pins B2 and A2 of the AO33 that makes
  the next state of each of bits 3:1, the same nets for all three;
* ``hresetn``: pin A1 of those AO33s (two buffered nets, the nearer is taken);
* HWDATA[0]: the output of the input buffer of ``ahb_hwdata[0]``;
* IDLE, inverted: the AND2 of the QN outputs of the idle synchronizer's last
  stage and the reset synchronizer's last stage;
* the interrupt terms of bits 3:1, inverted: the OA332 ahead of ``irq``'s NOR2;
* HRDATA[0]: the input of the output buffer of ``ahb_hrdata[0]``, an OA33
  whose A1 to A3 are the read strobe;
* the IRQ_ENABLE address decode: the input of the write enable's AND2 whose
  cone reaches the ``data_index`` registers.

Each gate takes the free spare of its kind with the least summed distance to
the cells that it joins. The register takes the ``hclk`` spare register
nearest IRQ_ENABLE's other bits. All eight spares come from cluster c05.

Routing
-------

The router moves neighbours and clock trunks on a routed design whatever
their wire type. The patch's nets are therefore routed in a separate session
of the layout tool that reads the patched DEF, turns every other net (clocks
and supplies included) into a special net whose wire shapes become special
wires, and routes only the patch's nets, on M2 to M4, with the noise cures
held off. The special boxes of nets under a non-default rule (the clock
trunks) are widened in that session by the rule's extra spacing, so the new
wires keep the double spacing to the trunks. The routed entries of the
patch's nets then replace theirs in the patched DEF, and every other line of
the DEF stays as it was.

A net whose pins change is routed again in full, so the tapped nets lose
their old wires. Two of them (HWDATA[0] and the spare register's QN, which
also carries its scan chain) had a wire on M5, which goes.

Checks
------

* ``[frozen]``: ports, clock tree, base layers, pins, pin order and outline
  are held to the base's final database, and the wires, vias and fill on M1
  to M9 too, except on the patch's nets and the tie nets that lose loads.
* Equivalence and RTL checks prove the changed layout against the synthesis
  and the RTL of the patched copy.
* The final stage checks placement, the grid, antennas and the router's
  rules on the spliced layout, and reports the paths through the patch at
  SS and FF.

Making it
---------

Run ``make idle-irq`` for the changed layout. The build checks the DEF
digests of the base engine and top against ``settings.mk`` first, and stops
on a mismatch.

``make idle-irq-patch-picture`` draws the patch region, the wiring of the
patch's nets alone over the placed cells (decap hidden), framed by their pins,
into ``runs/fbc_top_idle_irq_patch.png``.
