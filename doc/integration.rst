.. ============================================================================
.. integration.rst  Kirton-RCE chip integration notes
.. ============================================================================

==================================
Kirton-RCE chip integration notes
==================================

1 Design
========

``kirton_rce`` is one flat ASAP7 block, 214.596 x 126.360 um, with two
clocks, two asynchronous resets, one supply pair (VDD at 0.70 V and VSS)
and 16 scan chains. Its layout, netlist and timing views show the shapes and
arcs, but not the rules that the chip must keep around them. This document
gives those rules: the arrangement of the engines, pins, supply feed points,
the keep-out, clocks, resets, scan, port budgets and the technology used.

Figures come from run signoff of release 1.1 (commit ed55767), the last
full layout of the block, unless another run is named. Coordinates are in
um from the die's south-west corner. Figures marked as estimates rest on the
typical-only SRAM models (section 11).

2 Arrangement in the chip
=========================

The controller holds four engines, one for each pair of DDR5 channels
(*Kirton-RCE implementation specification*, section 1). Each engine is a
separate instance of the same block, with its own memory port, lookup and
retarget ports, AHB-Lite slave with its 4 KiB register window, ``irq``,
resets and scan chains. The block has no signal that joins one engine to
another.

Each engine checks descriptor conflicts among its own tracker entries only
(*Kirton-RCE interface specification*, section 9.2), so firmware must never
have one frame in motion on two engines at once. The ``ID`` register reads
the same on every engine, so firmware tells the engines apart by their
place in the AHB-Lite address map.

3 Pins
======

Every signal pin lies on the die edge. The memory port faces east, the
lookup and retarget ports face west, and AHB-Lite, clocks, resets and scan
face south. The north edge has no pin. Table 1 lists the pins by edge and
layer, as placed in run signoff.

.. table:: Table 1. Signal pins by edge and layer, run signoff

   =====  ============================  ====  ==========  ===============
   Edge   Ports                         Pins  Layers      Span um
   =====  ============================  ====  ==========  ===============
   West   ``lk_*`` (lookup)             79    M4 23,      y 40.0 to 80.0
                                              M6 56
   West   ``rt_*`` (retarget)           113   M4 57,      y 81.0 to 124.2
                                              M6 56
   East   ``mem_*`` (memory port)       700   M4 65,      y 2.2 to 124.2
                                              M6 635
   South  ``scan_in``, ``scan_out``     32    M5 18,      x 10.8 to 203.8,
                                              M7 14       in pairs, Table 2
   South  ``ahb_*``                     86    M5 52,      x 12.3 to 196.0
                                              M7 34
   South  ``clk_fabric``                1     M5          x 90.972
   South  ``rst_fabric_n``              1     M5          x 123.756
   South  ``irq``                       1     M5          x 197.580
   South  ``clk_core``                  1     M5          x 104.508
   South  ``rst_core_n``                1     M7          x 200.720
   South  ``scan_en``                   1     M7          x 202.256
   =====  ============================  ====  ==========  ===============

The floorplan stage places the pins of each group in list order from the
low end of its span, spread evenly over every second track. On the south
edge each scan chain's pair of pins sits below the stripe of flip-flops
that the chain covers, ``scan_in[i]`` at its west end and ``scan_out[i]``
at its east end, with the AHB-Lite and reset pins shared out between the
pairs. The two clock pins then move to the free slot nearest the point under
the centre of their own sinks, where the root of each tree stands, and the
slots that they leave stay empty. Release 1.1 moved ``clk_core`` from x
199.116 and ``clk_fabric`` from x 122.220 to their places in Table 1; no
other pin moved. Table 2 gives each pair's place.

