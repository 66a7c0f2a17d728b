.. ============================================================================
.. verification.rst  Kirton-RCE testbench and test plan
.. ============================================================================

==============================
Kirton-RCE verification
==============================

1 Testbench
===========

The testbench ``kirton_rce_tb`` (``tb/kirton_rce_tb.sv``) drives one instance
``dut`` of ``kirton_rce`` through its ports only and judges every output
against *Kirton-RCE interface specification*. It is built by Verilator with
``--binary --timing`` and runs once for each set of plusargs in Table 3. The
last line of a passing run is ``BENCH PASS``. Each failed check prints one
``ERROR`` line, and the run ends with ``BENCH FAIL``. A watchdog ends every
run, and a run stops early after 400 errors.

All bench activity takes place a fifth of a period after the rising edge of
its clock, in the high phase. Outputs are sampled there, and inputs are driven
there for the next rising edge, so that RTL and zero-delay netlists see the
same cycles. No input changes while a clock is low, when the latches of the
clock gate cells are open. Both clocks are generated, and the inputs driven,
by module processes of the bench, which Verilator schedules together with the
design.
Randomness comes from the bench's own generator, seeded by ``+seed``, and a
run repeats exactly on RTL and on netlists.

1.1 Environment models
----------------------

.. table:: Table 1. Models around the block

   ==================  ==========================================================
   Model               Behaviour
   ==================  ==========================================================
   Memory fabric       Sparse memory of lines with the (72,64) Hsiao code of
                       section 4.3. A copy read takes its data when accepted,
                       and host accesses reach the ordering point up to
                       ``ORDER_LAG`` cycles after their answer. Read responses
                       with set or random latency, reordered between tags and
                       with beats of different tags interleaved. Write
                       responses in any order. Back-pressure on the read
                       request and write channels. Single- and double-bit
                       errors in data and check bits of copy lines and chunk
                       words.
   Remap pipeline      Remap table of entries holding frame numbers. Table
                       reads lag lookups by up to ``LOOKUP_LAG`` cycles. Swaps
                       are compare-and-swap operations that take effect in the
                       cycle of their answer, answered late and out of order,
                       with back-pressure on ``rt_req_ready``.
   Hosts               A lookup in most cycles, through remap entries or as a
                       probe of any frame. Reads and writes go to the frame
                       answered, RETRY is retried after a new table read.
   Firmware            AHB-Lite master with single word transfers, back to
                       back. It programs ``CTRL`` and ``ARENA_BASE``, posts
                       MOVE, INVALIDATE and RELEASE, reads and pops records on
                       ``irq`` and repairs lists held by a list error.
   Back-pointer lists  Chunks in the arena as in section 7.1, one to 64 chunks
                       per list and 0 to 7 back-pointers per chunk, with stale
                       and repeated back-pointers where a run needs them.
   ==================  ==========================================================

1.2 Checks
----------

.. table:: Table 2. Checks and the sections they follow

   ========================================================  ==============
   Check                                                     Sections
   ========================================================  ==============
   Valid held with its payload until accepted, on the read   2
   request, write and swap request channels
   One answer in cycle *n* + 3 for every accepted lookup     5.1
   Answer against the line states inferred from the ports:   5.2, 5.3, 5.4
   states only move forwards, NEW from *w* + ``MOVED_LAG``,
   RETRY never after MOVED, copy read at least 18 cycles
   after the last OLD answer, entry answering until *s* +
   ``LOOKUP_LAG``, own frame for frames in no entry
   Host writes reach the source before its copy read and     5.5, 10
   the destination after its copy write, and host reads see
   the current data
   Read tags by kind and not reused before both beats,       4.1, 4.2, 6
   write beats in pairs with tag {entry, line}, swap tags
   and at most 16 swaps outstanding
   Every written word equals the read word as corrected, or  4.3, 4.4, 9.3
   as received with ``POISON_MASK`` when uncorrectable, in
   which case it decodes as uncorrectable
   Destination equal to the current data at completion, and  3.2, 8.4
   after an abandon the moved lines in the destination and
   the others in the source
   One swap per back-pointer, old frame A, new frame B,      6, 7, 9.4
   none from a chunk with an uncorrectable word or after it
   A chunk that held an uncorrectable word read from memory  9.4
   again by the next walk that reaches it
   Each entry held by a list error redirecting lookups of A  9.2, 9.4
   to B until its own RELEASE, whichever entry is released
   before it
   ``frame_cycles`` of the workload at most 128, and no      7.2, 11
   chunk read from memory in its second pass
   Exactly one record per MOVE taken, with its flags,        8.4, 9.2
   entry, error counts, swap counts and moved mask
   Register map, reset values, masks, read-only and write-   8.1, 8.2, 8.3
   only registers, ERROR cases, two-cycle ERROR, one wait
   state on an OKAY write to ``DESC_PUSH`` and none on
   other OKAY transfers, a read right behind a write seeing
   its effect, ``irq`` level
   ``irq`` in every fabric cycle against the threshold and   8.5
   hold-off rule, in the coalesce test (section 2.1)
   Reset sequences and output levels in reset, a write beat  2, 3.2, 3.3,
   presented before a core reset kept until accepted, every  3.4
   valid and ready low from the bound of a reset of both
   domains until its release
   ========================================================  ==============

