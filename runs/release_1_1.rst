.. ============================================================================
.. release_1_1.rst  Release 1.1 run of kirton_rce
.. ============================================================================

==========================
Release 1.1: run signoff
==========================

1 Run
=====

Commit ed55767 was cloned into an empty folder, and ``make signoff
THREADS=8`` ran once, without a resume, from synthesis to GDS, the M8/M9
check, the whole ``signoff`` run, the layout report, the hold buffer table,
``make handoff``, the four-state run and the scan shift simulation, in
56 minutes. ``make gate-reset``, ``make gate-xprop`` and ``make
check-floorplan`` ran on the same folder. ``signoff run signoff/kirton_rce.toml --release``
then ran on that build folder from a second clone of the same commit beside
the lock folder, so that lock was compared.

.. code-block:: text

   make signoff THREADS=8 (clean clone of ed55767), summary:
   PASS   flow           run to GDS in build/flow/signoff
   PASS   gds-layers     no shape above M7
   PASS   signoff        verdict below
   PASS   layout-report  figures in build/flow/signoff/reports/layout.txt
   PASS   hold-table     hold buffers by class in build/flow/signoff/reports/hold_table.txt
   PASS   handoff        views and their checks in build/handoff/signoff
   PASS   xprop          four-state run after reset
   PASS   scan-shift     shift through every chain
   SIGNOFF PASS kirton_rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   make gate-reset RUN=signoff: PASS (7 runs); make gate-xprop RUN=signoff: PASS (2 runs)
   make check-floorplan RUN=signoff: PASS, 14 items (keep-out centre 0.074 um
   from its place, empty; clock pins within 3.0 um of clk_core 104.5, clk_fabric 91.0)

   signoff run signoff/kirton_rce.toml --release (beside the lock, 9 minutes):
   PASS  lock         3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_frame_cycles=128 bench_frame_cycles_cold=130 synth_cells=51773
   die_area_um2=27116 core_area_um2=25662 cell_area_um2=8540.2 wire_length_um=4.38e+05
   power_mw=87.349 period_ns=1.176 setup_slack_ns=0.057478 hold_slack_ns=0.008429
   timed_endpoints=52772 exceptions=15 excepted_endpoints=680 max_delays_ns=15.176
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit ed55767 differs from be19e92 only in runs/signoff.csv. The same
``make signoff`` at be19e92 (build in /var/cache, not kept in the
repository) gave the figures that this commit records and failed only
record, whose figures were still release 1.0's.

2 Figures
=========

The stage times at 8 threads were: synthesis 71 s, placement 329 s,
clock tree 207 s, global route 198 s, detailed route 928 s, ECO 558 s,
final report 72 s. The record check compared 17 figures with
runs/signoff.csv, which holds the figures of the same ``make signoff`` at
be19e92, and all 17 agreed, so both runs gave the same block. The layout
report (on ``signoff``'s SS extraction) and the hold buffer table read the
same figures as the closure record of runs m10a to m10h, section 5. Notes that ``signoff``
printed and that stay open: the rtl check settled 337 of its 39,512 compare
points (the memory port queue's beat registers) by 20,000 random cycles,
not by proof, and left out ``mem_wr_tag[9]``, which is unknown in the RTL's
random cycles; equivalence compares with ``scan_en`` at 0 only (shift is
simulated by ``make scan-shift``); the DRC deck ran on 58 of 286 windows;
SRAM paths, power and IR drop rest on typical-only models and are
estimates; three mutants survive the draw.

.. table:: Table 1. Release 1.1 against release 1.0

   ======================================  ==============  ==============
   Figure                                  Release 1.0     Release 1.1
   ======================================  ==============  ==============
   setup slack at SS                       +56.8 ps        +57.5 ps
   hold slack at SS, TT, FF                +20.4, +9.3,    +25.4, +15.8,
                                           +2.2 ps         +8.4 ps
   hold buffers                            3,602           2,046
   routed cells                            56,694          55,033
   clock tree cells                        1,422           1,322
   ``clk_core`` registers at SS            354 to 436 ps   311.6 to 354.1
                                                           ps
   ``clk_core`` register skew at SS        82 ps           42.6 ps
   clock pin slew at TT                    48.9 ps         55.1 ps
   port skew                               24.6 ps         16.5 ps
   clock network power, TT                 3.35 mW         2.94 mW
   standard-cell power, TT                 12.07 mW        11.46 mW
   ``power_mw``                            87.922          87.349
   static IR drop VDD, VSS                 1.41%, 1.26%    1.40%, 1.26%
   ======================================  ==============  ==============

Not met: ``clk_core`` insertion at most 330 ps, skew at most 40 ps and at
most 2,000 hold buffers, listed with their attempts in the README and in
closure_1_1.rst.
