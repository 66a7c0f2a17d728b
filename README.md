# Kirton-RCE

Kirton-RCE is the frame relocation and compaction engine of a deduplicating
CXL memory expander. It moves a shared 4 KiB frame to a new place in DRAM
while the host keeps using it: firmware posts a relocation over AHB-Lite, the
engine copies the frame's 64 lines through a whole-frame buffer with
single-error correction, answers every host lookup of a frame in motion with
the frame that holds the line's current data, and swaps each referring remap
entry to the new frame by compare-and-swap. The block is implemented flat as
`kirton_rce` in ASAP7 on a seven-layer stack (M1 to M7), with `clk_core` at
850 MHz, `clk_fabric` at 250 MHz and 13 SRAM macros.

![Routed block, release 2.1, run r4a at 7d463ca, whose layout r5a repeats](runs/route_rel21.png)

## Sign-off state

Release 2.1 mends four RTL defects of release 2.0 that are seen at the
ports: a fabric reset could give a walk the wrong arena base, a core reset
that met a retirement could give a MOVE two records, a RELEASE behind a
MOVE held by a list-error entry was never taken, and an abandon record
could say POISONED when no poisoned word was written. The `ARENA_BASE`
crossing now has a scheme whose reason holds, a core copy clock-gated by
the synchronized ENABLE (implementation specification, section 2), and a
RELEASE reaches the core on a handshake of its own (interface
specification, section 9.2). It is a new layout from synthesis, with one
change to release 2.0's flow: the allocation clock gate is copied per tile
like the other wide gates (runs/release_2_1.rst). **Release 2.1 is commit
96df93a.** Two clean builds of that commit (runs r5a and r5b, one
uninterrupted `make signoff THREADS=8` each, runs/release_2_1.rst, section
6) read **SIGNOFF PASS** with 29 checks passed, lock among them, and every
project check passed. `signoff run signoff/kirton_rce.toml --release` on
r5a's build folder, from its clone beside the lock, read **SIGNOFF PASS**
with 29 checks passed, and the pending list is empty. runs/signoff.csv
holds the figures of run r4a (commit 7d463ca, the same RTL and flow), which
r5a and r5b reproduce. Of release 2.0's targets, `clk_core` insertion
(342.5 ps against 330 ps) stays open; every other target is met, with the
spare flops drawing 0.123 mW of the 0.05 mW set aside for spare cells inside
the met `power_mw` goal.

Release 2.0 is commit 3f0a508: **SIGNOFF PASS** in two clean builds and at
`--release` (runs/release_2_0.rst, section 8). Its RTL has the four defects
above.

Release 1.2 is commit 7ee18da, an ECO on release 1.1's routed database. It
is **not signed off**: `signoff`'s equivalence check left 23 SECDED decoder
registers undecided against a new synthesis of the patched RTL, with the
project's own cone proof standing in (runs/release_1_2b.rst). Its patches,
ECO scripts, own proof target and configuration stay at that commit, and
its plan is doc/eco_coalescing.rst. Release 2.0 takes its function into the
RTL, and its equivalence check compares with 2.0's own synthesis, so the
'tool:' row of release 1.2 is gone from signoff/pending.

Release 1.1 is commit ed55767, the layout released before 2.0: **SIGNOFF PASS**
in `make signoff` (28 checks) and at `--release` (29), runs/release_1_1.rst.
Release 1.0 (commit 0124743) stays as released.

## Release 2.1 targets

Release 2.0's targets stand for release 2.1. The figures below are those of
the release run r5a at commit 96df93a. Slack, slew,
power and IR are `signoff`'s; the clock tree figures are the layout
report's on `signoff`'s SS extraction, without derate.

