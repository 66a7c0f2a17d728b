.. ============================================================================
.. release_2_0.rst  Release 2.0 runs and their records
.. ============================================================================

=========================================
Release 2.0: development and release runs
=========================================

1 Runs
======

Release 2.0 builds the block again from synthesis with interrupt coalescing
in the RTL, spare cells, a reproducible flow and a second pass on the
``clk_core`` tree (*Kirton-RCE release 2.0 plan*). Table 1 lists the runs
that decided something. Every run used ``THREADS=8``.

.. table:: Table 1. Runs of release 2.0

   ======  ==========  =====================================================
   Run     Commit      Purpose and result
   ======  ==========  =====================================================
   ra, rb  d321046     the 2.0 RTL with release 1.1's flow to the tree
                       stage, the mirroring pass moved to a session of its
                       own during the run: equal through the tree stage
   d1, d2  fe89541     copied gates, mirroring in its own session: equal
   (cts)               through the tree stage (9 stages)
   d1      fe89541     to GDS and ``signoff -D run=d1``: SIGNOFF PASS, 29
                       passed; skew 45.5 ps, insertion 351.7 ps
   d2      c6665c2     d1's flow with spare cells, separate clone, to GDS:
                       ``signoff`` FAIL on the goals (87.591 mW, +49.7 ps)
                       and the record of release 1.1's area; every other
                       check passed, equiv and logic with the spares
   d1b     79c3cdd     the balance stage on d1's routed block, limit at the
                       run's own insertion and 10 ps of hold kept: skew
                       45.4 ps, nothing moved
   d1c,    52f169d     the balance with release 1.1's insertion as limit and
   d1d                 hold kept down to 0 ps: skew 37.3 ps, insertion
                       348.9 ps; d1c and d1d equal at the balance stage;
                       d1c after the ECO: 1,719 hold buffers, +55.2 ps at SS
                       (flow extraction), ``power_mw`` 87.135
   d1e     4b6f5f8     d1c with the setup rule in the balance: the same
                       skew; its queue gate enable still fell to +55.0 ps
   c1, c2  4b6f5f8     two clean builds with ``make signoff``, section 6
   c1m     fa954a2     the balance stage alone on c1's routed block, with a
                       9 ps margin under the insertion limit, section 6
   e1, e2  fa954a2     balance, ECO, final and ``make signoff``'s checks on
                       copies of c1's build, margins of 9 and 12 ps:
                       SIGNOFF PASS in both; skew 41.2 and 35.7 ps,
                       section 7
   r1, r2  3f0a508     the release: two clean builds with ``make
                       signoff``, ``--release`` on r1, section 8
   ======  ==========  =====================================================

2 Reproducible build
====================

Release 1.2's two release runs rebuilt release 1.1 from equal input. Their
stage checksums (``scripts/stage_checksums.py``) are equal from synthesis
to stitch and first differ at the tree stage, in COMPONENTS:

.. code-block:: text

   same   synth
   same   floorplan
   same   pdn
   same   scan
   same   place
   same   stitch
   DIFFER cts: first stage that differs; parts: COMPONENTS (58535 against 58535 lines)

The two tree-stage logs agree line for line up to the mirroring pass (HPWL
376,675.3 um before it in both), which then flipped 18,630 and 18,631
cells. ``optimize_mirroring`` builds an unordered map keyed by the nets'
addresses, takes the nets in that map's order and sorts them by wire
length with an unstable sort, so the order of equal-length nets, and a few
flips, follow the addresses. Within the tree stage those depend on what the
multi-threaded repair steps allocated before. Seven fresh sessions that
read one saved database and ran the pass gave one result (2,825 flips),
with address randomization on and off.

The pass now runs in a session of its own on the saved database
(``flow/mirror.tcl``), after placement and after the tree stage, which save
``5_place_legal.odb`` and ``7_cts_repair.odb`` before it. Its cost is one
session of 1.4 s after placement and 2.4 s after the tree (run d1), and the
pass gains what it gained before (1.1% of HPWL after the tree). Runs ra and
rb, d1 and d2 (to the tree stage) and d1c and d1d (the balance stage) were
each equal. The comparison was also seen to fail on a copy of a floorplan
with one macro moved by a site, and on one with one cell marked
``dont_touch`` (``make stage-checksums-selftest``, in CI).

