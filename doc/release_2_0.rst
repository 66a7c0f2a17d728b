.. ============================================================================
.. release_2_0.rst  Release 2.0 plan
.. ============================================================================

===========================
Kirton-RCE release 2.0 plan
===========================

1 Design
========

Release 2.0 is the block's next full layout. It has the function of release
1.2 (interrupt coalescing, *Kirton-RCE interface specification*, section
8.5) in the RTL, and is built again from synthesis to GDS with the die,
core, ports and pin shapes of release 1.1. It adds spare cells for
metal-only changes, a build that repeats exactly, and a second pass on the
``clk_core`` tree. It is released only at SIGNOFF PASS at ``--release``.

2 Coalescing in the RTL
=======================

``rce_irq_coalesce`` is a unit of the fabric domain, instantiated by
``rce_ahb_slave``. It holds IRQ_THRESHOLD (5 bits), IRQ_HOLDOFF (12 bits) and
the wait count (12 bits), and gives ``due`` to the ``irq`` register. No port
is added, and every new register is clocked by ``clk_fabric`` through the
unit's two clock gates, so no crossing is added. ``ID[15:8]`` reads 8'h02. The
testbench adds the coalescing run, which the released runs ``reset_fabric``
and ``registers`` take with seeds 2 and 1.

3 Spare cells
=============

3.1 Groups
----------

Each group holds the cells of Table 1, named ``spare_<g>_<kind><n>``. The
gates are RVT and ``dont_touch``. Their inputs are tied low by the group's
own TIELO cell, except the flops' ``SE``, ``SI`` and ``D``, which share the
same tie. The group has one TIEHI as well, for a change that needs a high
input. Outputs are left unconnected.

.. table:: Table 1. Cells of one spare group

   ====================  =====  =================================================
   Cell                  Count  Use
   ====================  =====  =================================================
   NAND2x1, NOR2x1       2, 2   general logic
   INVx1                 2      inversion, polarity fixes
   AND2x2, OR2x2         1, 1   enables, masks
   AOI21x1, OAI21x1      1, 1   mux-like terms
   XOR2x1                1      parity, compare
   BUFx4f                1      a weak net's driver
   SDFHx1 (the design's  2      a register; ``CLK`` on the domain's tree,
   flop master)                 ``D``, ``SI`` and ``SE`` tied low
   TIELOx1, TIEHIx1      1, 1   ties of the group
   ====================  =====  =================================================

3.2 Places
----------

Groups stand on a diamond lattice, 40 um apart in x on rows 20 um apart,
every second row offset by 20 um. Every point of the core then lies within
20 um (x plus y) of a lattice point. A point inside a macro with its halo,
or within 4 um of the monitor's keep-out, is dropped. After global placement
every logic cell farther than 20 um from the kept points adds a group at the
cell, until none is left, so that channels between macros get their groups
where their logic is. The groups are placed at their points after global
placement and legalized with every other cell by the detailed placer. A
script fails the flow if any logic cell of the final layout lies more than
25 um (x plus y) from a group's centre, or any spare cell is inside the
keep-out.

3.3 Clocks and scan
-------------------

A group's flops join ``clk_fabric`` when most registers within 25 um of the
group are ``clk_fabric`` registers, and ``clk_core`` otherwise. Their
``CLK`` pins are connected to the domain's port net before the tree stage,
so that the tree builder takes them as free registers. The flops are not
``dont_touch``, because the tree builder must move their clock pins. They
are in no scan chain. The stitch stage leaves ``spare_*`` out of its chains
and of its check for unstitched flops, and its report gives their count.

3.4 Hand-off
------------

The final stage writes the spare-cell map (instance, cell, x, y, group) as a
hand-off view. The integration notes say how a metal-only change uses it.

4 Reproducible build
====================

Release 1.1 did not rebuild exactly. From equal input the detailed placer's
mirroring pass after the tree flipped 18,629, 18,630 and 18,631 cells in
three builds. A script writes each stage's database as DEF, drops the date
lines and writes one checksum a stage into the build, so that two builds
can be compared stage by stage and the first difference named. Two builds
of the new RTL at ``THREADS=8`` are compared this way, the stage and step
that differ first are found, and the cause is removed in the flow. The
comparison must also fail once on two builds that differ.

5 The ``clk_core`` tree
=======================

5.1 Cloned gates
----------------

A clock gate whose registers lie nearer to more than one trunk end is split
by the trunk end's tile: each tile that holds at least
``CORE_CLONE_SINKS`` of its registers gets its own copy of the gate (same
cell, ``ENA`` and ``SE`` on the same nets), placed at the centre of those
registers and driven by that tile's trunk end. Registers of smaller parts
stay with the nearest copy. The completion FIFO word gates (192 registers
over 140 by 40 um) and the memory port queue gates (332 registers over 35 by
110 um) are the main cases. Each copy then serves a group no wider than a
tile, and its middle buffers lie within about 30 um of it. The enable net's
fanout rises by the number of copies, and timing repair after the tree sees
it.

5.2 Balance on extracted parasitics
-----------------------------------

After detailed routing and extraction at SS, a scripted stage reads each
branch's mean register arrival at SS. The aim is the latest register branch
mean. A branch more than ``BALANCE_TOLERANCE`` early takes a larger leaf or
middle buffer, or a delay cell at its middle or leaf input, and only the
nets that these cells touch are routed again. Hold at FF is then repaired
by the existing hold ECO, which follows this stage. The record gives the
tree stage's aim and every branch mean before and after the balance.

6 Targets
=========

Release 2.0 keeps every target that release 1.1 met, and adds those of
Table 2.

.. table:: Table 2. Targets of release 2.0

   =====================================  ==================================
   Target                                 Bound
   =====================================  ==================================
   ``signoff`` at ``--release``           SIGNOFF PASS, pending list empty
   Setup at SS                            >= +52.5 ps
   Hold                                   >= +5 ps at FF, >= 0 at SS and TT
   Routed logic cells, spares apart       <= 55,500
   ``power_mw``                           <= 87.45 (goal)
   ``clk_core`` insertion at SS           <= 330 ps; never above 354.1 ps
   ``clk_core`` register skew at SS       <= 40 ps; never above 42.6 ps
   Hold buffers                           <= 2,000; never above 2,097
   Spare groups                           every logic cell within 25 um
   Abstract                               SIZE and PINs equal to 1.1's
   Two builds                             equal at every stage, equal GDS
   =====================================  ==================================
