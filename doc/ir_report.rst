.. ============================================================================
.. ir_report.rst  Kirton-RCE static IR drop and power, hand-off
.. ============================================================================

=====================================
Kirton-RCE IR drop and power report
=====================================

1 Design
========

``kirton_rce`` is one flat ASAP7 block of 214.596 x 126.360 um with a
single supply pair, VDD at 0.70 V and VSS. The grid uses the M1 and M2
rails, M5, M6 and M7 straps, and M5 straps over the 13 SRAM macros, and it
is fed only at M7 feed points that are block pins of VDD and VSS. Static IR
drop is held to 3% of the supply (21 mV) on each rail, as
*Kirton-RCE implementation specification*, section 9 requires.

Every figure in this report comes from run signoff of release 1.1 (commit
ed55767), the routed
block that ``signoff`` signs off, judged in its power and ir checks. The power of the
SRAM macros is an estimate, so every drop and power figure that includes it
is an estimate too (section 3).

2 Static IR drop
================

The drop is solved for each rail at the power of the testbench's workload
run (``test=workload``) in mode ``func`` at the typical corner TT, 87.35 mW
in all. Every feed point is held at its ideal voltage, and wire and via
resistances are the kit's. Table 1 gives the result of run signoff.

.. table:: Table 1. Static IR drop per rail, run signoff

   ====  ========  =====  =====  ==========  ==========================================================
   Rail  Worst mV  Worst  Limit  Average mV  Worst place (x, y in um)
   ====  ========  =====  =====  ==========  ==========================================================
   VDD   9.83      1.40%  3%     0.57        u_copy.g_bank[1].g_word[0].buffer.macro (208.246, 110.112)
   VSS   8.79      1.26%  3%     0.56        u_copy.g_bank[1].g_word[2].buffer.macro (208.246, 52.032)
   ====  ========  =====  =====  ==========  ==========================================================

Both worst places lie on the east column of the frame buffer, whose macros
draw the most power in the block (6.2 mW each with the estimate). Each lies
under a feed point of the other rail: the worst VDD node is inside the VSS
square centred at (206.8, 113.2), 17 um from the nearest VDD feed point at
(206.8, 93.2), and the worst VSS node is inside the VDD square at (206.8,
53.2), 19 um from the nearest VSS feed point at (206.8, 33.2). The margin
to the limit is 11.2 mV on VDD and 12.2 mV on VSS.

3 Power
=======

Power is that of the final netlist with extracted parasitics at TT, with
the activity of every pin taken from the workload run (100% of 204,097 pins
annotated) over 20,157 ns. The workload runs ``clk_core`` at 1.176 ns and
``clk_fabric`` at 4.0 ns, the periods of mode ``func``.

The SRAM macros have typical-only Liberty models, and their own power
figures are those models' tables. ``signoff`` adds the specification's
estimate at full activity to each macro instance: 2.5 mW per
fakeram_256x64, 4.0 mW per fakeram_256x128 and 1.5 mW per
fakeregfile_64x64, 26.0 mW over the 13 macros. The Liberty figures and the
added estimates are both estimates, and they are listed apart in Tables 2
and 3. Note that the Liberty figures alone (49.9 mW) are already above the
specification's 26 mW for the macros.

Table 2 splits the power of run signoff by group. The standard cells are split
twice, once by component and once by kind, and each split adds up to their
total.

.. table:: Table 2. Power by group, run signoff, TT

   ==============  ==================================  =====  ======
   Group           Part                                mW     Share
   ==============  ==================================  =====  ======
   Standard cells  internal                            7.15   8.2%
   Standard cells  switching                           4.26   4.9%
   Standard cells  leakage                             0.05   0.1%
   Standard cells  clock                               2.94   3.4%
   Standard cells  sequential                          5.14   5.9%
   Standard cells  combinational                       3.38   3.9%
   Standard cells  all                                 11.46  13.1%
   SRAM macros     Liberty figures (estimate)          49.89  57.1%
   SRAM macros     specification's figures (estimate)  26.00  29.8%
   SRAM macros     all (estimate)                      75.89  86.9%
   Block           all                                 87.35  100.0%
   ==============  ==================================  =====  ======

Table 3 gives the macros by type. The Liberty figure of each instance is
read from the per-instance power table of the power check, and the estimate
added to it from the instance power that the ir check applies, so the two
are measured apart and not assumed.

