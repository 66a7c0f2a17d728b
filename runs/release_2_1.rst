.. ============================================================================
.. release_2_1.rst  Release 2.1 runs and their records
.. ============================================================================

=========================================
Release 2.1: development and release runs
=========================================

1 Runs
======

Release 2.1 mends four RTL defects of release 2.0 that are seen at the ports
and gives the ``ARENA_BASE`` crossing a scheme whose reason holds. It is a
new layout from synthesis, with release 2.0's flow and one change to it.
Table 1 lists the runs. Every run used ``THREADS=8`` and one uninterrupted
``make signoff`` in a clean clone whose build folder began empty.

.. table:: Table 1. Runs of release 2.1

   ========  ==========  =====================================================
   Run       Commit      Purpose and result
   ========  ==========  =====================================================
   r3a, r3b  901c921     the mended RTL with release 2.0's flow, side by side:
                         SIGNOFF FAIL on the power goal (87.501 mW) and the
                         record; insertion 367.1 ps, skew 47.5 ps; the two
                         builds equal at all 14 stages, section 3
   --        7d463ca     the stitch and tree stages alone on r3a's placement,
                         allocation gate copied: tree aim 362.4 to 350.7 ps
   r4a, r4b  7d463ca     the allocation gate copied, side by side: SIGNOFF
                         FAIL on the record alone, every target of release
                         2.0 met but the insertion; ``--record`` on r4a,
                         section 4
   r5a, r5b  96df93a     the release: r4a's figures recorded, side by side,
                         section 6
   ========  ==========  =====================================================

2 The mends
===========

The testbench cases of the four defects (*Kirton-RCE verification plan*,
section 2.2) were written from the interface specification and the defect
reports. On release 2.0's RTL the four runs that carry them fail, and every
other run passes:

.. code-block:: text

   signoff run signoff/kirton_rce.toml --only design,bench (bench of 6d14eba, RTL of 5c3b9af)
   fail run/test=ecc,then=release_chained,release_full: release: entry 0 of move 30
        (0fa1a6efc -> 078d7e6a4) answers NEW 078d7e6a4 for its source 260 cycles after the RELEASE
   fail run/test=conflict,then=arena_take,arena_walk: read channel: chunk read of line
        092a9f7178 outside the arena 5
   fail run/test=backpressure,then=abandon_poison: completion: record of move 31
        (0bc360c24 -> 0d06d44c7): flags 0101, expected 0100
   fail run/test=reset_core,then=retire_in_drain,list_error_in_drain: completion:
        retire_in_drain, reset at s -6: move 46 (0bc360c24 -> 0d06d44c7): CPL_COUNT 2 after
        the core reset, expected the one record of the MOVE

On the mended RTL all twelve runs pass. The case ``release_disabled`` came
later and failed on a copy of the mended RTL whose RELEASE waits for ENABLE
(entry 0 still answering NEW for its source 259 cycles after the RELEASE).
The reference model's RELEASE follows the new rule, and its test of a held
MOVE fails on the old model.

The ``ARENA_BASE`` crossing was listed as qualified on a register-map rule
that a fabric reset breaks. It now runs from ``u_ahb_slave.arena_base_f`` to
the core copy ``u_scheduler.arena_base_c``, whose clock gate opens only while
the synchronized ENABLE is 0 (*Kirton-RCE implementation specification*,
section 2). The RELEASE requests and acknowledgements, one per entry, join
the two lists of synchronized levels. ``signoff``'s crossings check passes
12 of 12 items in every run below.

3 Runs r3a and r3b
==================

Commit 901c921 built in two clones side by side (r3a on seven cores, r3b on
seven others) in 73 and 80 minutes. Both read SIGNOFF FAIL with 27 checks
passed, and every project check passed. The two builds are equal at all 14
stages (``make compare-builds``) and give the same layout report:

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail power_mw: 87.501 (at most 87.45)
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 704, recorded as 680 (within 0.02)

