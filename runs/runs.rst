.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=================
Kirton-RCE runs
=================

1 Table of runs
===============

Each run of the flow is listed below with the furthest stage that it reached.
Cells are the cells as placed and area is the core area. Slack is at the
slow corner with the constraints' derates and uncertainty.
Figures before the clock tree use ideal clocks and placement parasitics.
From m2t2 on, cells include the clock tree, hold and repair buffers, and
slack is read on extracted parasitics, by the flow for m2t2 and by
``signoff`` (worst over SS, TT and FF for hold) for later runs. DRC counts
the router's markers and, where ``signoff`` ran, the deck's markers beyond
those that stock blocks give. A dash means that the stage that gives the
figure was not reached.

.. table:: Table 1. Runs

   ========  =======  =========  ======  =======  ======  =======  ========  =====  =========
   Run       Commit   Stage      Cells   WNS ps   TNS ps  Hold ps  Overflow  DRC    Area um2
   ========  =======  =========  ======  =======  ======  =======  ========  =====  =========
   place-d8  20e8cbd  placement  56,027  +111.2   0       --       --        --     27,231
   place-d7  20e8cbd  placement  54,061  +170.4   0       --       --        --     26,735
   ci-d5     80479a2  placement  50,560  +167.0   0       --       --        --     25,662
   m2t2      d802fba  GDS        59,214  +38.1    0       +7.5     0         2      25,662
   m3n       9745536  GDS        55,790  +42.3    0       -12.4    0         0      25,662
   m4        cdbfe98  GDS        55,835  +52.2    0       -7.6     0         0      25,662
   signoff   cdbfe98  GDS        55,835  +52.2    0       -7.6     0         0      25,662
   m6        ca99f1b  GDS        --      +41.3    0       -6.1     0         0      25,662
   m7        77b023a  GDS        56,739  +77.8    0       +2.0     0         0      25,662
   m7L       77b023a  global     --      +42.1    0       -3.0     0         --     25,662
                      route
   ecot1     cdbfe98  GDS        --      +49.6    0       -5.9     0         0      25,662
   ecot2     cdbfe98  GDS        --      +51.7    0       +2.0     0         0      25,662
   m8        42a0fae  GDS        --      +73.4    0       +2.0     0         0      25,662
   m9        438aaec  GDS        56,694  +56.8    0       +2.2     0         0      25,662
   signoff   0124743  GDS        56,694  +56.8    0       +2.2     0         0      25,662
   m10a      5339ae3  global     --      +88.5    0       -3.4     0         --     25,662
                      route
   m10       5339ae3  GDS        54,761  +119.1   0       +2.2     0         0      25,662
   m10h      5339ae3  GDS        --      +119.1   0       +5.1     0         --     25,662
   m10p      be19e92  clock      --      --       --      --       --        --     25,662
                      tree
   signoff   be19e92  GDS        55,033  +57.5    0       +8.4     0         0      25,662
   signoff   ed55767  GDS        55,033  +57.5    0       +8.4     0         0      25,662
   eco1a     c6a7a86  GDS        55,333  +56.0    0       +8.4     --        0      25,662
   eco1b     c6a7a86  ECO hold   --      --       --      --       --        --     25,662
   eco1      c6a7a86  GDS        55,333  +54.8    0       +8.4     --        0      25,662
   signoff   6fd72c8  GDS        55,018  +73.3    0       +8.2     0         0      25,662
   eco1      6fd72c8  GDS        55,321  +72.6    0       +8.2     --        0      25,662
   eco1c     c3a56f2  ECO route  --      --       --      --       --        --     25,662
   eco1d     c3a56f2  ECO route  --      --       --      --       --        --     25,662
   eco1e     c3a56f2  GDS        55,323  +65.6    0       +8.2     --        --     25,662
   eco1f     c3a56f2  ECO hold   --      --       --      --       --        --     25,662
   eco1g     c3a56f2  ECO hold   --      --       --      --       --        --     25,662
   eco1h     7ee18da  GDS        55,322  +71.4    0       +8.2     --        --     25,662
   signoff   7ee18da  GDS        55,033  +57.5    0       +8.4     --        0      25,662
   eco1      7ee18da  GDS        55,329  +54.6    0       +8.2     --        0      25,662
   r3a, r3b  901c921  GDS        55,222  +66.9    0       +8.5     0         0      25,662
   r4a, r4b  7d463ca  GDS        55,023  +77.2    0       +8.4     0         0      25,662
   r5a, r5b  96df93a  GDS        55,023  +77.2    0       +8.4     0         0      25,662
   ========  =======  =========  ======  =======  ======  =======  ========  =====  =========