.. table:: Table 2. Scan pin pairs on the south edge, x in um

   =====  =============  ==============  =====  =============  ==============
   Chain  ``scan_in``    ``scan_out``    Chain  ``scan_in``    ``scan_out``
   =====  =============  ==============  =====  =============  ==============
   0      10.764         20.172          8      119.056        130.064
   1      21.708         32.748          9      131.628        142.608
   2      34.284         45.324          10     144.204        155.152
   3      46.860         57.872          11     156.688        166.160
   4      59.408         68.844          12     167.724        178.704
   5      70.380         81.420          13     180.300        191.248
   6      82.956         93.968          14     192.876        203.820
   7      108.048        117.516         15     95.504         106.512
   =====  =============  ==============  =====  =============  ==============

Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_fabric``. On the east
edge each 72-bit word of ``mem_rd_rsp_data`` stands beside the same word of
``mem_wr_data``, and the control, tag and address pins lie below them. The
frame buffer macros block M4 along most of the east edge, so the memory
port uses M4 only below them (49 pins under y = 9.1) and in the 1 um gaps
between them (16 pins), and M6 elsewhere.

4 Supply feed points
====================

Supply enters the block only at M7 feed points, which are block pins of
VDD and VSS. The kit has no bump cell, so each feed point is a bump-sized
square of nine 0.544 um M7 bars, 10.144 um on each side. The squares form a
checkerboard: each net repeats every 40 um along both axes (39.6 or 40.8 um
across, where the squares snap to the M7 strap grid), half a pitch from the
other net. Table 3 summarizes them. The map of every square is given in
*Kirton-RCE IR drop and power report*, section 4.

.. table:: Table 3. Feed points, run signoff

   ====  ===========  ===============  ==========================
   Rail  Feed points  Centres x um     Centres y um
   ====  ===========  ===============  ==========================
   VDD   32           7.6 to 206.8     13.2 to 113.2, every 40 um
                                       in each column
   VSS   33           7.6 to 206.8     13.2 to 113.2, every 40 um
                                       in each column
   ====  ===========  ===============  ==========================

The chip's bump cells, or its own supply stack from M8 down through V7, must
land on these squares, each on a square of its own net. Every square must
be fed. The static drop of the block (VDD 9.83 mV, VSS 8.79 mV,
estimates) was solved with every square held at the ideal supply, so the
drop in the bumps, the package and the chip's grid above M7 adds to it.
*Kirton-RCE implementation specification*, section 9 holds the block's own
drop to 3% (21 mV) on each rail. The block draws 87.3 mW at the workload at
TT (estimate), about 125 mA.

One VDD lattice place at (127.6, 53.2) is left out, because its square
would fall on the keep-out.

5 Keep-out
==========

The block reserves a box of 14 x 14 um for the chip's process and
temperature monitor, centred 60% across and 40% up, at 121.770 to 135.770
um across and 43.470 to 57.470 um up. The block places no cell and draws no
wire or supply shape inside it. The database holds a placement blockage and
a routing obstruction on every layer from M1 to M7 over the box, and rows
stop 2 um short of it. The power grid rings the box on M5 and M6 (VSS
inside, VDD outside), 0.6 um from its edge.

The chip places the monitor inside the box. Its connections must come from
M8 or above, down through the box, because the block's wiring surrounds the
box on every layer up to M7. The floorplan check in CI verifies the size,
place and obstructions of the box, and that nothing lies inside it, on the
trial placement that CI makes.

6 Clocks
========

Both clocks are inputs of the block, which has no clock generator of its
own. ``clk_core`` clocks the memory, lookup and retarget ports, so it must
be the clock of the memory fabric and the remap pipeline at those ports.
``clk_fabric`` clocks the AHB-Lite slave and ``irq``, so it must be the
clock of the AHB-Lite interconnect. The two are asynchronous to each other,
and both must run whenever either reset is asserted (*Kirton-RCE interface
specification*, section 3.1). Table 4 lists the clocks with their insertion
delays.