The record still held release 2.0's figures, and the 24 endpoints added
under the exceptions are the synchronizer inputs of the RELEASE requests and
acknowledgements. The power goal and the tree were the real misses. The
layout report on ``signoff``'s SS extraction put the latest register 28 ps
further down the trunk than the earliest:

.. code-block:: text

   register      pin   trunk   delay    gate  middle    leaf    total
   earliest      9.2   166.6    58.9    33.3    24.8    26.8    319.5
   latest        9.2   194.4    59.5    26.7    26.6    50.7    367.1

The latest registers were the tracker's frame registers (entry 1, source
bits 19 to 23 at 367.1 ps), behind three of the tree stage's delay buffers
and a leaf with 60 ps of slew. The tree stage pads every branch up to the
latest register branch of its first round, and a probe of that round on
r3a's placement showed the allocation gate's branch at 362.4 ps, 11.7 ps
past the next (the memory port queue gates at 350.7 ps). The gate was kept
whole: an ICGx5 at (36, 66) um drove four middle buffers from x = 20 to
108 um with 86 ps of slew, for the allocation registers of the tracker in
the west and of the walker in the middle. Clock power was 2.97 mW against
release 2.0's 2.78 mW, with 548 delay buffers in the tree.

Release 1.1 kept the allocation gate whole because its enable ended the
worst setup path (+57.5 ps). In r3a that enable holds by +289.8 ps at SS
(``signoff``'s SS extraction, with derates). Commit 7d463ca therefore copies
the gate per trunk-end tile like the other wide gates. Run again on r3a's
placement, the stitch stage split it in two and the tree stage's aim fell
to 350.7 ps, with 431 delay buffers.

4 Runs r4a and r4b
==================

Commit 7d463ca built in two clones side by side, on seven cores each, in 94
minutes (r4a). Both read SIGNOFF FAIL with 28 checks passed, on the record
alone, whose release 2.0 figures still counted 680 excepted endpoints
against the new 704, and every project check passed. The two builds are
equal at all 14 stages and give the same layout report. ``signoff run
--record`` on r4a's build then read SIGNOFF PASS (28 passed, the record
written), and commit 96df93a holds those figures in runs/signoff.csv. The balance stage found
the tree much nearer its limit than in r3a:

