.. ============================================================================
.. design_review.rst  Review findings of the Kirton-RCE plan
.. ============================================================================

================================
Kirton-RCE design review record
================================

1 Scope
=======

The plan was reviewed against the requirements by reading, in two rounds.
The first round worked ordinary operation, limits, errors, mode changes and
budgets. The second round worked the reset sequences, the back-pointer cache,
list errors and the ordering guard. Each finding below gives the failing case,
its severity, the fix taken into the specification (or the reason for none)
and the test or run that covers it. Bench runs are named by their plusargs
(*Kirton-RCE verification plan*, section 2). Model runs are those of
*Kirton-RCE protocol models*.

2 Findings
==========

The findings of both rounds are listed in Table 1. Findings R1 to R11 are from
the first round, S1 to S6 from the second. T1 to T3 came from the first
whole implementation runs rather than from reading, and T4 to T6 from the
closure runs m4 to m9. C1 to C13 are from a third round, which read only the
requirements and the ``clk_core`` tree plan of release 1.1 (specification,
sections 7.1 and 7.2) and worked the farthest sink, a gated leaf beside a free
one, an SRAM tap, scan shift and the fabric tree through it before the flow
changed. Its figures are derived from the plan, not measured. The runs that
cover C1 to C13 are recorded in the closure record of release 1.1.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A write response named only the tracker entry. With some 30 lines of
       one entry outstanding, a line could turn MOVED before its own write
       reached the ordering point, and a host write answered NEW was then
       overwritten by the older copy.
     - serious
     - The write tag is the entry and the line (10 bits). A line turns MOVED
       only on the response with its own tag (interface specification,
       sections 4.2 and 5.3).
     - ``test=reorder``, ``test=lookup_race``; message model.
   * - R2
     - The throughput figure left out the cycles in which chunk beats used
       the read channel, so the goal passed by definition while a cold run
       needs about 130 cycles a frame.
     - serious
     - The figure counts every cycle of a steady-state window of a warm
       second pass, and the cold figure is printed beside it (section 11).
     - ``test=workload``.
   * - R3
     - One chunk staging register shared by several walks held
       ``mem_rd_rsp_ready`` low for about 20 cycles and stalled copy beats.
     - moderate
     - A chunk read is issued only against a free staging line, four lines,
       and ``mem_rd_rsp_ready`` never falls outside reset (section 4.1).
     - ``test=backpressure`` asserts the ready.
   * - R4
     - A fixed poison check pattern decoded as clean or corrected for about
       28% of data values.
     - serious
     - The word is re-encoded and a fixed pair of check bits is inverted, so
       the syndrome is always of weight 2 (section 4.4).
     - ``test=ecc`` decodes every written word.
   * - R5
     - A core reset left reads, writes, swaps and a half-written line
       outstanding with partners that are not reset, and reused tags met
       stale responses.
     - serious
     - Sequenced core reset with a drain that keeps the response readies high
       (section 3.2).
     - ``test=reset_core``.
   * - R6
     - Lookups accepted in the three cycles before the core reset took effect
       were never answered.
     - serious
     - ``lk_req_ready`` falls first, and the pipeline answers the lookups it
       holds before the core logic resets.
     - ``test=reset_core`` checks one answer for every accepted lookup.
   * - R7
     - Cache valid bits lived in the tag macro, which no reset clears, so an
       interrupted invalidation left stale words, and the kit's models OR
       each write into the old word.
     - serious
     - All 256 tag rows are cleared after every core reset before a
       descriptor is taken. The project has plain-write models of the three
       macros.
     - ``test=reset_core`` (reset during an invalidation, then a walk of a
       changed list); four-state Icarus run.
   * - R8
     - A descriptor push in the fabric cycles before the fabric saw the core
       reset got OKAY and was then dropped.
     - moderate
     - The core logic resets only after the fabric has acknowledged, and
       pushes are answered with ERROR from that point. Accepted descriptors
       that were not taken are dropped without a record, which firmware can
       tell (section 3.2).
     - ``test=reset_core`` pushes in each fabric cycle around the handshake.
   * - R9
     - The north zone could not hold the cache macros and the walker, the
       tag macro reached into the lookup band, and short rows had no taps.
     - serious
     - Floorplan redrawn with three 84 um cache columns and 16 um channels;
       rows under 14 um are closed (*Kirton-RCE implementation
       specification*, section 7).
     - Floorplan check in CI; trial placement.
   * - R10
     - A single-point M7 feed gave about 22 mV of static drop against the
       21 mV limit.
     - serious
     - Bump-sized M7 feed pins joining several straps on a 40 um pitch, grid
       sized for the frame buffer's density.
     - IR analysis at sign-off.
   * - R11
     - The placed count left out 8,000 to 10,000 clock-tree and hold buffers.
     - moderate
     - Cells as placed are counted before the clock tree, and the tree and
       hold buffers are reported beside them.
     - Cell count of the trial placement.
   * - S1
     - A core reset cleared the only record of which lines had moved. With
       lines 0 to 31 MOVED and 32 to 63 OLD, a host write to line 3 went to
       B and one to line 40 went to A, and neither re-posting nor keeping B
       recovered both.
     - serious
     - Every frame in motion gets an ABANDONED completion record carrying
       the mask of its MOVED lines, and the completion FIFO is kept over a
       core reset, so firmware knows where each line's data is (sections
       3.2 and 8.4). A record slot is reserved for every frame in motion.
     - ``test=reset_core``; reference model test of the split frame.
   * - S2
     - The cache invalidate was a register write that no crossing ordered
       with the descriptors, so a walk posted right after it could hit old
       chunk words and leave a referrer on the freed frame.
     - serious
     - INVALIDATE is a command in the descriptor FIFO. It waits for every
       walk in progress and clears all 256 tag rows before the next
       descriptor is taken (section 9.2).
     - ``test=conflict`` posts INVALIDATE and MOVE with no gap.
   * - S3
     - An uncorrectable chunk word turned into a swap of a damaged index,
       which failed, counted as done, and let the frame retire with a
       referrer still on it.
     - serious
     - The walk stops at the failing chunk, the record carries LIST_ERROR,
       and the entry stays in use, redirecting, until firmware posts a
       RELEASE (section 9.4).
     - ``test=ecc``; reference model test.
   * - S4
     - From power-up, a random outstanding-read count stopped the drain for
       ever, and with both resets asserted the core waited for an
       acknowledgement from a fabric domain held in reset.
     - serious
     - The drain ends at the latest after ``DRAIN_LIMIT`` cycles, by a timer
       cleared only while ``rst_core_n`` is high, and a fabric domain in
       reset counts as having acknowledged (section 3.2).
     - ``test=reset_both`` from a random start state; gate-level runs from
       random and all-ones states.
   * - S5
     - ``ORDER_GUARD`` was counted from the copy's claim, not from the
       tracker's state change two registers across the die, so a host write
       answered OLD could reach the ordering point after the copy's read.
     - serious
     - The guard is counted from the first cycle in which the state reads
       IN_FLIGHT, and the copy waits 24 cycles from its claim. At the ports,
       the read follows the last OLD answer by at least 18 cycles (section
       5.3).
     - ``test=lookup_race`` asserts the distance; lookup pipeline model.
   * - S6
     - A fabric reset alone reset the completion FIFO's read pointer but not
       its write pointer, so records were delivered twice, or lost if both
       halves were reset.
     - serious
     - The completion FIFO is kept over a reset of either domain alone and
       emptied only by a reset of both (sections 3.3 and 3.4).
     - ``test=reset_fabric``; reference model test.
   * - T1
     - Synthesis recoded ``record_state`` one-hot. From an all-ones start it
       held the all-zero code, which it never leaves, and the reset sequence
       waited for it for ever.
     - serious
     - Synthesis keeps the RTL's state encoding (``-nofsm``).
     - ``make gate-reset`` from all-ones, zeros and random starts; run m3.
   * - T2
     - Flat synthesis merged equal registers of distant units (the memory
       port's response readies into the walker and retargeter), and one
       core reset register fed 738 gates through five buffer levels.
     - moderate
     - One reset register a unit, and keep attributes on registers that
       must stay apart.
     - Placement of run m3, worst ``clk_core`` slack 173 ps.
   * - T3
     - The core reset sequencer has no reset, so a four-state simulation
       from an unknown state never resolves it, and eight core control
       outputs stay unknown after reset. An unresolved sequencer is an
       X-risk at power-up.
     - moderate
     - A reset of both domains sets the next phase to the reset step
       whatever the present phase, so the core enters reset without a drain,
       abandon records or a handshake. The memory fabric and the remap
       pipeline must then owe the block nothing (interface specification,
       section 3.4).
     - ``make xprop`` (both resets together, each at its minimum length, and
       each alone after power-up, from X); ``test=reset_both``.
   * - T4
     - The 16 ``scan_in`` pins sat together at the west end of the south
       edge, so a chain head lay up to 104 um from its pin. That wire ran
       along the die edge with a third of the estimated capacitance, and
       two shift paths that hold repair saw with 35 ps to spare missed hold
       by 7.6 ps at FF once routed.
     - moderate
     - Each scan pin pair sits below its chain's stripe, and each chain
       starts and ends at the flop nearest its pins.
     - Runs m7 and m9, hold at SS, TT and FF in both modes.
   * - T5
     - The tree builder sizes leaves by sink count and diameter only, and
       three leaves of gated subtrees reached 63 ps of clock pin slew at
       TT against 60 ps.
     - moderate
     - Leaves over 60 ps at SS on placement parasitics get a second buffer
       that takes half the sinks.
     - Run m9, 48.9 ps at TT.
   * - T6
     - The flow's wire estimates used the platform's layer resistances,
       20% and 35% below the extraction on M2 and M3, so a weak driver's
       routed slew reached 332 ps against Liberty's 320.
     - minor
     - The estimates take each layer's resistance and capacitance from a
       fit of the extraction (``FLOW_LAYER_RC``).
     - Run m9, electrical check.
   * - C1
     - The plan reached the 330 ps insertion bound only through release 1.0's
       ratio of extracted to estimated latency (0.73 to 0.79), taken from a
       different tree. Without it, 375 ps estimated less the 5% derate is
       357 ps.
     - high
     - The bound is judged on the routed block only. The specification gives
       the trial tree's measured figures and says that the ratio is an
       expectation. If the routed tree misses, the miss is listed.
     - Run m10 (347.4 ps) and release 1.1's run signoff (354.1 ps): the bound
       is missed and listed in the README.
   * - C2
     - Branches balanced on placement parasitics shrink unevenly once
       extracted (wire shrinks, delay buffers do not), about 24 ps across
       the tree, and the spread inside a branch is not balanced at all, so
       the 40 ps skew bound is at risk.
     - high
     - Branch means are balanced against a fixed aim, and the layout report
       gives the register skew and the latest and earliest paths level by
       level on the extraction. Balancing each leaf, and a second balance on
       the routed block, were not taken in release 1.1.
     - Run m10 (41.7 ps) and release 1.1's run signoff (42.6 ps): the bound
       is missed and listed in the README.
   * - C3
     - One delay buffer a round against a moving reference lets overshoot
       raise the aim each round, and a free branch (BUFx8 stand-in) beside a
       gated one (ICG) tracks differently across corners.
     - moderate
     - The aim is fixed in the first round, and a branch takes a buffer only
       when more than 10 ps early, half a buffer's delay. A stand-in made of
       an ICG with its enable tied high was not taken, because the flow's
       timer passes no rising edge through such a gate and would leave the
       free registers untimed during repair.
     - Run m10a (aim 348.3 ps in every round), run m10 hold at FF.
   * - C4
     - The 16 completion FIFO word gates each span 140 by 40 um, so their
       middle buffers lie up to 62 um from the gate, they set the latest
       branch, and a west register shares only the trunk with a free
       neighbour.
     - moderate
     - Not taken in release 1.1, and the latest branch is reported. A
       gate cloned for each trunk end's tile is a netlist change that the
       RTL freeze allows, since sign-off's logic and equivalence checks
       accept cloned gates. Cloning, with a second balance of the tree on
       extracted parasitics, is the next step for the open tree targets.
     - Run m10, layout report.
   * - C5
     - The SRAM offset was aimed at 30 ps at SS, about 20 ps at FF, which
       leaves about 20 ps of hold buffering on each SRAM input, and a tap
       hung on a stand-in has no element that sets its offset.
     - moderate
     - Each tap is driven from its nearest trunk end and takes delay
       buffers at its input, aimed 45 ps before the latest register branch
       at SS. SRAM input setup then keeps over 200 ps of its 260 ps.
     - Release 1.1's run signoff: SRAM pins 45.6 ps before the registers'
       mean at SS, 32 hold buffers on SRAM input and clock gate paths
       (2,261 in release 1.0).
   * - C6
     - A shift link between two gates' groups can see tens of ps of clock
       difference, and hundreds of such links may need hold buffers.
     - moderate
     - No lockup latches. The hold buffers on shift paths are counted by
       class and clock difference, before and after.
     - Run m10, hold buffer table.
   * - C7
     - The plan gave no estimate of hold buffers against the 2,000 bound.
     - moderate
     - The trial tree's hold repair after the clock tree stage placed 1,572
       hold buffers on placement parasitics (run m10a), and the count on
       the routed block is reported by class.
     - Runs m10a and m10, and release 1.1's run signoff (2,046, over the
       bound by 46).
   * - C8
     - The clock gates lead their registers by the gate, middle and leaf
       stages, 110 to 150 ps at SS, not about 80 ps as written.
     - low
     - Corrected in the specification. The worst enable slack is taken from
       the routed block.
     - Release 1.1's run signoff: the worst setup path at SS is an enable
       path, ``mem_rd_req_ready`` to the read port's clock gate, at +57.5
       ps.
   * - C9
     - The trunk's east-west arm at 55.7 um crosses the monitor's keep-out
       and its ring, so the router would lengthen one half only. The trunk
       lengths were quoted on the die, not the core.
     - low
     - The arm moves to 2 um north of the keep-out whenever it would cross
       it (59.5 um), and the specification quotes core figures.
     - Run m10a (``trunk row moved to 59.5 um``).
   * - C10
     - The leaf split for slew runs after the balance, at SS against a TT
       limit, and each split moves sinks earlier.
     - low
     - No leaf of the designed tree is over 60 ps at SS before repair, so
       the split finds nothing to do in it. Clock pin slew is signed off at
       TT.
     - Run m10a (0 leaves split), run m10 clock slew.
   * - C11
     - ``clk_fabric`` keeps the stock builder, which gave the gated against
       free spread of release 1.0.
     - low
     - Kept, because its 653 sinks lie within 60 um and its period is 4 ns.
       Its skew and hold buffers are reported.
     - Run m10, layout report.
   * - C12
     - The relation of the two clocks in shift mode was not stated.
     - low
     - No change. Both modes' constraints bound the crossings by a maximum
       delay that ignores clock latency and set no hold check between the
       clocks.
     - Sign-off crossings and timing in both modes, run m10.
   * - C13
     - The port budgets in section 6 are gross figures and do not say at
       which corner the mean arrival is taken.
     - low
     - No change. The budgets are counted by sign-off from the mean
       register arrival at each corner it times.
     - Sign-off port budgets, run m10.