One check is stricter than the specification. The bench's AHB monitor
expects one wait state on a read whose address phase coincides with the data
phase of any OKAY write, a RELEASE among them, where the interface
specification (section 8.1) gives that wait state only after an OKAY write
other than a RELEASE. In the runs and cases that the regression holds, no
read lands right behind a RELEASE, since the monitor would have failed them;
a case that put one there would fail on the design as it is. The monitor is
not mended and is listed as open.

1.3 Clocks and resets
---------------------

Both clocks run at their periods in every run, ``clk_core`` at the value of
``+period_ns`` and ``clk_fabric`` at 4.0 ns with a phase offset. The runs
``reorder`` and ``reset_fabric`` set ``clk_fabric`` 0.4% fast and 0.6% slow, so
that the phase between the clocks drifts. Every run begins with a reset of
both domains from time 0, at the minimum lengths of section 3.2 and 3.4, and
judges no output before that reset has acted. Every later reset is applied at
its minimum length. A reset is released half a cycle after the edge that
completes its minimum count of sampling edges, so that its low time is never
short of the minimum.

In a reset of both domains, the one at power-up included, the memory fabric
and remap pipeline models are reset with the block, as section 3.4 requires.
They drop every response they owe, and until the core reset ends they accept
no request and present no response or lookup. The checks that judge the core
side of the protocol resume once the release has taken effect.

2 Runs
======

.. table:: Table 3. Runs

   ======================  ==========================================================  ==========
   Plusargs                Covers                                                      Sections
   ======================  ==========================================================  ==========
   ``+test=workload``      48 frames moved, then each again, back to back, every       5, 9.1, 11
                           ready high, one chunk per list, hosts on every cycle.
                           Prints ``frame_cycles`` and ``frame_cycles_cold``, fails
                           when ``frame_cycles`` exceeds 128 or the second pass
                           reads a chunk, and gives the activity for power
   ``+test=lookup_race``   Lookups every cycle aimed at the line being claimed and at  5, 10
                           the source right after each swap answer, host writes at
                           the longest ordering lag, late swaps, then frames one at a
                           time on an idle fabric
   ``+test=reorder``       Reordered and delayed read, write and swap responses,       4, 6
                           interleaved beats, gaps, back-pressure
   ``+test=ecc``           Correctable and uncorrectable errors in data and check      4.3, 4.4,
                           bits of copy lines and chunks, a list error in a counted    8.4, 9.3,
                           and in an ignored word, RELEASE of held, busy and free      9.4
                           entries, saturated error count. A frame whose copy beats
                           hold two, three or four uncorrectable words, or two to
                           four corrected words, with exact counts in its record.
                           Every tracker entry held by a list error at once, first
                           with each walk alone and then with the walks overlapping,
                           the uncorrectable word in an empty chunk, and the entries
                           released one at a time while lookups go to those still
                           held
   ``+test=conflict``      Failed and repeated swaps, chained and conflicting          7.2, 9.2,
                           descriptors, source equal to destination, a changed cached  10
                           list with INVALIDATE and MOVE back to back during a long
                           walk
   ``+test=backpressure``  Full descriptor FIFO with ENABLE at 0, full completion      4.1, 8.2,
                           FIFO with firmware slow to pop, back-pressure on every      9.2
                           channel, several walks missing at once
   ``+test=reset_core``    Core reset in mid-copy with a response held late in the     2, 3.2
                           drain, a core reset with a first write beat held
                           unaccepted from before the reset until 1,500 cycles into
                           the drain, then a core reset in every phase of a
                           descriptor push and a record pop crossing
   ``+test=reset_fabric``  Fabric reset with frames in motion, queued descriptors and  3.3, 8.5
                           waiting records, then in every phase of both crossings.
                           The run adds ``+then=coalesce +coalesce_seed=2``
   ``+test=reset_both``    Both resets in mid-traffic, with the memory and remap       3.4
                           models reset with the block, and across the crossings.
                           Every valid and ready low from the bound of section 3.4
                           to the release
   ``+test=registers``     Every register, access rule and ERROR case, IDLE and the    8
                           ``ARENA_BASE`` rules, FIFO capacities, ``irq``. The run
                           adds ``+then=coalesce +coalesce_seed=1``
   ======================  ==========================================================  ==========