3 Spare cells
=============

Run d2 placed 57 groups: 24 of the 42 lattice points were kept, 18 fell in
a macro's halo or the keep-out's ring, and 33 groups were added for
uncovered logic. Table 2 gives the figures.

.. table:: Table 2. Spare cells, run d2

   =====================================  ===========================================
   Figure                                 Value
   =====================================  ===========================================
   Groups (``clk_core``, ``clk_fabric``)  57 (53, 4)
   Cells                                  1,083 (19 a group)
   Area                                   118.8 um2
   Spare flops                            114, in no chain
   Worst distance of a logic cell         20.1 um on the final database (limit 25 um)
   =====================================  ===========================================

``make check-spares`` passed on d2's final database: every logic cell within
25 um, no spare cell in the keep-out or a macro, every group complete,
969 gates and ties ``dont_touch``, 1,653 inputs on their own group's ties,
798 outputs free, 114 flops in no chain, 106 on ``clk_core`` and 8 on
``clk_fabric``. The shift simulation of a stitched netlist with the spares
passed 16 of 16 chains (12,394 scan flops). ``signoff`` passed equiv,
structure (logic) and crossings on d2 with no entry for the spares. The
spares cost power: d2 read 87.591 mW against d1's 87.336 mW, which the
balance stage's smaller buffers (d1c: 87.135 mW without spares) more than
return.

4 The ``clk_core`` tree
=======================

4.1 Copies
----------

The stitch stage copied the completion FIFO word gates and the scheduler's
record gate, 45 copies in run d2 (54 in d1 before the memory port queue
gates were kept whole). At the tree stage the balance aim fell from 372.4 ps
(ra, no copies) to 353.4 ps (d1), on placement parasitics with the 5% late
derate. With copies of the queue gates, the enables from ``mem_wr_ready``
held by only +5.9 ps at that stage, against +57.5 ps without, so those gates
stay whole.

4.2 Balance on the routed block
-------------------------------

Table 3 gives run d1's tree before and after the balance, from the stage's
report on the flow's extraction at SS (no derate).

.. table:: Table 3. Balance stage on run d1's routed block

   ===============================  =======  ============  =============
   Figure (ps)                      Before   d1b (first)   d1c (taken)
   ===============================  =======  ============  =============
   Tree stage's aim (placement)     353.4    353.4         353.4
   Aim, latest register branch      348.4    348.0         345.5
   Earliest register                306.3    306.4         311.6
   Latest register (insertion)      351.7    351.8         348.9
   Register skew                    45.5     45.4          37.3
   Cells resized, delay buffers     --       197, 5        679, 37
   Nets routed again                --       277 + 49      896 + 49
   ===============================  =======  ============  =============