.. table:: Table 3. SRAM macro power, run signoff, estimates

   =================  =====  ==============  ===============  =====================  ======
   Macro              Count  Liberty corner  Liberty mW each  Specification mW each  All mW
   =================  =====  ==============  ===============  =====================  ======
   fakeram_256x128    1      tt_1.0_25.0     2.417            4.000                  6.42
   fakeram_256x64     4      tt_1.0_25.0     2.417            2.500                  19.67
   fakeregfile_64x64  8      tt_1.0_25.0     4.723 to 4.729   1.500                  49.81
   =================  =====  ==============  ===============  =====================  ======

The run-time Liberty copies that the power check reads differ from the
platform's files only in the timing type of one arc, so their power tables
are the platform's own.

4 Feed points
=============

The kit has no bump cell, so each feed point is a bump-sized block pin on
M7 (*Kirton-RCE implementation specification*, section 7). M7 is at most
0.64 um wide in the kit's rules, so a feed point is a square of nine
0.544 um bars of one net, one on every strap position of both nets across
it (VDD and VSS straps interleave at 1.2 um). The square is 10.144 um on
each side. The grid generator keeps the other net's M7 straps out of the
square, and the power grid stage fails if one is found there.

The squares form a checkerboard with a 20 um step about the core's centre,
so each net repeats every 40 um along both axes, half a pitch from the
other. Across, the squares snap to the M7 strap grid, which makes the step
between squares of one net 39.6 or 40.8 um. A lattice place whose square
comes within 1 um of the keep-out is dropped, which removes one VDD place.
Table 4 summarizes the feed points of run signoff.

.. table:: Table 4. Feed points, run signoff

   ====  =====  ===========  ===============  ====  ============  ==========  ====
   Rail  Layer  Feed points  Size um          Bars  Pitch x um    Pitch y um  Gaps
   ====  =====  ===========  ===============  ====  ============  ==========  ====
   VDD   M7     32           10.144 x 10.144  9     39.6 to 40.8  40.0        1
   VSS   M7     33           10.144 x 10.144  9     39.6 to 40.8  40.0        0
   ====  =====  ===========  ===============  ====  ============  ==========  ====

Table 5 maps the squares by their centres, with north at the top.
Coordinates are in um from the die's south-west corner. The gap at
(127.6, 53.2) is the keep-out of the process and temperature monitor.

.. table:: Table 5. Feed-point map, square centres in um, run signoff

   ========  ====  =====  =====  =====  =====  =====  ========  =====  =====  =====  =====
   y / x     7.6   26.8   47.2   67.6   86.8   107.2  127.6     146.8  167.2  187.6  206.8
   ========  ====  =====  =====  =====  =====  =====  ========  =====  =====  =====  =====
   113.2     VSS   VDD    VSS    VDD    VSS    VDD    VSS       VDD    VSS    VDD    VSS
   93.2      VDD   VSS    VDD    VSS    VDD    VSS    VDD       VSS    VDD    VSS    VDD
   73.2      VSS   VDD    VSS    VDD    VSS    VDD    VSS       VDD    VSS    VDD    VSS
   53.2      VDD   VSS    VDD    VSS    VDD    VSS    keep-out  VSS    VDD    VSS    VDD
   33.2      VSS   VDD    VSS    VDD    VSS    VDD    VSS       VDD    VSS    VDD    VSS
   13.2      VDD   VSS    VDD    VSS    VDD    VSS    VDD       VSS    VDD    VSS    VDD
   ========  ====  =====  =====  =====  =====  =====  ========  =====  =====  =====  =====

The exact square of every feed point is written by the power grid stage to
``build/flow/RUN/reports/pdn_feeds.rpt``.

5 Run and method
================

Run signoff is ``make signoff`` in a clean clone of commit ed55767, from
synthesis to GDS in ``build/flow/signoff/final.odb``. The ``signoff`` run
inside it judged the block and read SIGNOFF PASS.

Tables 1 to 4 were produced by ``scripts/power_ir_report.py`` from that run's
sign-off folder:

.. code-block:: text

   python3 scripts/power_ir_report.py build/signoff/kirton_rce

The script reads the folder's ``report.json``, the per-instance power table
and the macros' run-time Liberty copies of the power check, the logs and
instance power of the ir check, and the supply pins of the exported DEF. It
stops with an error when any of them, or a figure in them, is missing or
cannot be parsed. Table 5 was drawn from the supply pins of the same DEF.

The following are not covered by these figures:

* glitch power, because the activity comes from a simulation without cell
  delays;
* dynamic drop, because only the static drop is solved;
* current density, which the ir check does not judge and no script of the
  project checks;
* the resistance above M7, since every feed point is taken as ideal.
