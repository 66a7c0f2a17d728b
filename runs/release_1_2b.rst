.. ============================================================================
.. release_1_2b.rst  Second release run of 1.2, commit 7ee18da
.. ============================================================================

==========================================
Release 1.2: run signoff at commit 7ee18da
==========================================

1 Run
=====

Commit 7ee18da carries the ECO with clock buffers behind the new gates,
spaced clock nets, the coupling screen and the own proof of the SECDED
decoder (runs/eco1.rst, section 6.1). It was cloned into an empty folder,
and ``make signoff THREADS=8`` ran once, without a resume, from 06:35 to
08:23. ``signoff run --release`` then ran for each configuration from a
clone of the same commit beside the lock folder, on that build folder.

.. code-block:: text

   make signoff THREADS=8 (clean clone of 7ee18da), summary:
   PASS   flow           run to GDS in build/flow/signoff
   PASS   gds-layers     no shape above M7
   PASS   signoff        verdict below
   PASS   layout-report  figures in build/flow/signoff/reports/layout.txt
   PASS   hold-table     hold buffers by class in build/flow/signoff/reports/hold_table.txt
   PASS   handoff        views and their checks in build/handoff/signoff
   PASS   xprop          four-state run after reset
   PASS   scan-shift     shift through every chain
   PASS   eco1-flow      release 1.2 ECO to GDS in build/flow/eco1
   PASS   eco1-gds-layers no shape above M7
   PASS   eco1-signoff   verdict below
   PASS   eco1-layout-report figures in build/flow/eco1/reports/layout.txt
   PASS   eco1-hold-table hold buffers by class in build/flow/eco1/reports/hold_table.txt
   PASS   eco1-handoff   views and their checks in build/handoff/eco1
   PASS   eco1-xprop     four-state runs of the ECO's RTL and netlist
   PASS   eco1-cone-equiv the decoder's registers proved on their cones
   PASS   eco1-scan-shift shift through every chain of the ECO netlist
   SIGNOFF PASS kirton_rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN kirton_rce_eco1 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

   signoff run signoff/kirton_rce.toml --release
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/kirton_rce_eco1.toml --release
   ERROR equiv        5 of 6 items passed, 1146 s
           error registers: 23 of 12394 registers' next states are undecided: u_secded_dec.out_corrected[2], ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kirton_rce_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is **not signed off**. The equivalence check leaves 23 SECDED
decoder registers undecided (15 in the first release run, another set), so
``--release`` fails on equiv, the one row of signoff/pending. The own check
``make eco-cone-equiv`` proved all 273 registers of ``u_secded_dec``
between this run's ECO netlist and the patched synthesis (361 s, 4
threads). The same check at patience 40, run on the first release run's
build, left the same 15 undecided in 753 s: the engine's conflict limit
(ABC ``&fraig`` and ``&sat`` with ``-C 50000``) does not follow patience.

2 Release 1.1 rebuilt
=====================

The release 1.1 database that this run rebuilt gave every figure of the
released one (setup +57.478 ps, hold +8.429 ps at FF, 55,033 cells, 2,046
hold buffers, ``power_mw`` 87.349, ``clk_core`` 354.1 ps with 42.6 ps of
skew). The detailed placer's mirroring pass after the tree flipped 18,630
cells, against 18,631 in the 1.1 release run and 18,629 in the first
release run of 1.2, so that pass does not repeat exactly, and a rebuild can
differ as the first release run's did.

3 Release 1.2 figures
=====================

Table 1 gives the rebuilt release 1.1 database against the ECO database of
this run. Slack, slew, port skew and power are ``signoff``'s figures, and
the clock figures the layout report's on ``signoff``'s SS extraction.

.. table:: Table 1. Release run at 7ee18da, release 1.1 against release 1.2

   ======================================  ==========================  ==========================
   Figure                                  Release 1.1 (rebuilt)       Release 1.2 (ECO)
   ======================================  ==========================  ==========================
   Setup slack at SS                       +57.5 ps                    +54.6 ps
   Hold slack at SS / TT / FF              +25.4 / +15.8 / +8.4 ps     +22.7 / +15.1 / +8.2 ps
   Cells added, moved, resized             --                          296, 0, 0
   Nets rerouted                           --                          613 (bound 1,098)
   Cells                                   55,033                      55,329
   Hold buffers                            2,046                       2,097 (51 of the ECO)
   ``clk_core`` insertion, registers, SS   354.1 ps                    354.2 ps
   ``clk_core`` register skew, SS          42.6 ps                     42.5 ps
   ``clk_fabric`` insertion, SS            166.4 to 194.9 ps           163.9 to 195.3 ps
   ``clk_fabric`` skew, SS                 28.5 ps                     31.4 ps
   Port skew (``signoff``)                 16.5 ps                     17.9 ps
   Clock pin slew                          55.1 ps                     55.1 ps
   Static IR drop, VDD                     1.40%                       1.40%
   Standard-cell power, workload, TT       11.46 mW                    11.47 mW
   of which clock / sequential /           2.94 / 5.14 / 3.38 mW       2.95 / 5.14 / 3.38 mW
   combinational
   ``power_mw``                            87.349 mW                   87.365 mW
   ======================================  ==========================  ==========================