3 Release 1.2 ECO plan
======================

The ECO plan of release 1.2 (*Kirton-RCE release 1.2: interrupt
coalescing*) and section 8 of the interface specification were reviewed
before the ECO script first ran, by reading against the requirements and the
requested change alone. The round worked CPL_COUNT at 16 against thresholds
16, 17 and 31, a pop at the end of its address phase against the wait count,
hold-off saturation, the timing of the ``irq`` register, every row of the
plan's next-state table, the scan stitch and the fill exception. Its
findings are listed in Table 2. Run eco1 is the ECO's run (build/flow/eco1),
and its sign-off is ``signoff run signoff/kirton_rce_eco1.toml``.

.. list-table:: Table 2. Findings on the release 1.2 ECO plan
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The equivalence check compares next states from any register
       values. With ``ahb_hreadyout`` and ``push_wait`` both 1 (unreachable)
       and a write to 0x054, the patched RTL takes the push-wait branch,
       while the plan forced the 0x054 answer on ``ahb_hreadyout`` and
       ``ahb_hresp``.
     - high
     - The two response registers take the new answer only outside the
       push wait (*answer* in the plan's Table 2), as the RTL's priority
       gives. Fixed in the cone before the first ECO run.
     - equiv and rtl in the sign-off of run eco1.
   * - E2
     - A read of 0x054 taken in the cycle after an OKAY descriptor push
       must be held like any other read. The plan's wording left open
       whether *busy* includes ``desc_push``.
     - moderate
     - *busy* is release 1.1's own held-read term, ``write_phase`` or
       ``desc_push``. The plan says so.
     - equiv in the sign-off of run eco1.
   * - E3
     - If the write target or ``read_register`` did not load on an ERROR
       access, a write of 0x054 behind a CTRL write would write CTRL.
     - moderate
     - No change. Both address registers load the address of every cycle,
       error or not, and synthesis merges them. The plan says so.
     - Run registers with coalesce, 0x054 write and read-back; equiv.
   * - E4
     - In shift mode the new gates' enables are low, so their 29 flops
       would see no clock unless the gates' test enable is on ``scan_en``.
     - high
     - The plan did not say it. The new gates' SE pin is on the same
       ``scan_en`` net as the slave's existing gates, and the plan now says
       so.
     - Scan shift simulation on the netlist of run eco1 (own script).
   * - E5
     - A resized cell changes its width, so it would overlap a neighbour
       under a frozen placement.
     - moderate
     - The ECO resizes no cell. The requested bound of 50 stays as a goal.
     - Goal cells_resized in the sign-off of run eco1.
   * - E6
     - The new gates load a ``clk_fabric`` leaf net, which moves every
       sink on that leaf, and no bound covered ``clk_fabric``.
     - moderate
     - ``clk_fabric`` insertion and skew and the port skew are reported
       before and after, and the hold stage repairs what the leaf's new
       route costs.
     - Run eco1: layout report, hold stage report, clocks check.
   * - E7
     - The plan had no tests. Released runs never write 0x054, so with
       IRQ_HOLDOFF at 0 a wait count that wraps at 4,095 survives.
     - high
     - The testbench patch adds the coalesce run of the plan's section
       3.6, with a record held past saturation.
     - Bench, coverage and mutants of kirton_rce_eco1.
   * - E8
     - The list of rerouted nets missed the ``scan_en`` nets, and one
       stitch between consecutive flops breaks one scan net, not two.
     - low
     - The ECO finds every net that gains or loses a pin by query. The
       plan is corrected.
     - Run eco1, insertion report.
   * - E9
     - A reset of both domains clears the wait count at the same edge at
       which the read side empties, not one edge before.
     - low
     - Corrected in the plan.
     - Run reset_fabric with coalesce.
   * - E10
     - The plan described the wait as the age of the oldest record, which a
       pop does not restart.
     - low
     - The plan uses the specification's definition.
     - None needed.
   * - E11
     - Section 8.5 did not say which cycle's CPL_VALID the count follows,
       nor that the count restarts after a fabric reset alone.
     - low
     - Corrected in the interface specification, section 8.5.
     - Run reset_fabric with coalesce.


4 Release 1.2 ECO plan, amended
===============================

The plan was amended after the release run of 1.2, which missed the
``clk_core`` target by 0.4 ps, and before the amended ECO script first ran.
The amendments are two levels of clock buffers behind each new gate
(section 3.3 of the plan) and a non-default rule of double spacing for nets
that couple to the ``clk_core`` tree (section 3.4). They were reviewed by
reading the plan against the requirements and the requested change alone.
The round worked hold and setup into and out of the new flip-flops with
their clock 50 ps later, the scan hops, slew and fanout of each new clock
stage, the power headroom, the SLVT cap, the size limits, and the gaps of
the coupling screen. Its findings are listed in Table 3. Runs eco1e to
eco1g are the trials of the amended ECO (runs/eco1.rst), and the ECO run
is that of the release.

.. list-table:: Table 3. Findings on the amended release 1.2 ECO plan
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - With the new flip-flops clocked 50 ps later, the short paths into
       them (the fabric reset and the pop term into ``wait_count``) lose up
       to 50 ps of hold, and the plan spoke only of the paths they launch.
     - low
     - The plan now says that hold is repaired on paths into and out of
       the new flip-flops, scan hops included.
     - Hold stage report and slack check of the ECO run.
   * - A2
     - Both new buffers connect to no existing pin, so the placement rule
       put them at the slave's centre, possibly far from the flip-flops
       they clock, and the 166 to 195 ps match was asserted at SS only.
     - moderate
     - The plan states the placement order that the script follows: the
       second buffer among its flip-flops, the first between gate and
       second buffer. The new flip-flops' arrival is reported at SS. TT
       and FF are not compared.
     - Layout report of the ECO run.
   * - A3
     - The plan bounds nothing on ``clk_fabric``, and the leaf net that the
       new gates tap is routed again, which moves every existing sink on it.
     - moderate
     - No limit added. The change asks for ``clk_fabric`` insertion and
       skew before and after, and signoff's clocks check bounds the port
       registers' skew.
     - Layout report and clocks check of the ECO run.
   * - A4
     - Ordered by location alone, the stitch may change between the two
       new clock branches several times, and each hop carries their skew.
     - low
     - Not taken. The hold stage repairs shift hops with ``scan_en`` free.
     - Scan shift simulation of the ECO netlist.
   * - A5
     - The first buffer of each pair drives one buffer input and serves as
       a delay, which a smaller cell would give at less power.
     - low
     - Not taken. BUFx12 is the cell that the tree builder used behind the
       other gates.
     - Power check of the ECO run.
   * - A6
     - The power goal leaves 43 uW over release 1.1, and the plan gave no
       estimate for the new clock stages.
     - moderate
     - No change to the plan. ``power_mw`` is a goal of the sign-off
       configuration, measured on the workload.
     - Goals check of the ECO run.
   * - A7
     - The plan named no threshold voltage for the new cells, and the SLVT
       share is capped at 32%.
     - low
     - Every new cell is LVT, as the slave's cells are.
     - Layout report (SLVT share).
   * - A8
     - The screen took only new nets, although the ECO also routes old nets
       again (``scan_en``, the ``clk_fabric`` leaf, input buffer nets).
       Hold buffer nets come after the screen, and nothing is screened
       again after the second route.
     - high
     - Partly taken. The screen covers every net of the first route, old
       and new. Routing the listed nets again with double spacing did not
       converge (runs eco1f and eco1g), so the list is a report and the
       acceptance rests on the ``clk_core`` figures of the final database.
       Hold buffer nets and a second screen are not covered.
     - Hold stage report and layout report of the ECO run.
   * - A9
     - A threshold per routed net does not bound the load on one tree net:
       ten nets of 0.19 fF add 1.9 fF to one leaf.
     - moderate
     - Taken in the screen. The budget is 0.5 fF of routed-net coupling
       per tree net, and every routed net that adds 0.1 fF or more to a
       tree net over budget is listed. The comparison is made at SS only.
     - Hold stage report of the ECO run.
   * - A10
     - One free track cuts sidewall coupling by two to three times, and
       leaves crossings on the layers above and below.
     - moderate
     - Not taken (no obstructions beside tree wires). The residual shows in
       the final figures.
     - Layout report of the ECO run.
   * - A11
     - The router may move other nets, clock wires included, to make room
       for spaced nets, which a count by query would not see.
     - moderate
     - No change. ``nets_rerouted`` is signoff's frozen figure, which
       compares every net's wires with the start.
     - Frozen check and goals of the ECO run.
   * - A12
     - The six new clock nets switch at full rate next to an asynchronous
       ``clk_core`` tree, and were routed like data nets.
     - low
     - Taken. They carry the spacing rule from the first route.
     - Insertion report of the ECO run.
   * - A13
     - Size limits with the four buffers and the respaced nets.
     - low
     - No change. Cells and rerouted nets stay under 500 and 1,098.
     - Goals check of the ECO run.
   * - A14
     - Frozen placement, clock rules and the requested change.
     - low
     - No conflict found.
     - Frozen check.

5 Release 2.0 plan
==================

The release 2.0 plan (*Kirton-RCE release 2.0 plan*) was reviewed before its
first flow run, by a reader who had no part in it, against the requirements
and the release 2.0 change request. The round worked release 1.1's placed,
tree and routed databases, which share 2.0's floorplan: the lattice and its
added groups on the real macros, a spare flop against the stitch, shift,
logic, equiv and crossing checks, the copies of each wide gate against its
enable, the balance against hold at FF on sign-off's parasitics, and the
stage checksum against deliberate changes to a database. Its findings are
listed in Table 4 as V1 to V18. Runs d1 and d2 are the first 2.0 builds
(d1 with copied gates, d2 with copied gates and spares), c1 and c2 two clean builds of the candidate flow, and r1 and r2 the two clean builds of the release commit (*release 2.0 runs* record).

.. list-table:: Table 4. Findings on the release 2.0 plan
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The lattice's origin was not given, and 12 of 39 points fall in a
       macro's halo or the keep-out ring, which leaves 9,265 logic cells
       more than 20 um from a kept point. The group count and area were
       derived nowhere.
     - moderate
     - The origin is the core's south-west corner. Groups are added at the
       centre of the uncovered logic, and the placement stage reports
       points kept, dropped and added (24, 18 and 33 in run d2, 57 groups
       of 19 cells, 118.8 um2).
     - Spare report of run d2; ``check-spares`` in CI.
   * - V2
     - Added groups ignored the 4 um ring round the keep-out, and two
       landed 2.6 and 3.9 um from it.
     - low
     - An added group that falls in a macro's halo or the keep-out's ring
       moves to the nearest free place that still covers its first cell,
       and ``check-spares`` fails a spare cell inside the keep-out.
     - ``check-spares`` and its selftest.
   * - V3
     - Cells that the tree stage adds beside the SRAM clock pins (taps and
       delay buffers at the top of the cache channel) lay 25.2 to 28.6 um
       from every group, and the coverage check would fail only after
       routing.
     - high
     - Each SRAM clock pin's tap place counts as a logic cell when groups
       are added, and ``check-spares`` runs on the final database in
       ``make signoff``.
     - ``check-spares`` on the final database of runs d2, c1, c2, r1 and r2.
   * - V4
     - The shift simulation stops when the netlist holds more scan flops
       than the chains list (12,469 against 12,365 with 52 groups).
     - high
     - ``spare_*`` flops are left out of that count.
     - Shift simulation of a stitched netlist with 114 spare flops (16 of
       16 chains) and of runs c1, c2, r1 and r2.
   * - V5
     - The layout report counted spare cells into the cell total and spare
       flops into the register skew and latency.
     - moderate
     - Spare cells are counted apart, and spare flops' arrivals are given
       apart from the registers'.
     - Layout report of runs c1, c2, r1 and r2.
   * - V6
     - Spare flops on the free clock could each need a leaf of their own,
       estimated at 0.15 to 0.3 mW against 0.05 mW.
     - moderate
     - No change to the plan. The spare flops join the free registers'
       leaves (657 leaves in run d2 against 651 in d1). The power split
       gives their share.
     - Power figures of runs c1, c2, r1 and r2.
   * - V7
     - The majority rule gave one fabric group where a neighbour had 364
       fabric registers within 25 um, and the map had no clock column.
     - low
     - A group takes ``clk_fabric`` where fabric registers make up a
       quarter of its neighbours (4 groups in run d2). The map gives each
       flop's clock, traced to its port, and its check compares it.
     - Spare map check; its selftest.
   * - V8
     - ``CORE_CLONE_SINKS`` had no value, and the gate count depends on it
       (259, 188 or 146 gates at 12, 24 or 48).
     - low
     - 24 (one leaf), and copies only for gates whose registers span more
       than 120 um. The stitch log lists each copied gate.
     - Stitch log of run d2 (45 copies).
   * - V9
     - Copies of the allocation gate would take its enable up to 111 um
       from the driver, on release 1.1's worst setup path (+57.5 ps).
     - high
     - The allocation gate and, after run d1 showed their enables from
       ``mem_wr_ready`` falling to +5.9 ps, the memory port queue gates stay
       whole.
     - Tree stage of run d1 before and after; setup of runs c1, c2, r1 and r2.
   * - V10
     - Copies made at the tree stage would split 313 shift pairs across
       trunk ends, because the chains are stitched earlier.
     - moderate
     - Copies are made in the stitch stage before the chains are formed, so
       each copy's flops stay together.
     - Stitch stage of runs d1 and d2.
   * - V11
     - A balance that aims at the latest branch only adds delay, cannot
       lower the insertion, and in a model moved the latest register from
       371.8 to 373.9 ps.
     - high
     - The copies lower the latest branch at the tree stage. The balance
       takes release 1.1's insertion as its limit, may speed late branches by
       size, and fails if the insertion comes out above its start and limit
       (run d1c: 351.7 to 348.9 ps, skew 45.5 to 37.3 ps). It plans the
       latest register 12 ps under that limit, since its delay buffers came
       out up to 6 ps later than planned (release run r1: 357.9 to 345.5
       ps, skew 50.1 to 35.7 ps).
     - Balance report and layout report of runs c1, c2, r1 and r2.
   * - V12
     - Delayed branches raise capture clocks at FF: 22 shift endpoints fell
       under +5 ps in a model, and up to 168 data endpoints were at risk.
     - high
     - The balance delays a branch only as far as its capture endpoints
       hold at SS and FF, and moves a clock earlier only as far as the paths
       it launches hold. The hold ECO after it repairs what falls under its
       margins (run d1c: 127 buffers, 1,719 in the block).
     - Hold table of runs c1, c2, r1 and r2.
   * - V13
     - Rerouting only the touched nets cannot hold, and the figures after
       the balance are not the final ones.
     - moderate
     - Unchanged cells are locked around legalization, and the record takes
       the layout report on the final database.
     - Layout report of runs c1, c2, r1 and r2.
   * - V14
     - A DEF checksum misses global-route guides and ``dont_touch``: both
       changed on 8_grt.odb without changing the DEF's checksum.
     - moderate
     - The checksum adds a dump of instance and net flags and guides.
     - ``stage-checksums-selftest`` (a moved macro, a ``dont_touch``).
   * - V15
     - One checksum a stage cannot name the step, and the tree stage runs
       the mirroring pass among a dozen steps.
     - moderate
     - The mirroring pass runs in its own session, and the stages save
       their database before it, so the checksums tell it apart.
     - Runs d1 and d2 (equal through the tree stage), runs c1, c2, r1 and r2.
   * - V16
     - ``THREADS`` was in no stage key, so a build at another thread count
       reused stages.
     - low
     - ``THREADS`` is in every stage key.
     - Key files of any run.
   * - V17
     - One TIELO tied 29 pins against the flow's limit of 8.
     - low
     - Four TIELO cells a group.
     - ``check-spares``.
   * - V18
     - The plan gave the spare flops no threshold voltage.
     - low
     - SDFHx1_ASAP7_75t_L, the design's own flop.
     - Spare report and map.

6 Release 2.1 mends
===================

The four RTL mends of release 2.1 were reviewed against the interface and
implementation specifications by a reader who did not write them, after the
first builds (r3a, r3b). The round read the RTL change in full for the
scheduler and the tracker and in part for the slave, walker, memory port and
copy unit, and ran the abandon-poison case of the testbench with writes held
past ``DRAIN_LIMIT``. It did not read the retarget unit, the cache, the
crossing FIFOs or the models. Its findings are listed in Table 5 as W1 to W4.
The arena base, the one record per MOVE and the RELEASE handshake through
each kind of reset were found correct.

.. list-table:: Table 5. Findings on the release 2.1 mends
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - After a drain that ends at ``DRAIN_LIMIT``, a poisoned beat that the
       fabric accepts during the abandon sweep or the handshake is not in
       the ABANDONED record (flags 0100 where a poisoned word was written).
     - moderate
     - The record cannot wait for a fabric that has stopped answering, and
       a beat still presented at the reset step is withdrawn. The
       specification (section 3.2, step 2) now gives POISONED the moved
       mask's cut: what was written by the end of the drain. Listed in the
       README.
     - The review's own run of ``abandon_poison`` with writes held 4,136
       cycles; not in the bench, whose cases keep within the limit.
   * - W2
     - The specification said that a RELEASE of an entry whose release is
       in progress has no effect. The slave drops a RELEASE of an entry
       while that entry's acknowledgement is still seen, for about 5 fabric
       and 6 core cycles, whatever the first RELEASE did.
     - low
     - Section 9.2 now says that a RELEASE written less than 12
       ``clk_fabric`` cycles after an earlier RELEASE of the same entry may
       be dropped. Firmware learns of a held entry from its record, long
       after that window.
     - ``release_disabled`` (two RELEASEs back to back).
   * - W3
     - A RELEASE accepted before ``STATUS.CORE_RESET`` reads 1 takes effect
       in the drain, which section 3.2 did not say.
     - low
     - Section 3.2, step 1, now says so. No record is involved.
     - Reading.
   * - W4
     - A request still up through a core reset alone gives one release
       when the core leaves reset.
     - note
     - No entry is held after a core reset, so it has no effect.
     - Reading.
