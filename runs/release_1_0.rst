.. ============================================================================
.. release_1_0.rst  Release 1.0 run of kirton_rce
.. ============================================================================

==========================
Release 1.0: run signoff
==========================

1 Run
=====

Commit 0124743 was cloned into an empty folder, and ``make
signoff THREADS=8`` ran once, without a resume, from synthesis to GDS, the
M8/M9 check, the whole ``signoff`` run, the layout report, ``make
handoff``, the four-state run and the scan shift simulation, in 66 minutes.
``signoff run signoff/kirton_rce.toml --release`` then ran twice on the
same build folder: in the clone, where no lock folder lies beside it, and in
a second clone of the same commit beside the lock folder, so that lock was
compared.

.. code-block:: text

   PASS   flow           run to GDS in build/flow/signoff
   PASS   gds-layers     no shape above M7
   PASS   signoff        verdict below
   PASS   layout-report  figures in build/flow/signoff/reports/layout.txt
   PASS   handoff        views and their checks in build/handoff/signoff
   PASS   xprop          four-state run after reset
   PASS   scan-shift     shift through every chain
   SIGNOFF PASS kirton_rce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   --release, beside the lock folder:
   SIGNOFF PASS kirton_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Figures
=========

Every figure of the run equals run m9's (setup slack 0.05681 ns at SS,
hold slack 0.002232 ns at FF, 56,694 cells, 87.922 mW), and the record
check passed all 17 items against runs/signoff.csv. Stage times on 8
threads: placement 304 s, clock tree 130 s, global route 140 s, detailed
route 1,252 s, ECO 67 s (4 swaps, no buffer), final 77 s. The layout
picture is runs/route_m9.png, byte for byte the run's own.

Every hand-off view was made and passed its check (build/handoff/signoff,
MANIFEST.txt): database and DEF identical to the run's, GDS with 605,023
shapes and none above M7, LEF 214.596 x 126.360 um with 1,016 signal pins
and 32 VDD and 33 VSS feed points, Liberty at SS, TT and FF within 0.6 ps of
the block's own timing at 8 figures each, both netlists linking, SPEF of
57,924 nets at each corner, and the SDC of both modes.

3 Not covered
=============

The DRC deck ran on 58 of the die's 286 windows, as ``signoff`` samples
them. The TT and FF SPEF are the one extraction that the kit's rules give.
The Liberty models are of mode func, without derates.