Four runs of Table 3 add the cases of Table 3a with ``+then=`` (section 2.2).
Two more runs repeat runs of Table 3 with other seeds. The run
``+test=lookup_race +seed=5`` races other lines, and the run
``+test=reset_both +seed=2 +verilator+rand+reset+2`` starts every flip-flop,
memory and bench variable without an initial value from a random state.

2.1 Coalesce test
-----------------

The coalesce test judges the completion interrupt of section 8.5. Sign-off
takes at most twelve runs of the bench, so the test has no run of its own.
With ``+then=coalesce`` it follows the test of its run, starts from a reset
of both domains and draws from its own seed (``+coalesce_seed``). The runs
``reset_fabric`` and ``registers`` carry it with seeds 2 and 1. It is judged
on the RTL and on the netlists, as every other run is.

``irq`` is compared in every fabric cycle with a bench model of section 8.5.
Records cross from the core at times that the ports do not show, so the
model keeps every pair of CPL_COUNT and wait count that the records known to
the bench, the pops, back-to-back ``STATUS`` reads and the ``irq`` seen so
far still allow, and the test fails when none is left. Each run prints which
of the 13 cases of Table 4 it reached, and fails if one is missing.

.. table:: Table 4. Cases of the coalesce test

   ==========================================  ====================================================
   Case, as printed                            Reached when
   ==========================================  ====================================================
   ``threshold 0``, ``threshold 1``            ``irq`` is high at that threshold before the
                                               hold-off has passed
   ``threshold 16``                            ``irq`` is low with 15 records and high with 16,
                                               before the hold-off has passed
   ``threshold 17-31``                         with 16 records, ``irq`` is low until the hold-off
                                               has passed and high after it
   ``hold-off 0``                              ``irq`` is high below the threshold
   ``hold-off 1``                              ``irq`` is low at wait count 0 and high at 1, below
                                               the threshold
   ``hold-off 4095``                           ``irq`` is high once a record has held the wait
                                               count at 4,095 for 16 cycles
   ``pop in a wait``                           a pop during a wait with two records or more, and
                                               ``irq`` high when the new wait reaches the hold-off
   ``records while irq high``                  a record arrives while ``irq`` is high, and ``irq``
                                               stays high
   ``IRQ_ENABLE off and on``                   with a record due, ``irq`` falls when IRQ_ENABLE
                                               drops and rises when it returns
   ``fabric reset in a wait``                  a fabric reset in the middle of a wait, and ``irq``
                                               high at the end of the next wait on the records kept
   ``core reset records in a wait``            ABANDONED records of a core reset arrive during a
                                               wait
   ``IRQ_HOLDOFF first after a fabric reset``  a read and a write of IRQ_HOLDOFF, each in the
                                               first cycle after a fabric reset
   ==========================================  ====================================================

The register checks expect ``ID`` version 8'h02, IRQ_THRESHOLD read back
in ``CTRL[12:8]``, and IRQ_HOLDOFF at 0x054 as a read/write register with
reset value 0 and field 11:0. The check that
``irq`` is high while IRQ_ENABLE is 1 and a record waits applies only while
the threshold is 0 or 1 or the hold-off is 0, which is the case in every
test but the coalesce test.

Each of eight faults, applied to a copy of the RTL, fails both coalesce
runs: ``irq`` ignoring the hold-off, a wait count that does not saturate, a
pop that does not clear the wait count, either compare taken as
greater-than, a fabric reset that does not clear the wait count, a wait
count that runs while the FIFO is empty, and a threshold without reset. The
RTL of release 1.1, which has no coalescing, fails all twelve runs. The
reference model follows the same rule (*Kirton-RCE reference model*,
section 2.5). Its directed tests check each case above and fail for six such
faults in the model.

2.2 Cases after the main test
-----------------------------

