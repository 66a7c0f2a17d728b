.. ============================================================================
.. eco_coalescing.rst  Release 1.2 ECO plan, interrupt coalescing
.. ============================================================================

=============================================
Kirton-RCE release 1.2: interrupt coalescing
=============================================

Release 2.0 carries interrupt coalescing in the RTL, as the unit
``rce_irq_coalesce``, and its build applies no patch. This document stays as
release 1.2's plan. The ECO's patches and scripts are kept at commit 7ee18da.

1 Design
========

Release 1.2 adds coalescing to the completion interrupt, so that firmware can
take several completion records per interrupt. The function is given in
*Kirton-RCE interface specification*, section 8.5: ``irq`` is raised when
CPL_COUNT reaches IRQ_THRESHOLD (``CTRL[12:8]``) or when IRQ_HOLDOFF (offset
0x054) ``clk_fabric`` cycles have passed since CPL_VALID rose or since the
last pop, whichever is later. With both
fields at 0, ``irq`` is that of release 1.1.

Release 1.1 is signed off and stays as released. The change is made as an
ECO on its routed database, so that no cell of 1.1 moves and only the nets
that the change touches are routed again. The RTL and testbench of 1.1 are
frozen, and the change to them is held as patches that the build applies to
a copy. No port is added or removed, and every new register is in the
``clk_fabric`` domain, so no crossing is added.

2 Function
==========

2.1 RTL change
--------------

The patched ``rce_ahb_slave`` maps offset 0x054 (register index 21) and
instantiates a new unit, ``rce_irq_coalesce``, which holds the new state:

.. table:: Table 1. New registers

   ======================  =====  ============================================
   Register                Bits   Clock
   ======================  =====  ============================================
   ``threshold``           5      gated, enable: CTRL write, IRQ_HOLDOFF
                                  write or fabric reset
   ``holdoff``             12     same gate as ``threshold``
   ``wait_count``          12     gated, enable: CPL_VALID or fabric reset
   ======================  =====  ============================================

The wait count is cleared by a fabric reset or by an OKAY ``CPL_POP`` write
at the end of its address phase, and otherwise rises by one up to 4,095. Its
clock stops while the completion FIFO is empty. The FIFO empties only by a
pop, which clears the count at the same edge, or by a reset of both domains,
which clears it through the fabric reset at the edge at which the read side
empties, so the count is 0 whenever CPL_VALID is 0. The unit gives one
combinational output, ``due`` = (CPL_COUNT >= ``threshold``) or
(``wait_count`` >= ``holdoff``), and the existing ``irq`` register takes
IRQ_ENABLE and CPL_VALID and ``due``.

2.2 Changes at existing registers
---------------------------------

The synthesized netlist keeps register names but not the names of the logic
between them, so the ECO changes the next state of existing registers at
their D pins. Each new next state is written as a function of the old one,
of ports and of register outputs, as listed in Table 2. The signals are:

* *access*: ``ahb_hsel`` and ``ahb_htrans[1]`` and ``ahb_hready`` and
  ``ahb_hreadyout`` and not the fabric reset;
* *hit*: *access* and ``ahb_haddr`` = 0x054 and ``ahb_hsize`` = 3'b010;
* *answer*: *hit* and not ``push_wait``, since the slave's response logic
  tests the push wait ahead of the address phase;
* *busy*: ``write_phase`` or ``desc_push``, the terms of release 1.1's held
  read;
* *load(r)*: ``ahb_hrdata`` loads the register *r* in this cycle, either as a
  held read (``read_wait`` and ``read_register`` = *r*) or as a read without
  wait state (*access*, a read, address *r*, a word access, not *busy*);
* *pop*: *access* and a write to 0x050 by a word access while CPL_VALID is 1.

In release 1.1 every access to 0x054 was answered with ERROR, so under *hit*
the old next state is that of an ERROR; a held read never named register 21;
and a read of register 21 loaded 0.

.. table:: Table 2. New next states

   =====================  =====================================================
   Register               New next state
   =====================  =====================================================
   ``ahb_hreadyout``      *answer* ? not (read and *busy*) : old
   ``ahb_hresp``          *answer* ? 0 : old
   ``write_pending``      *hit* ? write : old
   ``write_phase``        *hit* ? write : old
   ``read_wait``          *hit* ? (read and *busy*) : old
   ``ahb_hrdata[11:0]``   old, or ``holdoff`` under *load(21)*
   ``ahb_hrdata[12:8]``   old, or ``threshold`` under *load(1)*
   ``ahb_hrdata[8]``      old and not *load(0)* (version 8'h01 to 8'h02)
   ``ahb_hrdata[9]``      old or *load(0)*
   ``irq``                old and ``due``
   =====================  =====================================================

The equivalence check compares next states from any register values, the
unreachable ones included, so each row follows the priority of the patched
RTL and not only its reachable states. That is why ``ahb_hreadyout`` and
``ahb_hresp`` take *answer*, and why *load(r)* takes ``read_register`` when
``read_wait`` is 1 whatever the address phase holds. The address registers
(``read_register``, and the write target, which synthesis merges with it)
load the address of every cycle, error or not, and already hold all five
bits, so register 21 needs no change there. CPL_COUNT and CPL_VALID are taken from the completion FIFO's
read-side registers (``rd_count``, ``rd_empty_held``) and the read-side reset
(``cpl_rd_rst``).