.. table:: Table 2. Balance stage of r3a and r4a (stage report at SS, then layout report on ``signoff``'s SS extraction)

   ===================================  =======  =======
   Figure                               r3a      r4a
   ===================================  =======  =======
   Tree stage's aim (placement, ps)     362.4    350.7
   Tree stage's delay buffers           542      431
   Latest register before (ps)          370.6    353.3
   Aim after the rounds of sizes (ps)   357.4    339.3
   Buffers resized, delay buffers       273, 6   510, 20
   Latest register, stage (ps)          367.1    342.5
   Register skew, stage (ps)            47.5     35.6
   Insertion, layout report (ps)        367.1    342.5
   Register skew, layout report (ps)    47.5     35.6
   Hold buffers                         1,851    1,744
   Setup at SS, ``signoff`` (ps)        +66.9    +77.2
   Hold at FF, ``signoff`` (ps)         +8.5     +8.4
   Clock power (mW)                     2.97     2.77
   ``power_mw``                         87.501   87.306
   ===================================  =======  =======

.. code-block:: text

   register      pin   trunk   delay    gate  middle    leaf    total
   earliest      9.2   158.8    42.8    32.3    32.4    31.6    307.0
   latest        9.2   170.2    56.4    24.2    37.8    44.9    342.5

Figures of r4a (``signoff`` and the layout report on its SS extraction):

.. code-block:: text

   setup_slack_ns  0.077166  u_scheduler.alloc_entry[0] to u_walker.g_entry[0].u_chunk_gate.gate/ENA
   hold_slack_ns   0.008418  FF; TT 0.015443, SS 0.020818, both modes
   power_mw        87.306    standard cells: clock 2.77, sequential 5.32, combinational 3.31 mW;
                             spare cells 0.123 mW (power/instances.tsv)
   clock_slew_ps   47.846    TT
   port skew       clk_core 11.0 ps (at most 58.8), clk_fabric 21.7 ps (at most 200)
   IR drop         1.40 %
   cells=55023 spare_cells=1121 spare_area_um2=123.0 hold_buffers=1744
   register pins   307.0 to 342.5 ps, skew 35.6 ps; SRAM pins 40.1 ps before the registers' mean
   spare flops     clk_core 317.9 to 340.5 ps, clk_fabric 173.6 to 178.7 ps
   clk_fabric      168.2 to 208.8 ps, skew 40.6 ps

``make check-spares`` on r4a's final database: 59 groups, 1,121 cells, 123.0
um2, every logic cell within 20.3 um of a group, 1,003 gates and ties
``dont_touch``, 1,711 inputs on their groups' ties, 826 outputs free, 118
flops in no chain (112 ``clk_core``, 6 ``clk_fabric``). The scan chains are
16 of 677 to 784 flops (12,435 in all), and the shift run passes all 16.
The abstract equals release 1.1's. Figure 1 is r4a's routed block.

.. figure:: route_rel21.png

   Figure 1. Routed block of release 2.1, run r4a.

5 Review of the mends
=====================

A reader who did not write the mends reviewed them after runs r3a and r3b
(*Kirton-RCE design review*, section 6). The arena base, the one record per
MOVE and the RELEASE handshake through each kind of reset were found
correct. The review ran the ``abandon_poison`` case with writes held 4,136
cycles into the core reset, past ``DRAIN_LIMIT``, and the ABANDONED record
came without POISONED although one poisoned word was written (finding W1).
The record cannot wait for a fabric that has stopped answering, so the
interface specification now gives POISONED the same cut as the moved mask.
The other findings were text: the window in which a second RELEASE of an
entry is dropped (W2) and a RELEASE in the drain (W3).

6 Release runs r5a and r5b
==========================

Commit 96df93a differs from 7d463ca in runs/signoff.csv and in documents
alone. It was cloned twice into empty folders beside the lock, and ``make
signoff THREADS=8`` ran once, uninterrupted, in each (r5a on seven cores,
r5b on seven others, side by side): 108 and 106 minutes. Both read SIGNOFF
PASS with 29 checks passed, lock among them, and every project check
passed:

.. code-block:: text

   make signoff THREADS=8 (clean clone of 96df93a), summary, r5a and r5b alike:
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

r5a and r5b are equal at all 14 stages, and r5a equals r4a at all 14
stages, so the layout is r4a's and every figure of section 4 stands. The
two builds give the same ``signoff`` figures and layout report as r4a:

.. code-block:: text

   make compare-builds BUILD_A=<r5a> BUILD_B=<r5b>    EQUAL 14 stages
   make compare-builds BUILD_A=<r4a> BUILD_B=<r5a>    EQUAL 14 stages
   make gds-xor (r4a against r4b)                    PASS gds_xor: 40 layers of kirton_rce equal
   make gds-xor (r5a against r5b)                    PASS gds_xor: 40 layers of kirton_rce equal

The floorplan check passed on r4a's placed and routed databases: keep-out
empty of cells, wires and pins, 1,016 pins on their edges and layers, clock
pins within 3 um of their places. CI (``.ci/run`` with an empty HOME) passed
15 of 15 on commit 96df93a.

``signoff run signoff/kirton_rce.toml --release``, from r5a's clone beside
the lock and on its build folder (``--out build/signoff/release``), read
SIGNOFF PASS with 29 checks passed and none left unrun, in 1,054 s, and
signoff/pending is empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20; three survivors)
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed      (power_mw 87.306 at most 87.45)
   PASS  record       17 of 17 items passed    (against r4a's figures)
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.1 is commit 96df93a.