``+then=`` names one case or several, separated by commas, which follow the
main test of the run in order. Each case starts from a reset of both domains
with quiet channels and no host traffic, and ends with the final checks. The
cases of Table 3a judge the arena base, the RELEASE path and the records of
a core reset.

.. table:: Table 3a. Cases after the main test

   ========================  =================  ================================================  ==========
   Case                      Run                Covers                                            Sections
   ========================  =================  ================================================  ==========
   ``arena_take``            ``conflict``       every entry busy at ``ARENA_BASE`` 5, one MOVE    3.3, 8.2
                                                waiting, and a fabric reset 4 to 23 cycles
                                                after the first entry's last swap answer. The
                                                waiting MOVE is dropped without a record or
                                                walks at base 5
   ``arena_walk``            ``conflict``       a fabric reset during a slow walk at base 15,     3.3, 8.2
                                                then a walk at base 0 beside it. Every chunk
                                                read lies in its own MOVE's arena
   ``release_chained``       ``ecc``            a MOVE held at the head by a list-error entry's   5.5, 9.2,
                                                frame, then two RELEASEs back to back, of the     9.4
                                                held entry and of a free one. The entry
                                                retires, and the held MOVE and the one behind
                                                it complete
   ``release_full``          ``ecc``            the same hold with the descriptor FIFO full       8.1, 9.2
                                                behind it. The RELEASE is answered OKAY
   ``release_disabled``      ``ecc``            the same hold with ENABLE at 0, and two           8.3, 9.2
                                                RELEASEs of the held entry. The entry retires
                                                and IDLE reads 1 while ENABLE is 0, and the
                                                waiting MOVEs are taken only once it is set
   ``retire_in_drain``       ``reset_core``     a core reset first sampled 6 cycles before to     3.2, 8.4
                                                11 cycles after a MOVE's last swap answer.
                                                Exactly one record, ordinary or ABANDONED,
                                                with the moved mask of the lines written
   ``list_error_in_drain``   ``reset_core``     the same with an uncorrectable word in the        3.2, 8.4
                                                second chunk. One record, LIST_ERROR or
                                                ABANDONED
   ``abandon_poison``        ``backpressure``   uncorrectable source words read while writes      4.4, 8.4,
                                                are held into a core reset. POISONED exactly      Table 12
                                                when a poisoned word was written
   ========================  =================  ================================================  ==========

The memory model refuses every chunk read outside the arena of the MOVE
that issued it, in every run. ``record_check`` compares POISONED with the
poison code of the write beats accepted for the frame, both ways, for every
record. An ABANDONED record carries no LIST_ERROR, since an abandoned entry
was never held. The RTL of release 2.0 fails the four runs that carry these
cases, with the chunk read of line 092a9f7178 outside arena 5, the held
entry still answering NEW for its source 260 cycles after the RELEASE,
flags 0101 where 0100 was due, and CPL_COUNT 2 after a core reset.

3 Readings of the specification
===============================

Where the specification leaves a count or an order open, the bench takes the
reading below.

* A level that holds "from edge *e* on" is first sampled by edge *e* + 1. A
  lookup presented in the cycle that edge *q* + 3 starts is accepted, and so
  is an AHB address phase in the cycle that edge *q* + 3 starts after a
  fabric reset.
* No new read, write or swap request is presented from the cycle that edge
  *r* + 2 starts.
* Fabric outputs are at their reset levels from the third fabric cycle of a
  fabric reset.
* A write to ``DESC_PUSH`` answered with ERROR may have its wait state before
  the two ERROR cycles, or not.
* ``STATUS.CORE_RESET`` reads 0 within 100 fabric cycles after the core reset
  ends.
* The completion counts of an abandoned frame cover every response taken
  before the abandon record.
* In the workload of section 11 the first pass is the one in which every
  chunk is read from memory. The second pass, with no INVALIDATE or core
  reset after the first, therefore reads no chunk, and ``frame_cycles`` is
  held to the stated 128 cycles.
* A chunk that is not cached because of an uncorrectable word (section 9.4)
  is read from memory by the next walk that reaches it, unless that walk
  stops earlier.

4 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs the twelve runs of section 2 on each. In run mut2, on the RTL of commit
bf3880f, the runs caught 29 of 30 and 18 of 20, against bars of 85% and 70%,
and reached 99.7% of the RTL's lines and 98.9% of its branches. Run mut1, on
the same RTL before the unit testbench changes below, gave the same figures
and the same three survivors.

