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
gates and ties are RVT and ``dont_touch``. The gates' 23 inputs are tied low
by three TIELO cells of the group, and the flops' ``D``, ``SI`` and ``SE`` by
a fourth, so that no tie drives more than ``TIE_FANOUT`` (8) pins. The group
has one TIEHI as well, for a change that needs a high input. Outputs are
left unconnected. The flops take the design's own scan flop,
SDFHx1_ASAP7_75t_L, so that a used spare has the clock-to-output of its
neighbours.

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
   SDFHx1 (LVT)          2      a register; ``CLK`` on the domain's tree,
                                ``D``, ``SI`` and ``SE`` tied low
   TIELOx1, TIEHIx1      4, 1   ties of the group
   ====================  =====  =================================================

3.2 Places
----------

Groups start on a lattice of rows 20 um apart from the core's south-west
corner, with points 40 um apart along a row and every second row offset by
20 um. Every point of the core lies within 20 um (x plus y) of a lattice
point. A point whose group would overlap a macro with its halo, or come
within 4 um of the monitor's keep-out, is dropped. After global placement,
the first logic cell in a sweep from west to east that lies more than 20 um
from every group adds a group at the centre of the uncovered cells within
20 um of it, until none is left. The place beside each SRAM clock pin where
the tree stage puts its clock tap and delay buffers counts as a logic cell
here, because those cells come later. The groups are placed at their points
after global placement and legalized with every other cell by the detailed
placer. ``make check-spares`` fails if any logic cell lies more than 25 um
(x plus y) from a group's centre, if a spare cell lies in the keep-out or a
macro, or if a group is incomplete or wired otherwise than above. It runs on
the stitched database in CI and on the final database in ``make signoff``.

3.3 Clocks and scan
-------------------

A group's flops join ``clk_fabric`` when ``clk_fabric`` registers make up at
least a quarter of the registers within 25 um of the group, and ``clk_core``
otherwise. The fabric's registers lie among ``clk_core`` logic in the south
of the core and never make up half of a group's neighbours, so a majority
rule gave no fabric spares. Their ``CLK`` pins are connected to the domain's
port net before the tree stage, so that the tree builder takes them as free
registers. The flops are not ``dont_touch``, because the tree builder must
move their clock pins. They are in no scan chain. The stitch stage leaves
``spare_*`` out of its chains and of its check for unstitched flops, and its
report gives their count. The scan shift simulation leaves them out of its
count of scan flops. The layout report counts spare cells apart and gives
the spare flops' clock arrivals apart from the registers' skew and latency.

3.4 Hand-off
------------

The hand-off writes the spare-cell map (instance, cell, x, y, group, and
the clock port at the root of each flop's tree), and its check compares
every row with the database. The integration notes say how a metal-only
change uses it.

4 Reproducible build
====================

Release 1.1 did not rebuild exactly. From equal input the detailed placer's
mirroring pass after the tree flipped 18,629, 18,630 and 18,631 cells in
three builds. ``make stage-checksums`` writes each stage's database as DEF,
with a dump of what DEF leaves out (each instance's master, orientation,
status and ``dont_touch``, each net's type, ``dont_touch`` and rule, and the
global-route guides), and writes one checksum a stage and a part into the
build. ``make compare-builds`` names the first stage and part where two
builds differ. On release 1.2's two release runs, whose rebuilt release 1.1
databases differed, it passed synthesis to stitch and named the tree stage's
COMPONENTS.

The mirroring pass (``optimize_mirroring``) visits nets in the order of an
unordered map keyed by the nets' addresses, sorted by wire length with an
unstable sort. After the tree stage's multi-threaded steps, the addresses of
nets made in that session follow the threads' timing, and with them the
order in which equal-length nets are visited and a few flips. The pass now
runs in a session of its own on the saved database (``flow/mirror.tcl``),
after placement and after the tree stage, where the memory layout follows
the database alone. Each of those stages also saves its database before the
pass (``5_place_legal.odb``, ``7_cts_repair.odb``), so that the checksums
tell the pass from the rest of the stage. The cost is one session of about
20 s at each place, and the pass gains the same 1.1% of wire length as
before. ``THREADS`` is in every stage key, so a build at another thread
count redoes every stage.

5 The ``clk_core`` tree
=======================

5.1 Cloned gates
----------------

The stitch stage, before it forms the chains, copies each ``clk_core`` clock
gate whose registers span more than 120 um (x plus y of their bounding box)
once for each trunk-end tile that holds at least 24 of them (one full leaf).
Each copy has the gate's cell, with ``CLK``, ``ENA`` and ``SE`` on the same
nets, and stands at the centre of its registers. Registers of tiles with
fewer follow the nearest copy. The tiles are those of the tree's sixteen
trunk ends, found from the same sink centre as in the tree stage. Because
the copies exist before stitching, the chains keep each copy's flops
together, as they keep each gate's. At the tree stage each copy is placed
at the centre of its registers and driven by its nearest trunk end like any
gate.

The completion FIFO word gates (192 registers over about 190 um) and the
scheduler's record gate are copied, 45 copies in all. The memory port queue
gates and the scheduler's allocation gate stay whole (``CORE_CLONE_KEEP``),
because their enables bind. Copies of the queue gates took the enable paths
from ``mem_wr_ready`` from +57.5 ps to +5.9 ps at SS at the tree stage (run
d1 before that setting), and the allocation gate ends release 1.1's worst
setup path, whose enable driver lies 69 um from the gate. At the tree stage
on placement parasitics, the balance aim (latest register branch mean, with
the 5% late derate) fell from 372.4 ps without copies to 353.4 ps with them.

5.2 Balance on extracted parasitics
-----------------------------------

A stage between detailed routing and the hold ECO (``flow/balance.tcl``)
reads each branch's mean register arrival at SS on the flow's extraction of
the routed block, without derate. Its aim is the latest register branch
mean. For up to three rounds, each middle buffer or leaf more than 10 ps
from the aim takes the size of a list of buffers that brings the mean of
its registers nearest the aim, timed on the extracted wires. A branch still
more than 10 ps early then takes up to two delay buffers at its middle or
leaf inputs. No register may be planned later than release 1.1's insertion
(354.1 ps) less 5 ps, and a clock moves only as far as leaves hold at SS and
FF at its capture pins (later clock) or at the pins that it launches to
(earlier clock). The stage locks every other cell while it legalizes, routes
only the nets of the cells that it changed (and those split on a pin shape),
extracts again and reads the tree again. It fails if the insertion came out
more than 1 ps above the larger of its start and its limit, and writes the
aim, the figures before and after and every branch mean to its report.

The hold ECO that follows repairs what the balance left under its own
margins. The first run (d1b), with the limit at the run's own insertion and
10 ps of hold kept, changed 197 cells and left the skew at 45.4 ps: the
latest register sat on one branch 8 ps past the next, and the memory port
queue registers, which hold by 15 ps at FF, refused 2,023 delays.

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