2.3 Cone
--------

The ECO's logic is one small module, ``eco1_cone``. It instantiates the
patched ``rce_irq_coalesce`` as written in the patched RTL, and forms Table 2
from the old next states and the register outputs. It is synthesized with
the flow's Yosys and ABC settings and the same cell libraries, and its cells
are added to the database under names that begin with ``eco1_``. The new
registers keep the names that synthesis of the patched RTL gives them. The
equivalence check compares the final netlist with a synthesis of the whole
patched RTL, register by register, so it proves Table 2 and the cone
together.

3 Physical plan
===============

3.1 Start
---------

The start is the routed, filled database of release 1.1 as ``make signoff``
rebuilds it. Every instance of it is fixed during the ECO. The AHB-Lite
slave's registers sit in the south of the block, between x = 75 um and 154 um
and y = 3 um and 24 um, most of them near (89, 21) um.

3.2 Placement
-------------

Each new cell is first put at the centre of the existing pins that it
connects to, leaving out the clock, reset and ``scan_en`` nets. A cell that
connects only to new cells is then put at the centre of those already
placed, so that the second clock buffer of a gate sits among its
flip-flops and the first between the gate and the second. A cell still
without a place goes to the slave's clock gate.
The filler cells in a window around the new cells are removed, the new cells
are legalized into the freed sites with every other cell fixed, and the rows
are filled again. The only start cells that leave are those fillers, and the
sign-off configuration names them as the one exception of the frozen
placement.

3.3 Clocks and scan
-------------------

The two new clock gates take their clock from the ``clk_fabric`` leaf net
that feeds the slave's existing gates, and their test enable from the same
``scan_en`` net as those gates, so that they are open in shift mode. Each
gate drives its 17 or 12 flip-flops through two levels of BUFx12 clock
buffers, as the tree builder built behind every other ``clk_fabric`` gate,
so that the new flip-flops are clocked within the 166 to 195 ps at SS of
the domain's other flip-flops. A gate that drove its flip-flops directly
clocked them at about 125 ps, which widened the domain's skew from 29 to
72 ps and needed hold buffers on the paths that they launch. The new flip-flops are
scan flops of the same cell as the slave's, with the ``scan_en`` net of
their chain neighbour on SE. They are stitched into the ``clk_fabric`` chain
(chain 15, 653 flops in 1.1) in one run ordered by location, between two
consecutive flops of that chain next to the ECO region, which breaks one
scan net and gives 682 flops, still shorter than the ``clk_core`` chains of
780 and 781. ``clk_fabric`` insertion and skew, and the skew at the AHB-Lite
port registers, are reported before and after the ECO. The scan
shift simulation runs on the ECO netlist with the new chain lengths.

3.4 Routing and timing
----------------------

Only the nets that the ECO creates or reconnects lose their wires and are
routed again. They are found by query as every net that gains or loses a
pin: the new nets, the old D-pin nets that the cone now reads, the nets of
the input buffers and registers that gain a load, the clock leaf net, the
``scan_en`` nets and the scan net that the stitch breaks. The global router runs in its
incremental mode and the detailed router routes those nets alone. Hold on
the new paths is repaired with buffers of the flow's hold cell, placed and
routed the same way, and timing is checked on extracted parasitics at SS, TT
and FF in both modes.

Hold is repaired on the paths that the new flip-flops launch and on those
that they capture, scan hops included, with ``scan_en`` free.

The router may lay a net in the track next to a ``clk_core`` tree wire,
which adds coupling capacitance to that branch and delays its flip-flops.
The six new clock nets are routed from the start with a non-default rule
of double spacing on M2 to M7, so that a free track separates them from
every other wire. The hold stage reads the extraction of the first route
and sums, for each net of the ``clk_core`` tree, the coupling from every
net that the ECO routed, old or new. It lists each routed net that adds
0.1 fF or more to a tree net taking 0.5 fF or more in all. The list is a
report. Routing those nets again with the same rule, and routing every new
net with it, were tried and did not converge in the detailed router.

3.5 Limits of the ECO
---------------------

.. table:: Table 3. ECO size limits

   =====================================  =======================
   Figure                                 Limit
   =====================================  =======================
   Cells moved                            0
   Cells resized                          50 (the ECO resizes none)
   Nets routed again                      2% of 54,911 signal nets
   Cells added, fill aside                500
   Setup slack at SS                      +52.5 ps
   Hold slack at FF / SS and TT           +5 ps / 0
   ``clk_core`` insertion and skew        within 2 ps of 1.1
   ``power_mw``                           87.40
   =====================================  =======================

3.6 Tests
---------

The testbench patch adds the run ``coalesce``, which scoreboards ``irq``
cycle by cycle against section 8.5 and covers thresholds 0, 1, 16 and above
16, hold-offs 0, 1 and 4,095 with a record held past saturation, a pop during
a wait, records arriving while ``irq`` is high, IRQ_ENABLE dropped and raised,
a fabric reset in the middle of a wait, a core reset whose ABANDONED records
arrive during a wait, and an access to IRQ_HOLDOFF in the first cycle after a
fabric reset. The released checks that the change alters (ID version, CTRL
read-back, 0x054 no longer unmapped) are updated.