In d1b the latest register sat on one branch (the walker's fill-hold gate)
8 ps past the next, and the stage's limit at the run's own insertion left
the early branches no room; the memory port queue registers, which hold by
15 ps at FF, refused 2,023 delays at capture. d1c took release 1.1's
insertion as the limit and let the hold ECO repair what the stage used;
the ECO then placed 127 buffers (1,719 hold buffers in the block) and the
skew stayed 37.2 ps on the final database. Setup at SS fell from +60.7 to
+55.2 ps (flow extraction) on paths into the queue gates' enables, which is
what led to the setup rule and to the delay buffers ahead of those gates.

5 Abstract against release 1.1
==============================

``make compare-abstract`` builds commit ed55767 through the power grid and
compares its abstract with the run's. On the routed release 1.1 database of
release 1.2's run it passed: SIZE 214.596 by 126.36, 1,018 pins and 1,601
pin shapes equal.

6 Release candidate runs c1 and c2
==================================

Commit 4b6f5f8 was cloned twice into empty folders beside the lock, and
``make signoff THREADS=8`` ran once, uninterrupted, in each (c1 on seven
cores, c2 on seven others, side by side): 95 and 94 minutes. Both read
SIGNOFF PASS with 29 checks passed, lock among them, and every project
check passed:

.. code-block:: text

   make signoff THREADS=8 (clean clone of 4b6f5f8), summary, c1 and c2 alike:
   PASS   flow           run to GDS in build/flow/signoff
   PASS   gds-layers     no shape above M7
   PASS   signoff        verdict below
   PASS   layout-report  figures in build/flow/signoff/reports/layout.txt
   PASS   hold-table     hold buffers by class in build/flow/signoff/reports/hold_table.txt
   PASS   handoff        views and their checks in build/handoff/signoff
   PASS   abstract       abstract SIZE and pins against release 1.1
   PASS   spares         spare groups of the routed block
   PASS   checksums      checksum of each stage in build/flow/signoff/checksums.txt
   PASS   xprop          four-state run after reset
   PASS   scan-shift     shift through every chain
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both builds gave the same ``signoff`` figures (setup_slack_ns 0.05672,
hold_slack_ns 0.006776, power_mw 87.344, cell_area_um2 8674.9,
wire_length_um 448190) and the same layout report. Their stage checksums
are equal at all 14 stages:

.. code-block:: text

   make compare-builds BUILD_A=c1 BUILD_B=c2
   same   synth, floorplan, pdn, scan, place-legal, place, stitch,
          cts-repair, cts, grt, route, balance, eco, final
   EQUAL 14 stages

``signoff run signoff/kirton_rce.toml --release``, from c1's clone beside
the lock and on its build folder, read SIGNOFF PASS with 29 checks passed
(record 17 of 17 against runs/signoff.csv, which now holds c1's figures).

``make gds-xor`` found the two builds' GDS files equal on all 40 layers of
``kirton_rce``.

The abstract comparison built commit ed55767 through the power grid and
found SIZE 214.596 by 126.36, 1,018 pins and 1,601 pin shapes equal to
c1's abstract. ``make check-spares`` on c1's final database: 58 groups,
1,102 cells, every logic cell within 20.2 um of a group, 986 gates and ties
``dont_touch``, 1,682 inputs on their own group's ties, 812 outputs free, 116
flops in no chain (106 ``clk_core``, 10 ``clk_fabric``). Figure 1 marks the
spare groups (runs/spares_rel20.png, now release run r1's picture; c1 and
r1 are equal through the route stage, so the groups stand alike).

.. figure:: spares_rel20.png

   Figure 1. Run r1's routed block, cells only, with the 58 spare groups
   marked in green.

The tree, from c1's layout report on ``signoff``'s SS extraction:

.. code-block:: text

   Designed clk_core tree, cells by level
     root 1, trunk 23, delay 468, gate 179, middle 194, leaf 657
   register      pin   trunk   delay    gate  middle    leaf    total
   earliest      9.4   170.0    29.3    27.7    34.8    38.6    309.7
   latest        9.4   169.5    45.1    39.3    42.9    46.4    352.5
   register pins 11712: 309.7 to 352.5 ps, mean 331.9, skew 42.8 ps
   SRAM clock pins 13: 279.6 to 305.4 ps, 37.5 ps before the registers' mean
   spare flops: clk_core 310.0 to 343.1 ps, clk_fabric 171.0 to 181.7 ps

The balance stage of c1 started from 307.8 to 357.9 ps (skew 50.1 ps), aimed
at 343.7 ps after three rounds of sizes (613 buffers resized, 39 delay
buffers), planned the latest register at 348.4 ps and re-extracted it at
352.5 ps; 811 nets and 56 split nets were routed again. The latest register
sits behind two of the stage's own delay buffers, so the stage's prediction
error (4.1 ps, against the 5 ps margin under release 1.1's insertion) set
the skew. The hold ECO then swapped 586 cells and added 2 buffers, for 1,760
hold buffers in the block.

Release 2.0 is not released from these runs: the register skew, 42.8 ps, is
0.2 ps worse than release 1.1's, which the change request counts as a miss
to fix first. The next attempt is a larger margin under the insertion limit
for the balance's delay buffers, which this run's 4.1 ps error supports. A
trial (run c1m) ran the balance stage alone on a copy of c1's routed
database with that margin at 9 ps (``BALANCE_INSERTION_MARGIN=9`` on make's
command line, the flow of 4b6f5f8 otherwise): its report gave 309.7 to 350.9
ps, skew 41.2 ps, on the stage's own extraction. The hold ECO and the final
stage of that trial were not awaited, so it has no sign-off figure; run e1
(section 7) ran them.

7 Margin under the insertion limit
==================================

The balance stage sizes the tree towards an aim, then pads early branches
with delay buffers, and plans no register later than release 1.1's
insertion (354.1 ps) less ``BALANCE_INSERTION_MARGIN``. In c1 the latest
register sat behind two of the stage's own delay buffers and came out 4.1
ps later than planned, against a 5 ps margin. Runs e1 and e2 copied c1's
build folder into clones of commit fa954a2 and ran ``make signoff
THREADS=8`` with the margin at 9 and 12 ps on make's command line. The
stage keys redid the balance, the ECO and the final stage only; every
earlier stage is c1's. e1's balance stage equalled c1m's.

.. table:: Table 4. Balance stage of c1, e1 and e2 (stage report at SS, then layout report on ``signoff``'s SS extraction)

   ===================================  =======  =======  =======
   Figure                               c1       e1       e2
   ===================================  =======  =======  =======
   Margin (ps)                          5        9        12
   Aim after the rounds of sizes (ps)   343.7    340.7    340.3
   Latest register allowed (ps)         349.1    345.1    342.1
   Buffers resized, delay buffers       613, 39  620, 23  637, 18
   Latest register, stage (ps)          352.5    350.9    345.5
   Register skew, stage (ps)            42.8     41.2     35.7
   Register skew, layout report (ps)    42.8     41.2     35.7
   Insertion, layout report (ps)        352.5    350.9    345.5
   Hold buffers                         1,760    1,767    1,762
   Setup at SS, ``signoff`` (ps)        +56.7    +54.6    +54.9
   Hold at FF, ``signoff`` (ps)         +6.8     +8.1     +8.5
   ``power_mw``                         87.344   87.336   87.326
   ``signoff``                          PASS 29  PASS 29  PASS 29
   ===================================  =======  =======  =======

With the larger margin the rounds of sizes aim lower as well, so the late
branches take faster leaves and fewer early branches need delay buffers
(394 delays refused for insertion, against 346 in c1). In e2 the latest
register's path runs through three delay levels and the earliest's through
one (layout report):

.. code-block:: text

   register      pin   trunk   delay    gate  middle    leaf    total
   earliest      9.4   170.0    29.3    27.7    34.8    38.6    309.7
   latest        9.4   170.1    61.9    32.3    36.1    35.8    345.5

Setup at SS fell by 1.8 ps against c1, on the same enable path into the
skid gate, and stays 2.4 ps above its bound. Commit 3f0a508 sets the margin
to 12 ps.

8 Release runs r1 and r2
========================

Commit 3f0a508 was cloned twice into empty folders beside the lock, with
each clone's build folder new and empty, and ``make signoff THREADS=8`` ran
once, uninterrupted, in each (r1 on seven cores, r2 on seven others, side
by side): 104.5 and 104.6 minutes, of which the flow took 72.3 and 72.6.
Both read SIGNOFF PASS with 29 checks passed, lock among them, and every
project check passed:

.. code-block:: text

   make signoff THREADS=8 (clean clone of 3f0a508), summary, r1 and r2 alike:
   PASS   flow           run to GDS in build/flow/signoff
   PASS   gds-layers     no shape above M7
   PASS   signoff        verdict below
   PASS   layout-report  figures in build/flow/signoff/reports/layout.txt
   PASS   hold-table     hold buffers by class in build/flow/signoff/reports/hold_table.txt
   PASS   handoff        views and their checks in build/handoff/signoff
   PASS   abstract       abstract SIZE and pins against release 1.1
   PASS   spares         spare groups of the routed block
   PASS   checksums      checksum of each stage in build/flow/signoff/checksums.txt
   PASS   xprop          four-state run after reset
   PASS   scan-shift     shift through every chain
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both builds gave the same ``signoff`` figures (all but the bench's
simulation time, which is a wall-clock figure) and the same layout report,
and both equal run e2's. Their stage checksums are equal at all 14 stages,
and the layout XOR finds their GDS files equal:

.. code-block:: text

   make compare-builds BUILD_A=<r1>/build/flow/signoff BUILD_B=<r2>/build/flow/signoff
   same   synth, floorplan, pdn, scan, place-legal, place, stitch,
          cts-repair, cts, grt, route, balance, eco, final
   EQUAL 14 stages

   make gds-xor GDS_A=<r1>/.../final.gds GDS_B=<r2>/.../final.gds
   PASS gds_xor: 40 layers of kirton_rce equal

Against c1 (commit 4b6f5f8), r1 is equal through the route stage and first
differs at the balance stage, the one whose setting changed:

.. code-block:: text

   make compare-builds BUILD_A=<c1> BUILD_B=<r1>
   same   synth ... route (11 stages)
   DIFFER balance: first stage that differs; parts: COMPONENTS (60383 against 60362 lines), NETS, dump-GUIDE, dump-INSTANCE, dump-NET

Figures of r1 (``signoff`` and the layout report on its SS extraction):

.. code-block:: text

   setup_slack_ns  0.054931  mem_rd_req_ready to u_mem_port.skid_gate.gate/ENA
   hold_slack_ns   0.008452  FF; TT 0.014787, SS 0.022385, both modes
   power_mw        87.326    standard cells 11.43 mW: clock 2.78, sequential 5.27,
                             combinational 3.38, leakage 0.04; spare cells 0.118 mW
   clock_slew_ps   54.463    TT
   port skew       clk_core 14.5 ps (at most 58.8), clk_fabric 25.7 ps (at most 200)
   IR drop         VDD 1.40 %, VSS 1.26 %
   cells=55161 spare_cells=1102 spare_area_um2=120.9 hold_buffers=1762
   register pins   309.7 to 345.5 ps, skew 35.7 ps; SRAM pins 41.1 ps before the registers' mean
   spare flops     clk_core 310.1 to 340.1 ps, clk_fabric 171.0 to 181.7 ps
   clk_fabric      159.9 to 202.7 ps, skew 42.8 ps

``make check-spares`` on r1's final database: 58 groups, 1,102 cells, 120.9
um2, every logic cell within 20.2 um of a group, 986 gates and ties
``dont_touch``, 1,682 inputs on their own group's ties, 812 outputs free,
116 flops in no chain (106 ``clk_core``, 10 ``clk_fabric``). The abstract
comparison built commit ed55767 through the power grid in each build and
found SIZE 214.596 by 126.36, 1,018 pins and 1,601 pin shapes equal.
Figure 1 and runs/route_rel20.png are r1's pictures.

The floorplan check (``scripts/check_floorplan.tcl``) passed on r1's placed
database. Before commit a1e6398 it read only placed databases, where no wire
exists, and stopped on a routed one; its routed-wire test (segments and vias
by the wire path iterator, patch rectangles from the wire's raw data) then
passed on r1's final database as well: keep-out empty of cells, wires and
pins, 1,016 pins on their edges and layers, clock pins within 3 um of their
places. Its self-test refuses a segment across the keep-out and a patch that
reaches 0.1 um into it from a wire 0.1 um outside, and passes the same patch
cut short of the edge. The abstract's check counted 32 VDD and 33 VSS feed
points on M7.

``signoff run signoff/kirton_rce.toml --release``, from r1's clone beside
the lock and on its build folder (``--out build/signoff/release``), read
SIGNOFF PASS with 29 checks passed and none left unrun, in 1,022 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed      (12394 of 12394 registers, 569 of 569 outputs)
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed      (99.682 % of lines, 98.904 % of branches)
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed      (power_mw 87.326 at most 87.45)
   PASS  record       17 of 17 items passed    (against c1's figures, within 2%)
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of r1's ``make signoff`` run but for the bench's
simulation time. ``signoff`` writes no record in a ``--release`` run, so
``signoff run signoff/kirton_rce.toml --record`` then ran on r1's build
folder from the same clone, and runs/signoff.csv holds what it wrote.

Release 2.0 is commit 3f0a508.