| Target | Limit | Release 2.0 (r1, 3f0a508) | Release 2.1 (r5a, 96df93a) | State |
| --- | --- | --- | --- | --- |
| `signoff` | SIGNOFF PASS at `--release`, pending empty | SIGNOFF PASS (29) | SIGNOFF PASS in `make signoff` (both builds) and at `--release` (r5a), 29 passed, pending empty | met |
| Mends | each case at the ports fails on 2.0 and passes | -- | eight bench cases in four runs fail on release 2.0's RTL and pass (doc/verification.rst, section 2.2; runs/release_2_1.rst, section 2) | met |
| Setup at SS | >= +52.5 ps | +54.9 ps | +77.2 ps (`u_scheduler.alloc_entry[0]` to a walker chunk gate's enable) | met |
| Hold, both modes | >= +5 ps at FF, >= 0 at SS and TT | +8.5 / +14.8 / +22.4 ps | +8.4 / +15.4 / +20.8 ps at FF / TT / SS | met |
| Routed logic cells, spares apart | <= 55,500 | 55,161 | 55,023 | met |
| Spare cells | every logic cell within 25 um of a group | 58 groups, 1,102 cells, 116 flops; worst 20.2 um | 59 groups, 1,121 cells, 123.0 um2; 118 flops (112 `clk_core`, 6 `clk_fabric`) in no chain; worst logic cell 20.3 um from a group; picture runs/spares_rel21.png | met |
| `power_mw` (goal) | <= 87.45 mW | 87.326; spare cells 0.118 mW | 87.306; standard cells: clock 2.77, sequential 5.32, combinational 3.31 mW; spare cells 0.123 mW (`signoff`'s instance power table), over the 0.05 mW allowed for them | met; spares over their share |
| `clk_core` insertion | <= 330 ps; never above 354.1 | 345.5 ps | 342.5 ps | **open** (target), bound met |
| `clk_core` register skew | <= 40 ps; never above 42.6 | 35.7 ps | 35.6 ps (52.8 before the balance stage) | met |
| Hold buffers | <= 2,000; never above 2,097 | 1,762 | 1,744 | met |
| Spare flops' arrival | reported apart | `clk_core` 310.1 to 340.1 ps, `clk_fabric` 171.0 to 181.7 ps | `clk_core` 317.9 to 340.5 ps, `clk_fabric` 173.6 to 178.7 ps | reported |
| `clk_fabric` | reported | 159.9 to 202.7 ps, skew 42.8 ps | 168.2 to 208.8 ps, skew 40.6 ps | reported |
| Clock pin slew at TT | <= 60 ps | 54.5 ps | 47.8 ps | met |
| Port skew | 5% of the period | 14.5 ps (`clk_fabric` 25.7) | 11.0 ps (`clk_core`, SS; `clk_fabric` 21.7 ps against 200 ps) | met |
| IR, SLVT, M8/M9 | <= 3%; <= 32%; 0 shapes | VDD 1.40%, VSS 1.26%; 0%; 0 | VDD 1.40%, VSS 1.26% (`signoff`); 0% SLVT; no shape above M7 | met |
| Electrical limits, port budgets | Liberty and SDC limits; port budgets as 1.1 | met | 0 pins over slew or capacitance at SS, TT and FF in both modes (worst slew 0.280 ns against 0.32 ns); every port path meets setup and hold (`signoff` slack, 36 of 36 items) | met |
| Floorplan | keep-out, pin edges, clock pins, M7 feed points | met | floorplan check passes on the placed and the routed database: keep-out empty of cells, wires and pins, 1,016 pins on their edges and layers, clock pins within 3 um of their places | met |
| Scan chains | 16, one domain each, balanced within 10%, each shifts | 15 x 780 to 781, 1 x 682 | 15 `clk_core` chains of 783 to 784 flops, one `clk_fabric` chain of 677; the shift run passes 16 of 16 chains | met |
| Four-state reset | runs from X | passes | `make xprop` passes both resets together, each alone and the minimum length | met |
| Hand-off views | made and checked | made | `make handoff`: every view made and checked, the spare-cell map among them | met |
| `frame_cycles` | 128 | 128 (130 cold) | 128 (130 cold, `signoff` goal) | met |
| Drop-in for 1.1 | same ports, pins, die and core | abstract equal to ed55767's | abstract equal to commit ed55767's (`make compare-abstract`) | met |
| Reproducible | equal databases at every stage, equal GDS | r1 and r2 equal | r5a and r5b equal at all 14 stages (stage checksums) and to r4a and r4b; GDS equal on all 40 layers (layout XOR, r4a against r4b and r5a against r5b); the same `signoff` figures and layout report in all four | met |
| Testbench | every run on RTL and netlists | 16 of 16 items, gatesim 24 of 24 | bench 16 of 16 items (12 runs, eight cases of the mends after four main tests), gatesim 24 of 24 | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7%, 98.9%; 29, 18 | 99.7% of lines, 98.9% of branches; mutants 29 of 30 and 18 of 20, three survivors (in the walker, the scheduler and the back-pointer cache) | met |
| Review | findings with fixes and covering runs | V1 to V18 | W1 to W4 on the mends (doc/design_review.rst, section 6); W1 answered in the specification and listed below | met; W1 listed |

Open in release 2.1:

- `clk_core` insertion 342.5 ps against the 330 ps target, 3.0 ps better
  than release 2.0. Release 2.0's four attempts stand (below); release 2.1
  made none of its own on the insertion.
- The spare flops draw 0.123 mW, over the 0.05 mW set aside for spare
  cells; the block's total meets its goal.
- `clk_fabric` skew is 40.6 ps; it has no bound.
- After a core reset whose drain ends at `DRAIN_LIMIT`, a poisoned beat
  that the fabric accepts later is not in the ABANDONED record (review
  finding W1). The record cannot wait for a fabric that has stopped
  answering, so the interface specification (section 3.2) gives POISONED
  the moved mask's cut. No bench case reaches the limit.
- The back-pointer cache does not tell arenas apart. The interface
  specification (section 7.2) now asks for an INVALIDATE after every change
  of `ARENA_BASE`, including the change that a fabric reset makes, since a
  walk at the old base may still run.
- Three mutants survive, as in release 2.0.
- The bench's AHB monitor expects a wait state on a read right behind a
  RELEASE, which the interface specification (section 8.1) does not give
  and the design does not insert. No run of the regression puts a read
  there, so none fails; the monitor is not mended (verification plan, section 1.2).
- The balance stage repeats about 15 lines of the hold ECO's reroute
  sequence (flow/balance.tcl and flow/eco.tcl), as in release 2.0.
- No ECO or metal-only change was made for release 2.1, so no ECO scripts
  or patches wait in the tree; release 1.2's stay at commit 7ee18da.

## Release 2.0 targets

The figures below are those of the release run r1 at commit 3f0a508, whose
second build r2 gave the same figures. Slack, slew, power and IR are `signoff`'s;
the clock tree figures are the layout report's on `signoff`'s SS
extraction, without derate.

| Target | Limit | Release 1.1 (ed55767) | Release 1.2 (7ee18da) | Release 2.0 (run r1, 3f0a508) | State |
| --- | --- | --- | --- | --- | --- |
| `signoff` | SIGNOFF PASS at `--release`, pending empty | PASS (29) | OPEN on equiv; FAIL at `--release` | SIGNOFF PASS in `make signoff` (both builds) and at `--release` (r1), 29 passed, pending empty | met |
| Setup at SS | >= +52.5 ps | +57.5 ps | +54.6 ps | +54.9 ps (`mem_rd_req_ready` to the skid gate's enable) | met |
| Hold, both modes | >= +5 ps at FF, >= 0 at SS and TT | +8.4 / +15.8 / +25.4 ps | +8.2 / +15.1 / +22.7 ps | +8.5 / +14.8 / +22.4 ps at FF / TT / SS | met |
| Routed logic cells, spares apart | <= 55,500 | 55,033 | 55,033 and 296 added | 55,161 | met |
| Spare cells | every logic cell within 25 um of a group | -- | -- | 58 groups (24 on the lattice, 34 added), 1,102 cells, 120.9 um2; 116 flops, 106 on `clk_core` and 10 on `clk_fabric`, in no chain; worst logic cell 20.2 um from a group (`make check-spares` on the final database); picture runs/spares_rel20.png | met |
| `power_mw` (goal) | <= 87.45 mW | 87.349 | 87.365 | 87.326; standard cells 11.43 mW: clock 2.78, sequential 5.27, combinational 3.38, leakage 0.04; spare cells 0.118 mW (their flops' clock pins, `signoff`'s instance power table), over the 0.05 mW allowed for them | met; spares over their share |
| `clk_core` insertion | <= 330 ps; never above 354.1 | 354.1 ps | 354.2 ps | 345.5 ps | **open** after four attempts (target), bound met |
| `clk_core` register skew | <= 40 ps; never above 42.6 | 42.6 ps | 42.5 ps | 35.7 ps (50.1 before the balance stage) | met |
| Hold buffers | <= 2,000; never above 2,097 | 2,046 | 2,097 | 1,762 | met |
| Spare flops' arrival | reported apart | -- | -- | `clk_core` 310.1 to 340.1 ps, `clk_fabric` 171.0 to 181.7 ps | reported |
| `clk_fabric` | reported | 166.4 to 194.9 ps, skew 28.5 | 163.9 to 195.3 ps, skew 31.4 | 159.9 to 202.7 ps, skew 42.8 ps | reported |
| Clock pin slew at TT | <= 60 ps | 55.1 ps | 55.1 ps | 54.5 ps | met |
| Port skew | 5% of the period | 16.5 ps | 17.9 ps | 14.5 ps (`clk_core`, SS; `clk_fabric` 25.7 ps against 200 ps) | met |
| IR, SLVT, M8/M9 | <= 3%; <= 32%; 0 shapes | 1.40%; 0%; 0 | 1.40%; 0%; 0 | VDD 1.40%, VSS 1.26%; 0%; 0 (own script) | met |
| Electrical limits, port budgets | Liberty and SDC limits; port budgets as 1.1 | met | met | 0 pins over slew or capacitance at SS, TT and FF in both modes (worst slew 0.269 ns against 0.32 ns); every port path meets setup and hold (`signoff` slack, 36 of 36 items) | met |
| Floorplan | keep-out, pin edges, clock pins, M7 feed points | met | met | floorplan check passes on r1's placed database and, with the routed-wire test of commit a1e6398 (after the release), on its routed database: keep-out empty of cells, wires and pins, 1,016 pins on their edges and layers, clock pins within 3 um of their places; the abstract's check: VDD 32 and VSS 33 feed points on M7 | met |
| Scan chains | 16, one domain each, balanced within 10%, each shifts | 16 | 16 | 15 `clk_core` chains of 780 to 781 flops, one `clk_fabric` chain of 682; the shift run passes 16 of 16 chains (`make scan-shift`) | met |
| Four-state reset | runs from X | passes | passes | `make xprop` passes both resets together, each alone and the minimum length | met |
| Hand-off views | made and checked | made | made | `make handoff`: every view made and checked, the spare-cell map among them | met |
| `frame_cycles`, redirect | 128; within 3 core cycles | 128; 3 cycles | 128 | 128 (130 cold, `signoff` goal); the redirect answer is checked on every lookup of the bench runs, which pass | met |
| Drop-in for 1.1 | same ports, pins, die and core | -- | -- | abstract equal to commit ed55767's: SIZE 214.596 by 126.36, 1,018 pins and 1,601 pin shapes (`make compare-abstract`, both builds) | met |
| Reproducible | equal databases at every stage, equal GDS | rebuilds differed at the tree stage | -- | r1 and r2 equal at all 14 stages (stage checksums), GDS equal on all 40 layers (layout XOR), the same `signoff` figures; the mirroring pass runs in a session of its own (runs/release_2_0.rst, section 2) | met |
| Testbench | every run on RTL and netlists, coalescing with two seeds | 12 of 12 | patched bench | bench 16 of 16 items (12 runs, the coalescing run in two of them, seeds 2 and 1), gatesim 24 of 24 | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7%, 98.9%; 29, 18 | passes | 99.7% of lines, 98.9% of branches; mutants pass with three survivors (in the walker, the scheduler and the back-pointer cache) | met |
| Review | findings with fixes and covering runs | C1 to C13 | E1 to E11, A1 to A14 | V1 to V18 (doc/design_review.rst, section 5) | met |

Open in release 2.0:

- `clk_core` insertion 345.5 ps against the 330 ps target, 8.6 ps better
  than release 1.1's 354.1 ps; listed after four attempts, as the change
  request allows. The attempts: the copied FIFO word and record gates (tree
  stage aim 372.4 to 353.4 ps at placement), the balance stage limited at
  the run's own insertion (run d1b), the balance limited at release 1.1's
  insertion (d1c, c1: 352.5 ps), and the same limit with a 12 ps margin
  (e2, r1: 345.5 ps). The cause is the trunk: in r1 the pin and the root
  with its four trunk levels take 179.5 ps before any branch begins, for
  the earliest and the latest register alike, and the latest register's
  branch then passes three delay levels (61.9 ps). The balance stage slows
  early branches and resizes late ones; it does not rebuild the trunk,
  which the tree stage lays out, and that is where a further attempt would
  start.
- Setup at SS is +54.9 ps, 2.4 ps above its bound, on an enable from an
  input port (`mem_rd_req_ready` to the skid gate), like the memory port
  queue gates that now take a delay buffer ahead of their clock pin. The
  12 ps margin cost 1.8 ps of it against c1.
- The spare flops draw 0.118 mW, over the 0.05 mW that the change request
  set aside for spare cells; the block's total meets its goal because the
  balance stage's smaller buffers give back more.
- `clk_fabric` skew rose from 28.5 to 42.8 ps with the coalescing flops and
  eight spare flops on the stock tree; it has no bound.
- The balance stage repeats about 15 lines of the hold ECO's reroute
  sequence (flow/balance.tcl and flow/eco.tcl, found by the duplicates
  tool); both stay as the release runs used them. The ECO scripts of
  release 1.2 that repeated the flow left the build with the ECO.

The register skew, open in the candidate runs c1 and c2 at 4b6f5f8 (42.8
ps, 0.2 ps over release 1.1), closed with the balance stage's margin under
the insertion limit raised from 5 to 12 ps: 35.7 ps in runs e2, r1 and r2
(runs/release_2_0.rst, sections 7 and 8).

## Release 1.2 targets

The figures below are those of the release run at commit 7ee18da
(runs/release_1_2b.rst): the ECO database against the release 1.1 database
that the same run rebuilt, whose figures equal the released ones.

| Target | Limit | Release 1.1 | Release 1.2 (run signoff at 7ee18da) | State |
| --- | --- | --- | --- | --- |
| `signoff` | SIGNOFF PASS at `--release`, pending empty | SIGNOFF PASS (29 at `--release`) | SIGNOFF OPEN, 28 passed; SIGNOFF FAIL at `--release`, 29 passed: equiv leaves 23 SECDED decoder registers undecided (15 in the run at 6fd72c8; patience 4, 12 and 40 tried), listed as a 'tool:' row; the own proof passes 273 of 273 | **open** |
| ECO size | cells_moved 0, cells_resized <= 50, nets_rerouted <= 1,098 (2% of 54,911) | -- | 0 moved, 0 resized, 613 nets rerouted (goals in the configuration) | met |
| Cells added, fill aside | <= 500 | -- | 296: 29 scan flops, 2 clock gates, 4 clock buffers, 1 scan enable buffer, 209 cone cells, 51 hold buffers | met |
| Setup at SS | >= +52.5 ps | +57.5 ps | +54.6 ps (trial eco1h on the other rebuilt start: +71.4 ps) | met |
| Hold | >= +5 ps at FF, >= 0 at SS and TT, both modes | +8.4 / +15.8 / +25.4 ps at FF / TT / SS | +8.2 / +15.1 / +22.7 ps at FF / TT / SS | met |
| `clk_core` insertion and skew | within 2 ps of 1.1 (layout report) | 354.1 ps, skew 42.6 ps | 354.2 ps, skew 42.5 ps (+0.1, -0.1 ps); on the first release run's rebuilt start +2.4 (release at 6fd72c8), +2.1 (eco1e) and +2.3 ps (eco1h) | met in this run, see below |
| `clk_fabric` insertion and skew | reported | SS 166.4 to 194.9 ps, skew 28.5 ps; TT skew 23.1 ps; FF skew 20.2 ps | SS 163.9 to 195.3 ps, skew 31.4 ps, the new flops behind two BUFx12 levels (71.7 ps without them, release run at 6fd72c8); TT 118.6 to 141.5 ps, skew 22.9 ps; FF 93.2 to 111.7 ps, skew 18.5 ps (TT and FF: layout report at 4454777 on the same databases, runs/release_1_2b.rst, section 5) | reported |
| `power_mw` | <= 87.40 mW (goal) | 87.349 mW; standard cells 11.46 mW (clock 2.94, sequential 5.14, combinational 3.38) | 87.365 mW; standard cells 11.47 mW (clock 2.95, sequential 5.14, combinational 3.38) | met |
| Clock pin slew, electrical limits | <= 60 ps; Liberty and SDC limits | 55.1 ps | 55.1 ps; electrical passes | met |
| Port budgets and skew | as 1.1 | met, port skew 16.5 ps | met, port skew 17.9 ps | met |
| IR per rail, SLVT share, M8/M9 | <= 3%; <= 32%; 0 shapes | VDD 1.40%; 0%; 0 | VDD 1.40%; 0%; 0 (own script) | met |
| Keep-out, pin edges, pins | unchanged | met | frozen check: ports, pins, pin order and outline unchanged | met |
| Scan | every chain shifts | 16 chains | 16 chains, `clk_fabric` chain 653 to 682 flops; shift simulation passes all 16 on the ECO netlist (own script) | met |
| Four-state reset | no control output unknown | passes | passes on the patched RTL and its synthesis (own script) | met |
| Hand-off views | made and checked | made | all views of the ECO database made and checked (`make handoff RUN=eco1`) | met |
| Testbench | released runs pass; coalesce run with two seeds | 12 of 12 | bench passes on the patched RTL, gatesim 24 of 24 on the netlists; coalesce in 2 runs, 13 of 13 cases each | met |
| Coverage | 90% of lines and branches | 99.7%, 98.9% | passes on the patched RTL | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | passes; the same three survivors as 1.1, none in the new logic | met |
| Review | findings with fixes and covering runs | C1 to C13 | E1 to E11 on the plan, A1 to A14 on the amended plan (doc/design_review.rst, Tables 2 and 3) | met |

Open in release 1.2, each with its attempts and cause in runs/release_1_2b.rst
and runs/eco1.rst:

- equiv on the SECDED decoder: 15 registers undecided in the release run
  at 6fd72c8 (patience 4 and 12, and 40 on its build), 23 in that at
  7ee18da, and again the same 23 when tried once more with `signoff` 1.6d
  on that run's build (686 s, runs/release_1_2b.rst, section 5). The
  engine's conflict limit does not follow patience, and its
  rtl check leaves all 264 decoder registers to random cycles in release
  1.1 too. The own check `make eco-cone-equiv` (at commit 7ee18da) proves all 273 registers on
  both release runs' netlists and stands in, with `scan_en` held at 0 and
  the cut points matched by name.
- `clk_core` within 2 ps is met in this run, whose rebuilt release 1.1
  equals the released one, and missed on the other start that a rebuild can
  give (release run at 6fd72c8 +2.4 ps, trials eco1e +2.1 and eco1h +2.3
  ps). Three attempts: the ECO as first released, double spacing on every
  new net (eco1c, eco1d, not converging), and double spacing on the nets
  that the coupling screen lists (eco1f, eco1g, not converging). The cause
  is new nets laid beside `clk_core` gate outputs; the screen now lists
  them as a report.
- A rebuild of release 1.1 is not exact: the detailed placer's mirroring
  pass after the tree flipped 18,629, 18,630 and 18,631 cells from equal
  input in three builds, and the build with 18,629 differed from global
  route on (within the record's 2%). Release 1.1's scripts stay as released.
- Setup at SS is +54.6 ps, 2.1 ps above its bound.
- The ECO's final and hold scripts repeat about 30 lines of the flow's
  final and ECO stages (found by the duplicates tool); release 1.1's
  scripts stay as released. The Liberty reader that scripts/cone_equiv.py
  repeated from scripts/check_handoff_liberty.py is one module since
  commit 4454777 (scripts/liberty_reader.py).

The tree targets that release 1.1 left open stay open and are not reopened
by the ECO: `clk_core` insertion 354.2 ps and skew 42.5 ps in the release
run, and the hold buffer count, 2,097, of which 51 are the ECO's.

## Targets and results

The figures below were measured on the runs named, at the commits named.
Run records are in runs/ and the table of runs in runs/runs.rst. Slack,
slew, power and IR are `signoff`'s figures on its own extraction; the
clock tree figures are the layout report's on `signoff`'s SS extraction,
without derate. Figures that rest on the typical-only SRAM models are
estimates. Release 1.0's figures are those of its run signoff at commit
0124743, which equalled run m9's; release 1.1's are those of run signoff at
commit ed55767.

| Target | Limit | Release 1.0 | Release 1.1 | State (1.1) |
| --- | --- | --- | --- | --- |
| Setup, `clk_core` 850 MHz, 5% OCV | >= 0 at SS, TT, FF; 1.1: no worse than +56.8 ps at SS | SS +56.8, TT +236, FF +337 ps; shift +5.9 ns | SS +57.5, TT +238.8, FF +332.4 ps; shift +5.9 ns | met |
| Hold at SS, both modes | >= 0 | +20.4 ps | +25.4 ps | met |
| Hold at TT, both modes | >= 0 | +9.3 ps | +15.8 ps | met |
| Hold at FF, both modes | >= 0; 1.1: >= +5 ps | +2.2 ps | +8.4 ps | met |
| Hold buffers in the routed block | 1.1: <= 2,000 | 3,602 | 2,046 (by class in runs/closure_1_1.rst, Table 2) | **open** |
| Clock pin slew at TT | <= 60 ps | 48.9 ps | 55.1 ps, 0 pins over | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over at SS, TT and FF | met |
| Port skew | 5% of the period | 24.6 ps against 58.8 ps | 16.5 ps against 58.8 ps | met |
| Clock pins | 1.1: on the south edge under each tree's sinks' centre | `clk_core` at x 199.116, `clk_fabric` at x 122.220 | `clk_core` at x 104.508 (centre 104.6), `clk_fabric` at x 90.972 (centre 91.0), on M5; no other pin moved (floorplan check in CI) | met |
| `clk_core` insertion at SS | 1.1: <= 330 ps | 354 to 436 ps | registers 311.6 to 354.1 ps, SRAM pins 279.9 to 300.0 ps | **open** |
| `clk_core` skew at SS | 1.1: <= 40 ps | 82 ps | 42.6 ps among registers (`signoff`'s own clock skew figure 39.9 ps); SRAM pins 45.6 ps before the registers' mean, by design | **open** |
| Tree report (own script) | 1.1: levels and where the latency goes | -- | latest register: pin 9.0, trunk 181.8, gate 58.5, middle 53.6, leaf 51.2 ps; cells: root 1, trunk 23, gate level 134, middle 174, leaf 631, delay 396 (the report at 4454777 on the rebuilt database of the release run at 7ee18da; run signoff at ed55767 gave 141, counting `clk_fabric`'s seven gates too) | met |
| `clk_fabric` insertion at SS | reported | 179 to 205 ps | 166.4 to 194.9 ps, skew 28.5 ps | reported |
| Port budgets | mem 530 ps, lk and rt 410 ps, AHB-Lite 2.0 ns | as budgeted; all port paths meet setup and hold | as budgeted; all port paths meet setup and hold | met |
| Redirect answer | <= 3 core cycles after the lookup enters | 3 cycles | 3 cycles, checked on every lookup of the 12 testbench runs | met |
| Compare-and-select | one cycle | one register stage | one register stage (implementation specification, section 4.1), timed at 850 MHz | met |
| Throughput `frame_cycles` | <= 128 | 128 (cold 130) | 128 (cold 130) | met |
| Cells | about 50,000 (`TRACKER_DEPTH` 4 to 12); 1.1: <= 55,200 routed | 51,773 synthesized; 56,694 routed | 51,773 synthesized; 55,033 routed, with 1,322 tree cells and 2,046 hold buffers | met |
| Utilization and outline | 52% at 1.7:1 at the floorplan; die_area_um2 <= 27,117 | 58.3% routed; 27,116 um2 | 57.5% routed; 214.596 x 126.360 um, 27,116 um2 | met, frozen |
| Pin edges | memory port east, lookup and retarget west, AHB-Lite, clocks, resets and scan south | as specified | 700 east and 192 west on M4 and M6, 124 south on M5 and M7 (floorplan check) | met |
| Keep-out | 14 x 14 um, 60% across, 40% up | empty (run m7) | empty of cells, wires and pins, centre 0.074 um from its place (floorplan check) | met |
| M7 feed points | 40 um pitch each net | VDD 32, VSS 33 | VDD 32, VSS 33 squares of 10.144 um on M7, offset by 20 um; the kit has no bump cell, so each is a bump-sized M7 block pin | met |
| Static IR drop | <= 3% per rail | VDD 1.41%, VSS 1.26% | VDD 1.40% (9.83 mV), VSS 1.26% (8.79 mV), estimate | met |
| Standard-cell power, workload at TT | 1.1: <= 11.5 mW, clock network <= 3.0 mW | 12.07 mW, clock 3.35 mW | 11.46 mW: clock 2.94, sequential 5.14, combinational 3.38, leakage 0.05 mW | met |
| Power, workload at TT (`power_mw` goal) | 1.1: <= 87.35 mW | 87.92 mW | 87.349 mW: SRAMs 75.89 mW = 49.89 typical-only Liberty + 26.00 specification's estimates, both estimates | met |
| SLVT share | <= 32% of instances | 0% | 0% (LVT and RVT only) | met |
| DRC, LVS, routing, antenna | clean | clean beyond the stock rules | no marker beyond the 14 rules that stock blocks break (31,457 stock markers; the deck ran on 58 of the die's 286 windows, as `signoff` samples them); LVS and routing pass; ASAP7 has no antenna rules | met |
| Zero shapes on M8, M9 and their vias | 0 | 0 | 0 (own script) | met |
| Scan chains | 16, one domain each, balanced within 10% | 15 of 780 to 781, one of 653 | 15 `clk_core` chains of 780 to 781 flops, one `clk_fabric` chain of 653; shift simulation passes all 16 (own script) | met |
| Four-state reset run (own script) | no control output unknown after reset | passes (RTL b09de6f; netlist m7) | passes for both resets together and each alone at the minimum length (`make xprop`); netlist runs from all-ones, all-zero, random and unknown starts pass (`make gate-reset`, `make gate-xprop` on the release netlist) | met |
| Testbench, gate simulation | every run passes | 12 of 12; 24 of 24 | 12 of 12 on RTL; 24 of 24 on the netlists | met |
| Coverage | 90% of lines and branches | 99.7%, 98.9% | 99.7% of lines, 98.9% of branches | met |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30, 18 of 20 | 29 of 30 and 18 of 20; every survivor answered (verification plan, section 4) | met |
| Equivalence, RTL against netlist, crossings | pass | pass | pass (569 outputs, 12,365 registers; 12 crossing entries) | met |
| Hand-off views | made and checked | made and checked | LEF, Liberty at SS, TT and FF, SPEF, netlists, SDC by mode, each checked (`make handoff`) | met |
| `signoff` | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS: 28 passed in `make signoff`, 29 with lock at `--release`; the power goal is one of them | met |

Open in release 1.1, each after three attempts (runs/closure_1_1.rst):

- `clk_core` insertion, 354.1 ps against 330 ps. Attempts: the trial trees
  at the tree stage (trials 1 to 8), run m10 with BUFx12 leaves (347.4 ps,
  the best) and the release with the smaller cells that the power goal
  needed (354.1 ps). Cause: seven cells from the pin to a register (root,
  four trunk levels, gate, middle, leaf) at about 30 ps each, the gate and
  middle wires of the widely spread completion FIFO and memory port queue
  gates (up to 62 um), and delay cells sized on placement parasitics that
  shrink less than wire once extracted.
- Register skew, 42.6 ps against 40 ps (41.7 ps in m10). Cause: branches
  are balanced on placement parasitics to within 10 ps at SS; on the
  extraction the wire-heavy branches come out faster than the branches
  balanced with delay cells, and the spread inside the wide gates' branches
  is not balanced (review finding C2). A second balance on the routed
  block was not written.
- Hold buffers, 2,046 against 2,000 (1,813 in m10, where hold at FF was
  +2.2 ps). The ECO margin that lifted hold at FF to +8.4 ps added 48
  buffers and 482 threshold swaps. Most remaining buffers sit on register
  paths whose capture is clocked 25 ps or more after launch at FF.

Other open points: the SRAM power adds the specification's full-activity
estimates to the models' own typical figures, which may count some power
twice; the DRC deck runs on a sample of windows; three mutants survive
`signoff`'s draw, answered by unit tests and an argument; the power goal
is met by 0.001 mW; `clk_fabric` keeps the stock tree builder.
`signoff`'s rtl check settles 337 of its 39,512 compare points by 20,000
random cycles rather than by proof (264 SECDED decoder registers, 46 of
the memory port queue's beat registers and 27 in the retarget, tracker and
walker queues),
and leaves out `mem_wr_tag[9]`, which is unknown in the RTL's random cycles;
its equivalence check compares with `scan_en` at 0 only, and shift is
simulated by the project's own scan shift run. The hold buffer table's
Liberty loading repeats the layout report's (found by the duplicates tool,
not yet shared).

**RTL freeze** was declared at commit 9745536. The one later RTL change,
the reset sequencer (commit b09de6f), was made for a failing own check and
is covered by review finding T3. The outline is frozen at 214.596 x 126.360
um. Release 1.1 changes no RTL.

The block is one flat level, so the flat timing script across a hierarchy
does not apply.

## Release 2.1

| Item | Value |
| --- | --- |
| Commit | 96df93a |
| Run | r5a and r5b: `make signoff THREADS=8` in two clean clones of 96df93a, side by side, then `signoff run signoff/kirton_rce.toml --release` on r5a beside the lock (runs/release_2_1.rst, section 6) |
| Verdict | SIGNOFF PASS in both builds (29 passed) and at `--release` (29 passed); r5a and r5b equal at all 14 stages, and equal to r4a |
| What is new | the four mends in the RTL (arena base per walk and a core copy gated by the synchronized ENABLE, one record per MOVE through a core reset, a RELEASE on its own handshake past a held MOVE and a full FIFO, POISONED from the beats written); the descriptor FIFO 4 x 106 bits; the allocation clock gate copied per tile; the interface specification's reset separations, clock ranges and the rules that a reader at the ports had to guess |
| Pins and views | a drop-in replacement for release 2.0 and 1.1: the same ports, pins, die and core (abstract compared with commit ed55767's); the same views as release 2.0 |
| Before and after (2.0 to 2.1) | setup at SS +54.9 to +77.2 ps; hold at FF +8.5 to +8.4 ps; hold buffers 1,762 to 1,744; routed logic cells 55,161 to 55,023; `clk_core` 309.7 to 345.5 ps (skew 35.7) to 307.0 to 342.5 ps (skew 35.6); `power_mw` 87.326 to 87.306 |
| Still open | `clk_core` insertion 342.5 ps against 330 ps; the spare flops' power over their share; the items listed under the release 2.1 targets |

## Release 2.0

| Item | Value |
| --- | --- |
| Commit | 3f0a508 |
| Run | r1 and r2: `make signoff THREADS=8` in two clean clones of 3f0a508, side by side, then `signoff run signoff/kirton_rce.toml --release` on r1 beside the lock (runs/release_2_0.rst, section 8) |
| Verdict | SIGNOFF PASS in both builds (29 passed) and at `--release` (29 passed); r1 and r2 equal at all 14 stages and by a layout XOR |
| What is new | interrupt coalescing in the RTL (release 1.2's function, `ID[15:8]` 8'h02); 58 spare-cell groups with a spare-cell map among the views; a reproducible flow (the mirroring pass in a session of its own, stage checksums); copied clock gates and a routed balance stage on the `clk_core` tree |
| Pins and views | a drop-in replacement for release 1.1: the same ports, pins, die and core (abstract compared with commit ed55767's); the views of release 1.1 and the spare-cell map (`make handoff`, build/handoff/signoff) |
| Before and after (1.1 to 2.0) | setup at SS +57.5 to +54.9 ps; hold at FF +8.4 to +8.5 ps; hold buffers 2,046 to 1,762; routed logic cells 55,033 to 55,161 with coalescing, spares apart; `clk_core` 311.6 to 354.1 ps (skew 42.6) to 309.7 to 345.5 ps (skew 35.7); `power_mw` 87.349 to 87.326 |
| Still open | `clk_core` insertion 345.5 ps against 330 ps; the spare flops' power over their share; the items listed under the release 2.0 targets |

## Release 1.2

| Item | Value |
| --- | --- |
| Commit | 7ee18da (first release run at 6fd72c8, runs/release_1_2.rst) |
| Run | signoff: `make signoff THREADS=8` in a clean clone (release 1.1, then the ECO), then `signoff run --release` for both configurations beside the lock |
| Verdict | `kirton_rce`: SIGNOFF PASS (28; 29 at `--release`). `kirton_rce_eco1`: SIGNOFF OPEN (28 passed, equiv open); SIGNOFF FAIL at `--release` on equiv. Not signed off (runs/release_1_2b.rst) |
| What is new | interrupt coalescing: `CTRL[12:8]` IRQ_THRESHOLD, `IRQ_HOLDOFF` at 0x054 ([11:0], `clk_fabric` cycles), a wait count, and the new `irq` rule (interface specification, section 8.5); `ID[15:8]` reads 8'h02. With both fields at 0 (their reset values) `irq` is release 1.1's |
| How | an ECO on release 1.1's routed database (eco/ at commit 7ee18da, doc/eco_coalescing.rst): RTL, model and testbench changes are patches applied to a copy; 296 cells added, none moved or resized |
| Pins and views | no port added or removed, no pin moved; the same views as release 1.1 (`make handoff RUN=eco1`, build/handoff/eco1) |
| Scan | the `clk_fabric` chain (15) holds 682 flops, so its `scan_out` is no longer inverted |
| Still open | equiv on the SECDED decoder ('tool:' row, own proof stands in); `clk_core` within 2 ps on the other rebuilt start; the tree targets of release 1.1 |

## Release 1.1

| Item | Value |
| --- | --- |
| Commit | ed55767 |
| Run | signoff: `make signoff THREADS=8` in a clean clone, then `signoff run signoff/kirton_rce.toml --release` beside the lock |
| Verdict | SIGNOFF PASS in `make signoff` (28 passed) and at `--release` (29 passed), runs/release_1_1.rst |
| What changed | a designed `clk_core` tree (flow/core_tree.tcl, specification section 7.2), both clock pins under their sinks' centre, the ECO's hold margin, the hold buffer table, the layout report's tree levels, the `power_mw` goal |
| Pins moved | `clk_core` from x 199.116 to x 104.508 um and `clk_fabric` from x 122.220 to x 90.972 um on the south edge, both on M5; no other pin moved |
| Before and after | setup at SS +56.8 to +57.5 ps; hold at FF +2.2 to +8.4 ps; hold buffers 3,602 to 2,046; routed cells 56,694 to 55,033; `clk_core` 354 to 436 ps (skew 82) to 311.6 to 354.1 ps (skew 42.6); clock network power 3.35 to 2.94 mW; standard cells 12.07 to 11.46 mW; block 87.92 to 87.35 mW |
| Still open | `clk_core` insertion and skew, hold buffer count (above) |
| Views | routed database and DEF, GDS, abstract LEF, Liberty models and SPEF at SS, TT and FF, Verilog netlists with and without physical cells, SDC of each mode with propagated clocks (`make handoff RUN=signoff`, build/handoff/signoff) |
| Documents | doc/integration.rst (chip integration), doc/ir_report.rst (IR drop and power) |

## Release 1.0

| Item | Value |
| --- | --- |
| Commit | 0124743 |
| Run | signoff: `make signoff THREADS=8` in a clean clone, then `signoff run signoff/kirton_rce.toml --release` |
| Verdict | SIGNOFF PASS in `make signoff` and at `--release` (runs/release_1_0.rst) |

## Documents

| Document | Content |
| --- | --- |
| doc/kirton_rce.rst | implementation specification: units, pipelines, memories, floorplan, budgets |
| doc/interface.rst | interface specification: ports, protocols, resets, registers |
| doc/integration.rst | chip integration notes: pins, feed points, keep-out, clocks, resets, scan, budgets, stack |
| doc/ir_report.rst | static IR drop and power report for hand-off |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/release_2_0.rst | release 2.0 plan: coalescing in the RTL, spare cells, the reproducible build, the second pass on the `clk_core` tree |
| doc/eco_coalescing.rst | release 1.2 ECO plan: function and physical (its scripts and patches are at commit 7ee18da) |
| doc/verification.rst | testbench plan, mutants and the project's own checks |
| doc/protocol_models.rst | Murphi models of the redirect protocol |
| doc/reference_model.rst | Python reference model |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys (with its built-in `read_slang` and its ABC,
`yosys-abc`), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
sign-off command `signoff`, whose SIGNOFF PASS is the only sign-off of this
block. `make model` also needs Debian's `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing test: installs what it uses and runs `make ci` |
| `make ci` | lock, reference model tests, GDS layer check self-test, testbench and mutants through `signoff`, flow through placement, floorplan check, `signoff --early`, stage checksum self-test, scan stitching with its self-test, spare cell check and its self-test, four-state check self-test |
| `make final RUN=name` | synthesis to GDS into build/flow/name, each stage redone only when its inputs change |
| `make handoff RUN=name` | hand-off views of a routed run into build/handoff/name (database, DEF, GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlists with and without fill, decap and tap cells, SDC by mode, spare-cell map), each checked and listed in MANIFEST.txt; `make handoff-selftest` feeds each check a bad view |
| `make signoff` | the flow to GDS in build/flow/signoff, then its checks: the M8/M9 check, the whole `signoff` run, the layout report with the clock tree's levels, the hold buffer table, the hand-off views, the abstract against release 1.1, the spare cell check, the stage checksums, the four-state run and the scan shift simulation; outside CI |
| `signoff run signoff/kirton_rce.toml -D run=name` | `signoff` on another run's folder |
| `make scan-shift RUN=name` | shift simulation through all 16 chains of a stitched netlist |
| `make stage-checksums RUN=name`, `make compare-builds BUILD_A=dir BUILD_B=dir` | a checksum of each stage's database (DEF by part, with instance and net flags and global-route guides) into the run folder; the first stage and part where two builds differ. `make stage-checksums-selftest` moves one macro and marks one `dont_touch` |
| `make gds-xor GDS_A=file GDS_B=file` | layout XOR of two GDS files, layer by layer (scripts/gds_xor.py); the GDS layer selftest shows it failing on an extra shape |
| `make compare-abstract RUN=name` | the run's abstract LEF against release 1.1's (commit ed55767 built through the power grid into build/release_1_1): SIZE and every pin's attributes and shapes |
| `make check-spares ODB=file` | spare groups of a placed or routed database (default: the run's final.odb): every logic cell within 25 um of a group, none in the keep-out or a macro, each group complete, gates dont_touch, inputs on their own group's ties, outputs free, flops in no chain and on a clock tree; `make check-spares-selftest ODB=file` feeds it bad groups |
| `make xprop`, `make gate-reset RUN=name` | four-state reset run of the RTL; netlist reset runs from known start states |
| `make model` | the Murphi protocol models, outside CI |
| `tests/unit/run.sh MODULE` | one unit testbench |

`build/` holds every generated file. It may be a link to a cache folder.