Each of the three survivors, and the two survivors of the draw on commit
59fd801 that had not been tried since, was applied by hand to a copy of the
RTL. None of the five fails any of the twelve runs. Table 5 gives what each
changes at the block's ports and what answers it.

.. table:: Table 5. Surviving mutants

   ===============================  ===========================  ======================================
   Mutant                           Change at the block's ports  Answer
   ===============================  ===========================  ======================================
   walker ``emit_priority[3]``      order and timing of swap     emission order check of the walker
   inverted (survivor 21)           requests of different walks  unit testbench, section 4.4
   scheduler ``quiet_cycles[2]``    none                         equivalent, section 4.1
   inverted (survivor 96)
   cache ``compare_valid`` reset    none                         equivalent at the ports, section 4.2,
   value inverted (survivor 109)                                 and caught by the response timing
                                                                 check of the cache unit testbench
   walker ``pending_request[5]``    none                         the RTL itself at ``TRACKER_DEPTH``
   stuck at 0 (commit 59fd801)                                   5, section 4.3
   tracker ``guard ==``             the entry retires one cycle  retirement guard check of the tracker
   ``RETIRE_GUARD`` compared with   earlier                      unit testbench, section 4.4
   10 (commit 59fd801)
   ===============================  ===========================  ======================================

Sign-off counts only the twelve runs, so survivors 21, 96 and 109 stay in its
figures.

4.1 Drain settle counter
------------------------

``quiet_cycles`` is cleared to 0 in every cycle that is not a quiet drain
cycle, counts up in quiet drain cycles and holds at ``QUIET_SETTLE`` (7). The
drain ends when it reads 7. Nothing else reads it, and it has no reset.

The mutant inverts bit 2 at the register's output, so every reader sees the
stored value with bit 2 inverted. Each RTL count *v* is paired with a stored
value of the mutant as shown in Table 6.

.. table:: Table 6. RTL count and mutant register

   ========================  ===  ===  ===  ===  ===  ===  ===  ===
   RTL count                 0    1    2    3    4    5    6    7
   Mutant register           0    5    2    7    4    1    6    3
   Mutant reads              4    1    6    3    0    5    2    7
   ========================  ===  ===  ===  ===  ===  ===  ===  ===

A clear stores 0 in both designs, which is the pair of count 0. From the pair
of a count below 7 the mutant stores the value it reads plus one, which is
the pair of the next count. At the pair of 7 it reads 7 and holds, and it
reads 7 at no other pair. Paired states therefore end the drain in the same
cycle and stay paired in the next cycle, whatever the inputs, so every port
carries the same value in every cycle. The two designs start paired from a
start of zeros, and pair at the first clear, which comes in the first cycle
outside the drain phase. They can differ only from a power-up state inside a
drain with an odd count, before any reset has acted.

The argument uses only the counter's own logic. It holds for any condition
that clears the counter, and so for changes to the sequencer's reset entry,
as long as nothing else reads ``quiet_cycles`` and ``QUIET_SETTLE`` stays 7.

4.2 Cache compare stage reset
-----------------------------

The mutant sets ``compare_valid`` to 1 in reset. The walker and its cache
share one reset, so in the first cycle after reset the compare stage holds a
request that was never made. ``compare_fill`` and ``compare_stale`` are 0 and
the tag clear is running. The cache therefore raises ``lookup_done`` once in
the next cycle, with ``lookup_hit`` at 0 because the clear kills hits, and
loads ``lookup_data``. A fill commit needs ``compare_fill`` and does not
occur.

In the walker this response advances ``probe_response_word`` from 0 to 1,
writes 0 to ``probe_hits[0]`` and loads word 0 of the probe buffer. The probe
engine is idle, since no walk starts before the scheduler takes a MOVE, which
waits for the 256-cycle tag clear. The next probe start sets
``probe_response_word`` to 0, and the probe rewrites all eight
``probe_hits`` bits and all eight probe buffer words before ``PROBE_DECIDE``
or ``PROBE_HELD`` reads them. No other logic reads these registers, so the
block's ports are the same in every cycle.

The extra response is visible at the cache's own lookup interface. The unit
testbench of ``rce_bp_cache`` requires each response exactly three cycles
after an accepted lookup. On the mutant it fails with "unexpected lookup
response" in the cycle after each reset, and it passes on the RTL.

4.3 Walker pending requests
---------------------------