.. table:: Table 4. Clocks, release 1.1 run signoff

   ==============  ===============  ===========  ===================  =================
   Clock           Functional       Scan shift   Mean arrival at      Latency range and
                                                 registers SS/TT/FF   skew, SS
   ==============  ===============  ===========  ===================  =================
   ``clk_core``    850 MHz          100 MHz      324 / 242 / 197 ps   311.6 to 354.1 ps,
                   (1.176 ns)       (10 ns)                           skew 42.6 ps
   ``clk_fabric``  250 MHz          100 MHz      177 / 128 / 100 ps   166.4 to 194.9 ps,
                   (4.0 ns)         (10 ns)                           skew 28.5 ps
   ==============  ===============  ===========  ===================  =================

The port budgets of section 9 count from the mean arrival of the clock at
the block's registers, not from the clock pin. The chip's clock tree must
therefore treat each clock pin as a sink with the insertion delay of Table
4. The SRAM clock pins of ``clk_core`` are clocked 45.6 ps before the
registers' mean at SS on purpose (implementation specification, section
7.2). The port registers of release 1.1 sit within 16.5 ps of the mean
arrival,
against 58.8 ps (5% of the ``clk_core`` period) allowed by ``signoff``.

7 Resets
========

Each reset is active low and asynchronous, and reaches only the two-stage
synchronizer of its own domain. Table 5 gives the minimum lengths of
*Kirton-RCE interface specification*, section 3. Both figures of each reset
must hold.

.. table:: Table 5. Resets

   ================  ===============  ==================================  ============================
   Port              Synchronized in  Minimum low time                    Ready after release
   ================  ===============  ==================================  ============================
   ``rst_core_n``    ``clk_core``     4,224 ``clk_core`` cycles and       ``lk_req_ready`` and the
                                      1,243 ``clk_fabric`` cycles         response readies from edge
                                                                          *q* + 3 of ``clk_core``
   ``rst_fabric_n``  ``clk_fabric``   8 ``clk_fabric`` cycles and 16      ``ahb_hreadyout`` from edge
                                      ``clk_core`` cycles                 *q* + 3 of ``clk_fabric``
   ================  ===============  ==================================  ============================

The resets are applied either alone or together. Together means that both
are low at once for at least 8 ``clk_fabric`` cycles and 16 ``clk_core``
cycles before ``rst_core_n`` rises, ``rst_core_n`` is held for at least its
minimum length, and ``rst_fabric_n`` is released no earlier than 8
``clk_fabric`` cycles after ``rst_core_n`` rises. Alone means that each is
asserted at least 8 ``clk_fabric`` cycles and 16 ``clk_core`` cycles after the
other is released. Power-up requires a reset of both domains.

A core reset alone runs a drain before the core logic is reset, because the
memory fabric and the remap pipeline are not reset with the block and may
still owe it responses. During the drain the block keeps every response
ready high and answers the lookups already accepted, for at most
``DRAIN_LIMIT`` (4,128) cycles. Firmware must stop host traffic to the
frames in motion before it asserts ``rst_core_n``.

A reset of both domains has no drain. The core enters reset directly once it
sees both resets. The memory fabric and the remap pipeline must then owe the
block nothing: every read, write and swap request that the block has presented
must have been answered before both resets are asserted, and no response may
reach the block during the reset (*Kirton-RCE interface specification*,
section 3.4).

8 Scan
======

The block holds 16 scan chains of SDFH flip-flops, each in one clock
domain, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects
shift, in which both clocks run at 10 ns (100 MHz). In functional operation
``scan_en`` must be held low. ``scan_en`` is also the test enable of every
clock gate in the block, so all flip-flops are clocked during shift. SDFH
has only an inverting output, so a chain
with an odd number of flip-flops delivers its data inverted at
``scan_out``. Table 6 lists the chains of run signoff.

.. table:: Table 6. Scan chains, run signoff

   ========  ==============  =====================  ==============
   Chains    Clock           Flip-flops each        Output
   ========  ==============  =====================  ==============
   0 to 11   ``clk_core``    781                    inverted
   12 to 14  ``clk_core``    780                    not inverted
   15        ``clk_fabric``  653                    inverted
   ========  ==============  =====================  ==============

