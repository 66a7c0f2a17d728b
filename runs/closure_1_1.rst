.. ============================================================================
.. closure_1_1.rst  Runs m10a to m10h, the designed clk_core tree
.. ============================================================================

=====================================================
Runs m10a to m10h: the designed ``clk_core`` tree
=====================================================

1 Runs
======

Run m10a is the flow from the floorplan to global route at commit 5339ae3's
settings on 4 threads, with the clock pins under their sinks' centre. Its
stitched database served every tree trial below, each built by the tree
stage's own script on it and read on placement parasitics at SS with the
constraints' 5% late derate. Run m10 is the whole flow at commit 5339ae3 on
8 threads, with synthesis taken from m9 (the same netlist), followed by the
whole ``signoff`` run (build/signoff/m10). Run m10h is m10's routed database
through the ECO and final stages again with ``ECO_HOLD_MARGIN`` 8, on 4
threads. Run m10p is m10a's stitched database under the tree stage with the
smaller cells of commit be19e92.

2 The tree trials
=================

Each trial changed what the one before it showed. The latest branch mean is
the aim of the balance; the range is that of all ``clk_core`` register and
SRAM clock pins after it.

.. table:: Table 1. Tree trials on m10a's placement, SS, placement parasitics

   =====  =========================================  ========  ==========  ======
   Trial  Change                                     Aim ps    Branch      Delay
                                                     (first    means ps    cells
                                                     round)    unpadded
   =====  =========================================  ========  ==========  ======
   1      4-way trunk from the sinks' centre,        386       --          532
          leaves of 16 sinks directly under each
          gate
   2      2-way trunk levels, no centre buffer,       360       281-435     494
          middle buffers
   3      leaves of 24, middles of 6, BUFx8 stand-    398       295-398     --
          ins, SRAM taps on the stand-ins
   4      trunk centre buffer restored                349       --          550
   5      aim fixed in the first round, tolerance     349       --          341
          10 ps
   6      SRAM taps on the trunk ends (m10a)          349       --          367
   7      trunk row clear of the keep-out, SRAM       348.3     280-348     349
          offset 45 ps (m10)
   8      smaller leaves, middles, stand-ins and      359.6     --          396
          ends, delay cells behind gates (m10p)
   =====  =========================================  ========  ==========  ======

Trial 1 lost 45 ps on the trunk centre's 4-way net (233 um of wire, 140 ps
of slew at the next buffers), and the completion FIFO gates' leaves saw 296
ps of slew on 140 um of gated net, so the middle level was added. In trial
2 the root drove both halves of the trunk over 160 um (59 ps of wire), so
trial 4 restored the trunk centre buffer, which took the aim from 398 to
349 ps. The balance of trials 1, 2 and 4 chased its own overshoot (a branch
9 ps early ended 11 ps late and became the next aim), so the aim rose by up
to 32 ps over five rounds. Fixing the aim in the first round, with a
tolerance of half a delay cell, ended that (trial 5). With the taps on
stand-ins, the stand-ins' delay cells carried the SRAM clocks 24 to 36 ps
after the registers instead of before them, so the taps moved to the trunk
ends with delay cells of their own (trial 6). The keep-out test of trial 7
first caught a channel blockage as well and moved the row twice; it reads
the keep-out's M5 obstruction only.

3 Run m10
=========

Global route had no overflow and +93.3 ps of setup at SS, against +34.1 ps in
m9. The ECO swapped 11 cells and added one buffer. ``signoff`` passed 27
checks and failed two:

.. code-block:: text

   fail power_mw: 87.964, goal at most 87.35
   fail setup_slack_ns: 0.11907, recorded as 0.05681 (within 0.0235)
   SIGNOFF FAIL kirton_rce (not signed off): 27 passed; failed: goals, record

The record failure is runs/signoff.csv still holding m9's figures. The layout
report on ``signoff``'s SS extraction, without derate:

.. code-block:: text

   register      pin   trunk   delay    gate  middle    leaf   other    total
   earliest      9.0   163.1    26.6    51.0    31.6    24.3     0.0    305.6
   latest        9.0   166.9    45.8    54.8    36.1    34.7     0.0    347.4
   register pins 11712: 305.6 to 347.4 ps, mean 321.1, skew 41.7 ps
   SRAM clock pins 13: 278.3 to 287.3 ps, mean 282.1, 39.0 ps before the registers' mean

Insertion (347.4 ps) and skew (41.7 ps) both miss their bounds (330 and
40). The latest register sits behind two delay cells: on the extraction the
wire-heavy branches shrank more than the delay cells did, so branches that
were balanced on placement parasitics now end 10 to 15 ps after the wide
gates' branches (review finding C2). The unpadded branches' means lie at 315
to 328 ps on the extraction.

Clock network power on the workload at TT was 3.59 mW, against 3.35 in m9
and a goal of 3.0. By instance: leaves 1.91 mW (0.85 internal), delay cells
0.48 mW (0.38 of it the 268 in front of clock gates, which toggle every
cycle), middle buffers 0.38, trunk 0.31, SRAM taps 0.26 (the AND gates now
drive the SRAM pins themselves). The fix is commit be19e92: delay cells of a
gated branch behind the gate, leaves BUFx8, middle buffers BUFx12, stand-ins
BUFx4f, trunk ends BUFx12f. At the tree stage (m10p) the tree's power with
default activity fell from 2.93 to 2.58 mW, and the latest branch mean rose
from 348.3 to 359.6 ps.