2 Records
=========

* *place-d8*: first placement of the full RTL at ``TRACKER_DEPTH`` 8
  (record in place_d8.rst).
* *place-d7*: the same flow at ``TRACKER_DEPTH`` 7, which set the depth
  (record in place_d7.rst).
* *ci-d5*: the trial placement at ``TRACKER_DEPTH`` 5, made by the landing
  checks in a clean clone (record in ci_d5.rst).
* *m2t1 to m2t3*: the first clock trees, three ways of clocking the SRAMs,
  and the first route to GDS (record in m2_trials.rst).
* *m3n*: the first routed block under a whole ``signoff`` run (record in
  signoff_m3n.rst).
* *m4*: the routed block at RTL freeze, with scan port buffers and the
  threshold-swap ECO, recorded in runs/signoff.csv (record in
  signoff_m4.rst).
* *signoff*: ``make signoff`` in a clean clone, started at commit 320f714
  and resumed from the ECO stage at cdbfe98 once the ECO had changed. It
  reached GDS, ran the whole ``signoff`` run and the project's scripts, and
  repeated every figure of m4 exactly. Of the scripts, the M8/M9 check, the
  layout report and the shift simulation (16 of 16 chains) passed, and the
  four-state run failed as listed. The clone's configuration predated
  runs/signoff.csv and the pending rows, so ``record`` failed there and the
  verdict read FAIL rather than OPEN.
* *m6*: m4's stitched database from the clock tree on with ``HOLD_MARGIN``
  10 in place of 5, on 12 threads, to see whether a larger margin before
  routing closes the two hold misses. It added 1,118 hold buffers at the
  tree (3,920), left the same scan_in[9] path short by 6.1 ps at FF, lost
  11 ps of setup, and widened the clock slew miss to 69.1 ps on 23 pins.
  ``signoff`` read OPEN (27 passed, slack and clocks open). The margin
  stays at 5 ps; the cell count was not taken.
* *m7*: the whole flow with the resolving reset sequencer, scan pins under
  their chains, chain heads at their pins and clock leaves split for slew.
  Hold and clock slew pass at every corner in both modes; one scan link's
  slew failed electrical (record in closure_m7.rst).
* *m7L*: m7 from the stitch stage with the chains in location order, to
  global route, to weigh scan wire against hold buffers (record in
  closure_m7.rst).
* *ecot1, ecot2*: m4's routed database through the new routed ECO stage,
  which adds hold buffers and routes them. Both routed clean; ecot1 opened
  a hold miss at SS on a rerouted net, so ecot2 also buffers endpoints that
  are short at SS (record in eco_trial.rst).
* *m8*: m7 from the clock tree on, with the 25% slew margin at global
  route. Its routed ECO inserted one hold buffer and routed it clean, and
  ``signoff`` passed all but electrical, where a weak driver's routed slew
  reached 332 ps against 320 (record in closure_m7.rst).
* *m9*: m8 from the clock tree on with the flow's wire estimates taken from
  the extraction. ``signoff`` read SIGNOFF PASS with the pending list
  empty; its figures are recorded in runs/signoff.csv (record in
  closure_m7.rst).
* *signoff (release 1.0)*: ``make signoff`` in a clean clone of commit
  0124743, uninterrupted, then ``--release``; SIGNOFF PASS in both, every
  figure equal to m9's (record in release_1_0.rst).
* *m10a*: the clock pins under their sinks' centre, to global route on 4
  threads; its stitched database served the tree trials of release 1.1
  (record in closure_1_1.rst). Slack and hold are the flow's at global
  route.
* *m10*: the designed ``clk_core`` tree, whole flow and ``signoff``. It
  failed the power goal (87.96 mW) and record, and missed hold at FF
  (+2.2 ps) and the tree's insertion and skew bounds (closure_1_1.rst).
* *m10h*: m10's routed database through the ECO again with a hold margin of
  8 ps on 4 threads; hold is the flow's +5.1 ps at FF, and ``signoff`` was
  not run on it.