The 15 ``clk_core`` chains hold 11,712 flip-flops and the ``clk_fabric``
chain 653, 12,365 in all. No chain ends on the first stage of a
synchronizer, and every ``scan_out`` has its own buffer. The shift
simulation passes all 16 chains (own script, runs m3 and signoff).

Each chain starts at the flip-flop nearest its ``scan_in`` pin, at most
16 um away, and the paths from the scan inputs hold at SS, TT and FF with a
minimum input delay of 0 at the mean clock arrival.

9 Port timing budgets
=====================

Every port is registered at the block boundary and has its own buffer. The
budgets are the input and output delays of the block's constraints, one
file a mode, counted from the mean arrival of the port's clock at the
block's registers once the tree is built. The ``signoff`` sdc check holds
these constraints to be no easier than the limits that the specification
locks. The minimum delay is 0 on every port. Every input is timed as driven
by a BUFx2_ASAP7_75t_R, and every output with a 4 fF load. Table 7 lists
the share of each period that lies outside the block (the input or output
delay) and the rest, which lies inside it, in functional mode.

.. table:: Table 7. Port budgets, functional mode

   ======================================================  ==============  =============  ==============
   Ports                                                   Clock           Outside        Inside
   ======================================================  ==============  =============  ==============
   ``mem_*``, ``scan_in[14:0]``, ``scan_out[14:0]``        ``clk_core``    530 ps         646 ps
   ``lk_*``, ``rt_*``                                      ``clk_core``    410 ps         766 ps
   ``ahb_*``, ``irq``, ``scan_in[15]``, ``scan_out[15]``   ``clk_fabric``  2.0 ns         2.0 ns
   ``rst_core_n``, ``rst_fabric_n``                        own clock       530 ps,        rest of one
                                                                           asynchronous   period
   ======================================================  ==============  =============  ==============

*Kirton-RCE implementation specification*, section 6 derives the budgets.
The core period of 1,176 ps, less 35 ps of setup uncertainty, the 5% derate
and the flip-flop's setup, leaves about 1,050 ps of logic, which the budget
splits between the chip and the block's port buffer, wire and register.
AHB-Lite has half of its 4.0 ns period outside. In shift mode every port
has 3.0 ns outside of the 10 ns period.

10 Technology
=============

The block uses ASAP7 on a seven-layer stack. Signals and supply run on M1
to M7 only, so V7, M8, V8, M9, V9 and Pad over the block belong to the chip.
The platform is derived at build time by ``scripts/derive_platform.py`` from
the installed ASAP7 platform. It removes those six layers from the
technology LEF with their vias and via rules, and their lines from the
track, RC, global-route and power grid scripts and the KLayout layer map.
Every other file, the cell and macro views and the DRC deck among them, is
linked unchanged, so the kit's DRC and LVS decks apply as they are. The
script fails if any removed layer is still named or if the top routing
layer is not M7, and it writes a manifest of every file's hash. The GDS of
run signoff is checked for shapes on the removed layers by an own script
in ``make signoff``.

Table 8 gives the threshold voltages that the block uses.

.. table:: Table 8. Threshold voltages, run signoff

   ============  ===========================  ============================
   Item          Limit                        Block
   ============  ===========================  ============================
   Flavours      any ASAP7 flavour            LVT and RVT
   SLVT share    at most 32% of instances     0% (no SLVT instance)
   ============  ===========================  ============================

11 Figures on typical-only SRAM models
======================================

The 13 SRAM macros (4 x fakeram_256x64, 1 x fakeram_256x128, 8 x
fakeregfile_64x64) have only a typical Liberty view. Their timing arcs carry
a 10% derate at every corner, and their power is their typical Liberty
figure plus the specification's estimate at full activity. Table 9 lists the
figures of this document that rest on those models. All are estimates.