Hold was +2.2 ps at FF against the +5 ps target. Run m10h, with the ECO's
margin at 8 ps, reached +5.1 ps on the flow's parasitics with 309 swaps
and 6 buffers; the endpoints between 5 and 8 ps that it left are memory port
response registers whose setup paths keep less than the 60 ps reserve. The
release sets ``ECO_HOLD_MARGIN`` 9 and ``ECO_BUFFER_MARGIN`` 8.

4 Hold buffers by class
=======================

The hold buffers on the worst hold path of every endpoint held by less than
40 ps at FF (``scripts/hold_table.tcl`` on ``signoff``'s FF extraction) are
given in Table 2 by capture minus launch clock arrival.

.. table:: Table 2. Hold buffers on the worst hold paths at FF

   ============  ===  ======  ======  ======  ======  =====  ======  =========
   Endpoint      Run  < -5    -5 to   5 to    15 to   25 ps  Total   Endpoints
                      ps      5 ps    15 ps   25 ps   and            under 40
                                                      over           ps
   ============  ===  ======  ======  ======  ======  =====  ======  =========
   flop D        m9   3       155     358     294     1,395  2,205   19,578
   flop SI       m9   1       274     130     72      107    584
   SRAM input,   m9   70      543     762     570     316    2,261
   clock gate
   flop D        m10  0       97      160     5       1,289  1,551   18,587
   flop SI       m10  11      228     88      0       65     392
   SRAM input,   m10  81      0       0       0       1      82
   clock gate
   ============  ===  ======  ======  ======  ======  =====  ======  =========

A buffer shared by several paths counts once a path. The block held 3,602
hold buffers in m9 and 1,813 in m10. The SRAM inputs, clocked 39 ps before
their registers, need almost none. Most buffers left on register D paths
sit where capture is clocked 25 ps or more after launch at FF, the spread
between the earliest and latest branches.

5 Release run
=============

The release run (signoff, make signoff in a clean clone of be19e92 on 8
threads, record in release_1_1.rst) carries the smaller cells and the ECO
margins. The tree stage placed 396 delay cells against the same aim as
m10p (359.6 ps). Global route had no overflow and +52.5 ps of setup at SS.
The ECO swapped 482 cells and added 48 buffers, and routed them without a
violation in 395 s. ``signoff`` failed only record (the record still held
release 1.0's figures), and the recorded figures from this run became
release commit ed55767.

.. code-block:: text

   register      pin   trunk   delay    gate  middle    leaf   other    total
   earliest      9.0   166.7    55.9    22.0    30.1    27.8     0.0    311.6
   latest        9.0   181.8     0.0    58.5    53.6    51.2     0.0    354.1
   register pins 11712: 311.6 to 354.1 ps, mean 333.3, skew 42.6 ps
   SRAM clock pins 13: 279.9 to 300.0 ps, mean 287.7, 45.6 ps before the registers' mean

The latest register is on an unpadded wide branch: the BUFx8 leaves and
BUFx12 middle buffers added 30 ps to it against m10, which the power goal
needed (clock network 2.94 mW against 3.59 in m10).

.. table:: Table 3. Release 1.0, run m10 and release 1.1

   ======================================  ==========  ==========  ==========
   Figure                                  1.0 (m9)    m10         1.1
   ======================================  ==========  ==========  ==========
   setup slack at SS                       +56.8 ps    +119.1 ps   +57.5 ps
   hold slack at FF                        +2.2 ps     +2.2 ps     +8.4 ps
   hold buffers                            3,602       1,813       2,046
   routed cells                            56,694      54,761      55,033
   ``clk_core`` registers at SS            354-436 ps  305.6-      311.6-
                                                       347.4 ps    354.1 ps
   register skew at SS                     82 ps       41.7 ps     42.6 ps
   clock pin slew at TT                    48.9 ps     39.4 ps     55.1 ps
   clock network power, TT                 3.35 mW     3.59 mW     2.94 mW
   standard-cell power, TT                 12.07 mW    12.07 mW    11.46 mW
   ``power_mw``                            87.92       87.96       87.349
   ======================================  ==========  ==========  ==========

.. table:: Table 4. Hold buffers on the worst hold paths at FF, release 1.1

   ============  ======  ======  ======  ======  =====  ======
   Endpoint      < -5    -5 to   5 to    15 to   25 ps  Total
                 ps      5 ps    15 ps   25 ps   and
                                                 over
   ============  ======  ======  ======  ======  =====  ======
   flop D        0       63      169     16      1,446  1,694
   flop SI       11      251     124     1       82     469
   SRAM input,   32      0       0       0       0      32
   clock gate
   ============  ======  ======  ======  ======  =====  ======

18,594 endpoints held by less than 40 ps, 1,019 with a hold buffer on the
path, 2,040 of the block's 2,046 hold buffers on those paths.

6 What stays open
=================

No run meets every tree target. m10 met the hold buffer count (1,813) but
missed hold at FF (+2.2 ps) and power (87.96 mW); the release meets hold and
power and misses the hold buffer count by 46. ``clk_core`` insertion (best
347.4 ps in m10) and register skew (best 41.7 ps in m10) were missed by
the trial trees, m10 and the release. Their causes are the seven cell
stages from the pin, the wide gates' wires, and delay cells balanced on
placement parasitics. The next steps, not taken, are a second balance on
global-route or extracted parasitics, delay cells sized to the extraction,
and a clock gate cloned for each trunk tile of a widely spread group
(review finding C4), a netlist change that the RTL freeze allows.