The ECO added 245 cells in its insertion stage (29 scan flops, 2 clock
gates, 4 clock buffers, the scan enable buffer and 209 cone cells) and 51
hold buffers in its hold stage, and routed again 318 nets that it touched
and 16 that earlier routes had split on pin shapes, with no router
violation. Its six new clock nets carry the double-spacing rule. The
coupling screen listed 83 routed nets beside 41 of the 1,360 ``clk_core``
tree nets, and none was routed again. ``clk_core`` insertion and skew
stayed within 0.1 ps of release 1.1, and ``clk_fabric``'s new flip-flops
are clocked within 163.9 to 195.3 ps, so its skew is 31.4 ps where the
first release run left 71.7 ps.

The testbench passed every run on the patched RTL and on both netlists,
and coverage, mutants, frozen, goals and record passed. The scan shift
simulation passed all 16 chains of the ECO netlist (``clk_fabric`` chain
of 682 flops), the four-state runs passed on the patched RTL and its
synthesis, and every hand-off view of the ECO database was made and
checked.

The picture of the routed ECO database is runs/route_rel12b.png, and that
of the ECO region runs/eco1_region.png.

4 What this run does not show
=============================

* The ``clk_core`` target was met on a start equal to the released
  database. On the first release run's rebuilt start, trials eco1e and
  eco1h of the same ECO moved ``clk_core`` by 2.1 and 2.3 ps, over the
  target. Which start a rebuild gives depends on the mirroring pass above.
* Setup at SS is +54.6 ps, 2.1 ps over the bound of +52.5. Trial eco1h
  gave +71.4 ps on the other start.
* ``clk_fabric`` insertion was compared at SS only in the release run;
  section 5 adds TT and FF from the same databases.
* ``signoff``'s routing check notes that it held the nets with a
  non-default rule to the LEF's spacing, not to the rule's, so the double
  spacing of the six new clock nets is the router's alone.
* The coupling screen is a report. Routing its nets again with double
  spacing did not converge (eco1f, eco1g).

runs/signoff.csv holds this run's figures. Each configuration was run once
more with ``--record`` on this build folder, from its clone beside the lock
(``--record`` is refused together with ``--release``): ``kirton_rce`` read
SIGNOFF PASS and wrote the figures it already held, and
``kirton_rce_eco1`` read SIGNOFF OPEN on equiv and replaced run eco1's
figures with this run's.

5 Read again on this build
==========================

After the release, the run's build folder (both databases and both
``signoff`` output folders) was read again, with no stage rebuilt:

* ``signoff run signoff/kirton_rce_eco1.toml --only equiv`` (``signoff``
  1.6d, patience 4, from the clone beside the lock, into a folder of its
  own), as the 'tool:' row asks to be tried again: equiv 5 of 6 items, the
  same 23 decoder registers undecided, 686 s.
* The layout report (scripts/layout_report.tcl as of commit 4454777) on
  each database with ``signoff``'s SS, TT and FF extractions, in a session a
  corner. Its count of the designed ``clk_core`` tree's gate level had taken
  every ICG of the block, ``clk_fabric``'s seven (nine after the ECO) too:
  the level holds 134 cells in both databases, not the 141 and 143 of the
  release run's reports. No latency figure changed.
* scripts/cone_equiv.py as of commit 4454777, which reads Liberty through
  the shared scripts/liberty_reader.py: 273 of 273 decoder registers proved
  on this run's netlists, in 328 s on 4 threads.

Table 2 gives the clock figures at each corner. The new ``clk_fabric``
flip-flops fall inside the domain's earlier range at TT and FF, so its skew
there is 0.2 and 1.7 ps smaller than release 1.1's; ``clk_core`` moves by
0.1 ps at most at every corner.

.. table:: Table 2. Clock figures by corner, layout report at 4454777 on the databases of this run

   ===========================================  ==========================  ==========================
   Figure                                       Release 1.1 (rebuilt)       Release 1.2 (ECO)
   ===========================================  ==========================  ==========================
   ``clk_core`` register insertion, SS          354.1 ps                    354.2 ps
   ``clk_core`` register insertion, TT          271.6 ps                    271.7 ps
   ``clk_core`` register insertion, FF          227.5 ps                    227.6 ps
   ``clk_core`` register skew, SS / TT / FF     42.6 / 38.5 / 39.9 ps       42.5 / 38.5 / 39.9 ps
   ``clk_fabric`` insertion, SS                 166.4 to 194.9 ps           163.9 to 195.3 ps
   ``clk_fabric`` insertion, TT                 118.0 to 141.1 ps           118.6 to 141.5 ps
   ``clk_fabric`` insertion, FF                 91.1 to 111.4 ps            93.2 to 111.7 ps
   ``clk_fabric`` skew, SS / TT / FF            28.5 / 23.1 / 20.2 ps       31.4 / 22.9 / 18.5 ps
   ``clk_fabric`` sinks                         653                         682
   ``clk_core`` tree, gate level cells          134 (141 first reported)    134 (143 first reported)
   ===========================================  ==========================  ==========================