.. table:: Table 9. Figures resting on typical-only SRAM models, run signoff

   ===========================  ==================================================
   Figure                       Value
   ===========================  ==================================================
   Power, workload at TT        87.3 mW, of it 75.9 mW in the SRAMs: 49.9 mW their
                                Liberty figures and 26.0 mW the specification's
                                estimates
   Supply current at 0.70 V     about 125 mA
   Static IR drop               VDD 1.40% (9.83 mV), VSS 1.26% (8.79 mV)
   Slack at macro pins          every path to or from a macro pin, at SS, TT and
                                FF; the worst setup path of the block (+57.5 ps
                                at SS) touches no macro
   ===========================  ==================================================

12 Interrupt coalescing
=======================

From release 2.0, interrupt coalescing (*Kirton-RCE interface
specification*, section 8.5) is part of the block, held in the
``clk_fabric`` domain by the unit ``rce_irq_coalesce``. Release 1.2 had the
same function and register map. The rest of this document holds with the
changes below, and its layout figures stay those of release 1.1 until
release 2.0 has its own sign-off run.

* ``ID[15:8]`` reads 8'h02, as in release 1.2, so firmware can tell a block
  with coalescing from release 1.1, which reads 8'h01.
* ``irq`` is still a level, driven from a register in the ``clk_fabric``
  domain. It may now stay low while records wait, until CPL_COUNT reaches
  IRQ_THRESHOLD (``CTRL[12:8]``) or IRQ_HOLDOFF (0x054) cycles of
  ``clk_fabric`` have passed. Both fields reset to 0, which gives release
  1.1's ``irq``, so firmware written for release 1.1 runs unchanged.
* No port is added or removed, and no crossing between the clocks.
* Coalescing adds 29 flip-flops and two clock gates to the ``clk_fabric``
  domain and none to ``clk_core``. The ``clk_fabric`` chain (15) therefore
  holds 682 flip-flops, as in release 1.2. That is an even number, so its
  ``scan_out`` is not inverted.

13 Spare cells
==============

From release 2.0 the block holds groups of spare cells for metal-only
changes. The hand-off view ``kirton_rce_spares.csv`` lists every spare cell
with its instance, cell, place in um (lower-left corner), group and, for
the flip-flops, the clock port at the root of its tree. Every logic cell of
the block lies within 25 um (x plus y) of a group's centre, and no group
stands in the monitor's keep-out or in a macro's halo. Table 10 gives the
cells of one group.

.. table:: Table 10. Cells of one spare group

   ======================  =====  ==============================================
   Cell                    Count  Connections as delivered
   ======================  =====  ==============================================
   NAND2x1, NOR2x1         2, 2   inputs on the group's TIELO nets, output free
   INVx1                   2      same
   AND2x2, OR2x2           1, 1   same
   AOI21x1, OAI21x1        1, 1   same
   XOR2x1                  1      same
   BUFx4f                  1      same
   SDFHx1 (LVT)            2      ``CLK`` on a leaf of its domain's tree, ``D``,
                                  ``SI`` and ``SE`` on a TIELO net of their own,
                                  ``QN`` free, in no scan chain
   TIELOx1, TIEHIx1        4, 1   ties of the group, each driving at most 8 pins
   ======================  =====  ==============================================

The gates and ties are RVT and ``dont_touch``, so that no repair step sizes
or removes them. A metal-only change takes the group nearest to the logic
that it alters. It disconnects each used input from its tie net and joins
it to the new net, joins the output to its load, and routes those nets on
M1 to M7 without moving any cell. A spare flip-flop is used from its ``D``
input and ``QN`` output. Its clock is already a sink of the tree and is left
alone, and ``SE`` and ``SI`` stay tied low, so the flop takes no part in
scan and must be listed as a non-scan flop in the test record of that
change. A flop is taken only where the map's clock column names the domain
of the logic that it joins. The changed block is then judged like any ECO,
with equiv against a synthesis of the changed RTL.