``pending_request`` is 16 bits wide and the walker sets one bit per tracker
entry. At ``TRACKER_DEPTH`` 5 bit 5 keeps its default of 0, so the mutant is
the RTL. It was drawn when ``TRACKER_DEPTH`` was 7. The walker unit
testbench runs at depth 8, where the mutant stops every walk of entry 5.
That bench fails on it with "walks still open". It used to hang there, so it
now ends at a watchdog.

4.4 Changes that the specification leaves free
----------------------------------------------

Two mutants change the ports only where *Kirton-RCE interface specification*
leaves the behaviour free, so no check against the specification can catch
them at the block's ports. Each is caught by the unit testbench of its
module instead.

The walker serves ready chunk sources (staging lines 0 to 3, then the probe
buffer) round robin from the source after the last one served. With bit 3 of
``emit_priority`` inverted, staging line 3 is skipped or served out of turn
when it competes with other sources, so the swaps of different walks leave
in another order and walks end a few cycles earlier or later. The interface
specification leaves the order of swaps free (section 6), and so the order in
which entries retire. The walker unit testbench now checks every pick against
a round-robin model of the arbiter and requires at least 50 picks among
several ready sources (81 on the RTL). On the mutant it fails with 20 errors,
the first being "chunk source 0 served after source 2, expected 3".

When the last swap answer, accepted in cycle *s*, is the last retirement
condition to be met, the RTL retires the entry in cycle *s* + 19 and the
mutant that compares ``guard`` with 10 in *s* + 18. The interface
specification, section 5.4, requires retirement no earlier than *s* +
``RETIRE_GUARD`` and answers from the entry for lookups up to *s* +
``LOOKUP_LAG``, so both designs meet it and the exact cycle is free. The
tracker unit testbench requires ``report_request`` to rise no earlier than
``RETIRE_GUARD`` plus 3 cycles after the last swap or walk-done event. On the
mutant it fails with four errors of the form "report_request[0] 13 cycles
after the last swap or walk_done".

5 Scripts beside the testbench
==============================

Three scripts of the project check what ``signoff`` leaves out. Table 7
lists them with their state, the netlist checks on run m7.

.. table:: Table 7. Own checks

   ========================  ========================================  ==========================================
   Script                    What it checks                            State
   ========================  ========================================  ==========================================
   ``make scan-shift``       a marker and random bits through all      all 16 chains pass on the stitched netlist
                             16 chains of the stitched netlist in      of run m3 (12,365 flops, 188 s)
                             Icarus, against each chain's length
                             and inversion
   ``make xprop``            four-state Icarus runs of the RTL from    all four runs pass on the RTL whose
                             X: both resets together, each at its      sequencer enters reset directly in a
                             minimum length, and each alone after      reset of both domains
                             power-up; every control output known
                             from the bound of section 3.4
   ``make gate-reset``       the synthesized netlist from all-ones,    passes on run m7, as does the four-state
                             all-zero and four random start states     netlist run (``make gate-xprop``)
   ========================  ========================================  ==========================================

Each has a self-test that is seen to fail on a bad input: a swapped scan
input for the shift run (``make scan-shift-selftest``) and, for the
four-state run, two RTL copies (``make xprop-selftest``), one without the
reset of the tracker's ``drain_seen`` flag and one whose sequencer ignores a
reset of both domains. The stitch stage's own checks are tested on damaged
databases by ``make stitch-checks-selftest``. The all-ones run found that
Yosys's one-hot recoding of ``record_state`` could start in a code that it
never leaves and stall the reset sequence, so synthesis keeps the RTL's state
encoding.

``scripts/cone_equiv.py`` proves registers of two netlists equal on their
next-state cones. It reads both netlists and the cells' Liberty functions,
cuts the cone of every register whose name matches the given patterns at
registers, macros and ports, matched by name, with the scan enable held at
0, and proves each pair of cones equal with ABC, by ``cec`` or, where that runs out of time, by a
BDD of the miter. Only an explicit proof passes. It does not prove that the
cut points themselves match. In release 1.2, whose ``signoff`` equivalence
check left registers of the SECDED decoder undecided (*Release 1.2: run
signoff at commit 7ee18da*), it proved all 273 registers of
``u_secded_dec`` on the netlists of both release runs, and it failed on two
copies of those netlists with one gate of the decoder changed, one at the
output and one in a syndrome. The release 2.0 build does not run it. Its
unit tests (tests/test_cone_equiv.py, part of ``make ci``) show a pass on
two groupings of one function and a failure on a changed gate, a cell
without a function, unmatched cut points and a pattern that matches
nothing.