* *m10p*: the tree stage alone with the smaller tree cells of be19e92.
* *signoff* (be19e92): ``make signoff`` in a clean clone; SIGNOFF FAIL on
  record alone, whose figures then became release commit ed55767
  (release_1_1.rst).
* *signoff (release 1.1)*: ``make signoff THREADS=8`` in a clean clone of
  commit ed55767, uninterrupted, 56 minutes, SIGNOFF PASS with 28 checks;
  then ``--release`` beside the lock, SIGNOFF PASS with 29; every recorded
  figure equal to the be19e92 run's (record in release_1_1.rst).
* *eco1a, eco1b, eco1*: release 1.2's ECO on the routed database of
  ``make signoff`` at commit c6a7a86, with the ECO scripts as they then
  stood in the working tree (eco1's are those of the release commit).
  eco1a failed ``signoff`` on the scan enable slew, the new gates' clock
  slew, an unused frozen exception and equiv; eco1b stopped on DRT-1231 in
  the hold stage; eco1 passed every check but equiv, which stays open as a
  fault of the command. The ECO routes no whole-block stage, so overflow
  has no figure (record in eco1.rst).
* *signoff and eco1 (release 1.2)*: ``make signoff THREADS=8`` in a clean
  clone of commit 6fd72c8, uninterrupted, 2 hours 16 minutes: release 1.1
  rebuilt (SIGNOFF PASS, 28; 29 at ``--release``) and the ECO on it
  (SIGNOFF OPEN on equiv; SIGNOFF FAIL at ``--release``). The rebuilt
  release 1.1 database differs from the released one from global route on,
  within the record's 2% (record in release_1_2.rst).
* *eco1c to eco1h*: trials of the ECO alone after the release run of 1.2,
  on copies of the released and of the rebuilt release 1.1 database, with
  the ECO scripts as they then stood in the working tree on c3a56f2 (eco1h's
  are those of commit 7ee18da). eco1c and eco1d gave every new net double
  spacing and were stopped in the insertion route, eco1f and eco1g gave it
  to the nets of the coupling screen and were stopped in the hold route;
  eco1e (clock buffers) and eco1h (the committed ECO) ran to GDS and were
  timed by ``signoff --only timing,frozen,power``, so DRC has no figure
  (record in eco1.rst, section 6.1).
* *signoff and eco1 (release 1.2, second run)*: ``make signoff THREADS=8``
  in a clean clone of commit 7ee18da, uninterrupted, 1 hour 49 minutes:
  release 1.1 rebuilt with every figure of the released one (SIGNOFF PASS,
  28; 29 at ``--release``) and the ECO on it (SIGNOFF OPEN on equiv;
  SIGNOFF FAIL at ``--release``), every own check passed (record in
  release_1_2b.rst).
* *release 1.2 build read again*: on the build folder of the second
  release run (commit 7ee18da), no stage rebuilt: ``signoff --only equiv``
  with ``signoff`` 1.6d (the same 23 registers undecided), the layout
  report at SS, TT and FF and the cone check, both as of commit 4454777
  (record in release_1_2b.rst, section 5).
* *ra, rb (release 2.0)*: two builds of the 2.0 RTL with the release 1.1
  flow to the tree stage at ``THREADS=8``, at commit d321046 with the
  mirroring pass moved into a session of its own while they ran; equal
  through the tree stage by the stage checksums. Not carried further.
* *d1 (release 2.0)*: the flow of commit fe89541 (copied gates, mirroring in
  its own session, no spare cells, no balance stage) to GDS at
  ``THREADS=8``, then ``signoff run -D run=d1``: SIGNOFF PASS, 29 passed.
  Setup +59.6 ps at SS, hold +7.6 ps at FF, 54,975 cells, 1,611 hold
  buffers, ``power_mw`` 87.336; ``clk_core`` 306.3 to 351.7 ps (skew 45.5
  ps), ``clk_fabric`` skew 41.8 ps (layout report on sign-off's SS
  extraction). d2 is a second build of the same flow to the tree stage:
  equal through it (9 stages).
* *d2 (release 2.0)*: the flow of commit c6665c2 (d1's flow with spare
  cells) to GDS in a separate clone; 57 spare groups, 1,083 cells; then
  ``signoff run -D run=d2``.
* *d1b, d1c, d1d (release 2.0)*: the balance stage on copies of d1's routed
  database, then the hold ECO and the final stage. d1b with the balance's
  limit at the run's own insertion and 10 ps of hold kept changed 197 cells
  and left the skew at 45.4 ps. d1c and d1d are two runs of the balance
  with the limit at release 1.1's insertion and the hold kept down to 0 ps.
* *c1 and c2 (release 2.0 candidate)*: ``make signoff THREADS=8`` in two
  clean clones of commit 4b6f5f8, side by side, uninterrupted, 95 and 94
  minutes: SIGNOFF PASS (29) in both, every own check passed, equal at all
  14 stages and by a layout XOR; ``signoff --release`` on c1's build: SIGNOFF
  PASS (29). Register skew 42.8 ps, 0.2 ps over release 1.1, so not
  released (record in release_2_0.rst, section 6).
* *c1m (release 2.0)*: the balance stage on a copy of c1's routed database
  with ``BALANCE_INSERTION_MARGIN=9``: skew 41.2 ps and insertion 350.9 ps
  on the stage's own extraction; its ECO and final stage were not awaited
  (record in release_2_0.rst, section 6).
* *e1 and e2 (release 2.0)*: copies of c1's build folder in clones of
  commit fa954a2, with ``make signoff THREADS=8`` and
  ``BALANCE_INSERTION_MARGIN`` at 9 (e1) and 12 (e2) on make's command
  line; the stage keys redid balance, ECO and final only, side by side on
  seven cores each. Both SIGNOFF PASS (29) and every own check passed. e1
  equalled c1m at the balance stage: skew 41.2 ps, insertion 350.9 ps,
  setup +54.6 ps at SS, hold +8.1 ps at FF. e2: skew 35.7 ps, insertion
  345.5 ps, setup +54.9 ps, hold +8.5 ps, 1,762 hold buffers, ``power_mw``
  87.326. Commit 3f0a508 takes the margin of 12 (record in
  release_2_0.rst, section 7).
* *r1 and r2 (release 2.0)*: ``make signoff THREADS=8`` in two clean clones
  of commit 3f0a508, side by side, uninterrupted, 104.5 and 104.6 minutes:
  SIGNOFF PASS (29) in both, every own check passed, equal at all 14 stages
  and by a layout XOR, and equal in figures to e2. ``signoff run --release``
  on r1's build: SIGNOFF PASS (29); ``signoff run --record`` on the same
  build wrote runs/signoff.csv. Release 2.0 is commit 3f0a508 (record in
  release_2_0.rst, section 8).
* *r3a and r3b (release 2.1)*: ``make signoff THREADS=8`` in two clean
  clones of commit 901c921, the mended RTL with release 2.0's flow, side by
  side, 73 and 80 minutes: SIGNOFF FAIL (27 passed) in both, on the power
  goal (87.501 mW) and the record, every own check passed, equal at all 14
  stages. Insertion 367.1 ps and register skew 47.5 ps: the whole
  allocation gate set the tree stage's aim (record in release_2_1.rst,
  section 3).
* *r4a and r4b (release 2.1)*: ``make signoff THREADS=8`` in two clean
  clones of commit 7d463ca, the allocation gate copied, side by side, on
  seven cores each, 94 minutes: SIGNOFF FAIL (28 passed) on the record
  alone (release 2.0's 680 excepted endpoints against 704), every own check
  passed, equal at all 14 stages and by a layout XOR. Insertion 342.5 ps,
  skew 35.6 ps, setup +77.2 ps, ``power_mw`` 87.306. ``signoff run
  --record`` on r4a's build: SIGNOFF PASS, figures in runs/signoff.csv at
  commit 96df93a (record in release_2_1.rst, section 4).
* *r5a and r5b (release 2.1)*: ``make signoff THREADS=8`` in two clean
  clones of commit 96df93a, side by side, 108 and 106 minutes: SIGNOFF PASS
  (29) in both, every own check passed, equal at all 14 stages and to r4a.
  ``signoff run --release`` on r5a's build: SIGNOFF PASS (29), pending
  empty. Release 2.1 is commit 96df93a (record in release_2_1.rst,
  section 6).
