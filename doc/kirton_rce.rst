.. ============================================================================
.. kirton_rce.rst  Kirton-RCE implementation specification
.. ============================================================================

=========================================
Kirton-RCE implementation specification
=========================================

1 Design
========

Kirton-RCE is the frame relocation and compaction engine of a deduplicating
CXL memory expander. It moves a shared 4 KiB frame to a new place in DRAM
while the host keeps using it, and four of them sit in the controller, one per
pair of DDR5 channels. This block is one engine, implemented flat as the
single level ``kirton_rce`` in ASAP7 on a seven-layer stack (M1 to M7).

What is seen at the ports and registers is given in *Kirton-RCE interface
specification*. This document gives the implementation: units, pipelines,
memories, floorplan, power grid, clocking and budgets. The main figures are
listed in Table 1.

.. table:: Table 1. Main figures

   ======================  ==================================================
   Item                    Value
   ======================  ==================================================
   Core clock              ``clk_core``, 850 MHz (1.176 ns)
   Fabric clock            ``clk_fabric``, 250 MHz (4.0 ns), asynchronous
   Scan shift              100 MHz (10 ns) on both clock ports
   Line                    64 bytes, two 288-bit beats
   Frame                   4 KiB, 64 lines, frame number 34 bits
   Tracker depth           ``TRACKER_DEPTH`` = 5 (4 to 12 accepted),
                           section 8
   Macros                  4 x fakeram_256x64, 1 x fakeram_256x128,
                           8 x fakeregfile_64x64
   Size                    about 50,000 standard cells as placed
   Stack                   M1 to M7, signals and supply on M2 to M7
   ======================  ==================================================

2 Clocks, resets and crossings
==============================

Everything runs on ``clk_core`` except the AHB-Lite slave, its registers,
the interrupt coalescing unit, ``irq`` and the fabric halves of the two
crossing FIFOs. Each reset input passes through a two-stage synchronizer of
its own domain (``rce_reset_sync``). Every flip-flop has a synchronous reset
or none.

The core reset sequencer sits in ``rce_scheduler``. It drives ``drain`` while
the outstanding requests are answered and ``core_rst`` while the core logic is
in reset. Its phase register and drain timer have no reset. While the
synchronized ``rst_core_n`` is low and the synchronized fabric-in-reset flag
is high, the next phase is the reset step whatever the present phase holds.
A reset of both domains therefore puts the core in reset without a drain,
abandon records or a handshake. Only a next state that does not depend on the
present one resolves an unknown power-up phase in four-state simulation,
because every other input of the sequencer is constant while both resets are
held. For a core reset alone
every phase code leads on, and the timer is cleared while the synchronized
``rst_core_n`` is high and saturates at ``DRAIN_LIMIT``, so the sequence ends
from any start state. The record machine takes an entry's ordinary report
only in the run and drain steps. From the abandon sweep on, a retirement
guard that runs out gives no second record to an entry that already has its
abandon record.

The other sequencer registers follow the phase. ``reset_req_c``,
``core_in_reset_c``, ``desc_flush``, ``cpl_clear`` and the unit reset copies
load from the next phase and are known on the same edge as the phase.
``quiet_cycles`` (cleared outside the drain) and ``ack_armed`` (cleared in
the run and reset steps) are known one edge later. ``drain`` follows the
synchronized ``rst_core_n`` directly. In simulation the drain timer stays
unknown through a power-up reset. It is read only in the drain and is cleared
when ``rst_core_n`` rises.

``core_rst`` resets only the scheduler. The other units take copies of it,
registered in the sequencer from the same next-state bit, so every unit
enters and leaves reset on the same edge as ``core_rst``. The copies are
``tracker_rst``, ``retarget_rst``, ``walker_rst`` (walker and back-pointer
cache), ``copy_rst`` and ``mem_port_rst`` (memory port and SEC-DED decoder).
A single register for the whole core needed a buffer tree that took most of
the core period, and each copy can be placed near its own unit. The copies
carry the ``keep`` attribute, because the flat synthesis otherwise merges
equal registers back into one. The walker's and the copy unit's error counts
of a fill beat are kept apart in the same way, so that one register does not
serve units on opposite sides of the block.

Each register group with its own enable is clocked through
``rce_clock_gate``, which holds an ICGx1_ASAP7_75t_R cell whose test enable is
``scan_en``. A group with a reset has the reset in its enable.

The crossings are listed in Table 2. Each uses one scheme.

.. table:: Table 2. Clock-domain crossings

   ==============================  ============  =================================
   Crossing                        Direction     Scheme
   ==============================  ============  =================================
   descriptor FIFO, 4 x 106 bits   fabric, core  Gray pointers through two-stage
                                                 synchronizers, data qualified by
                                                 the synchronized pointer
   completion FIFO, 16 x 192 bits  core, fabric  the same
   CTRL.ENABLE                     fabric, core  two-stage synchronizer
   ARENA_BASE                      fabric, core  core copy clock-gated by the
                                                 synchronized ENABLE at 0, taken
                                                 by each walk at its MOVE
   RELEASE, one request per entry  fabric, core  four-phase handshake, two-stage
                                                 synchronizers both ways
   reset request, IDLE, core in    core, fabric  two-stage synchronizers
   reset
   acknowledgement, fabric in      fabric, core  two-stage synchronizers
   reset
   ==============================  ============  =================================

``ARENA_BASE`` changes only while ENABLE is 0, by a write, which the register
map allows only after ENABLE has been 0 for 8 fabric cycles, or by a fabric
reset, which clears ENABLE on the same edge. The core copy loads only while
the synchronized ENABLE is 0, when no descriptor can be taken, so a take
always reads a settled copy. A MOVE taken in the core cycles before a fabric
reset is seen still takes the old base, and a walk in progress keeps its own.
The copy has no reset, because a core reset alone leaves ENABLE set. A
RELEASE request stays up until its acknowledgement is seen. A second RELEASE
of the entry is merged while the request is up and dropped while the
acknowledgement is still seen, which lasts about 5 fabric and 6 core cycles.

The error counters travel in the completion record, so no counter crosses on
its own. Interrupt coalescing reads CPL_COUNT and CPL_VALID from the
completion FIFO's read side and keeps all of its state in the fabric domain,
so it adds no crossing. The reset handshake is four-phase. The fabric's
acknowledgement is set while the fabric domain is in reset, so a core reset
never waits for a domain that is itself held in reset.

The FIFO pointers are reset as follows. The descriptor FIFO's write side is
held empty while the fabric is in reset or has acknowledged a core reset, and
its read side while the core is in reset or sees the fabric in reset. The
completion FIFO's two sides are emptied only when each sees the other domain
in reset as well, which happens only in a reset of both domains.

3 Units
=======

The units are listed in Table 3, one module a file under ``rtl/``.

.. table:: Table 3. Units

   ======================  =======  ==========================================
   Module                  Clock    Function
   ======================  =======  ==========================================
   ``kirton_rce``          both     top level
   ``rce_ahb_slave``       fabric   AHB-Lite slave, registers, descriptor
                                    staging, completion pop, ``irq``, fabric
                                    side of the reset handshake
   ``rce_irq_coalesce``    fabric   completion interrupt threshold and
                                    hold-off, instantiated in
                                    ``rce_ahb_slave``
   ``rce_cdc_fifo``        both     asynchronous FIFO, two instances
   ``rce_scheduler``       core     descriptors, conflicts, allocation,
                                    records, core reset sequencer
   ``rce_tracker``         core     entries, line states, counters, lookup
                                    pipeline, retirement
   ``rce_retarget``        core     swap queue, 16 outstanding swaps, pending
                                    count per entry
   ``rce_walker``          core     walks, chunk reads, staging lines
   ``rce_bp_cache``        core     4-way back-pointer cache, five macros
   ``rce_copy``            core     line claims, slot pool, frame buffer,
                                    fill and drain
   ``rce_secded_dec``      core     (72,64) Hsiao decoder, four words a beat
   ``rce_secded_enc``      core     (72,64) Hsiao encoder with poison
   ``rce_mem_port``        core     registered memory port, read arbiter,
                                    write queue, response routing
   ``rce_sram_256x64``     core     cache data macro wrapper
   ``rce_sram_256x128``    core     cache tag macro wrapper
   ``rce_rf_64x64``        core     frame buffer macro wrapper
   ``rce_clock_gate``      either   clock gate cell wrapper
   ``rce_sync``            either   two-stage synchronizer
   ``rce_reset_sync``      either   reset synchronizer
   ======================  =======  ==========================================

``rce_irq_coalesce`` implements the completion interrupt of *Kirton-RCE
interface specification*, section 8.5. It takes the slave's clock
(``clk_fabric``), reset (``fabric_rst``) and ``scan_en``, and its registers
are clocked through two clock gates of its own, as listed in Table 3a. The
reset is in both gates' enables, so a fabric reset clears all three
registers.

.. table:: Table 3a. Registers of ``rce_irq_coalesce``

   ==============  ====  ==========================  ===================================
   Register        Bits  Loaded with                 Clock gate enable
   ==============  ====  ==========================  ===================================
   ``threshold``   5     ``CTRL[12:8]`` on a         ``CTRL`` write, ``IRQ_HOLDOFF``
                         ``CTRL`` write              write or fabric reset
   ``holdoff``     12    ``IRQ_HOLDOFF[11:0]`` on    the same gate as ``threshold``
                         an ``IRQ_HOLDOFF`` write
   ``wait_count``  12    0 on an OKAY pop, else the  CPL_VALID or fabric reset
                         count plus one, held at
                         4,095
   ==============  ====  ==========================  ===================================

Both settings load in the data phase of an OKAY write, from the same write
strobes as the slave's other registers, and the slave reads them back in
``CTRL`` and ``IRQ_HOLDOFF``. The wait count is cleared at the edge that ends
the address phase of an OKAY ``CPL_POP`` write. Its clock stops while the
completion FIFO is empty. The FIFO empties only by a pop, which clears the
count at the same edge, or in a reset of both domains, in which the fabric
reset clears it, so the count is 0 whenever CPL_VALID is 0. The unit's one
combinational output, ``due``, is (CPL_COUNT >= ``threshold``) or
(``wait_count`` >= ``holdoff``). The slave's ``irq`` register loads the
AND of IRQ_ENABLE, CPL_VALID and ``due``, and is cleared by the fabric reset.

4 Pipelines
===========

4.1 Lookup
----------

The lookup pipeline has three register stages. A lookup accepted in cycle *n*
is held in the port register during *n* + 1, when its frame number is compared
with every entry's source and destination frame and the hit entry's line
state is selected by the line index. That is the one compare-and-select
cycle. In *n* + 2 the answer and its frame are formed and registered at the
port, and the answer is on ``lk_rsp_*`` in *n* + 3.

A claim from the copy passes two registers to the tracker and writes the line
state in the third cycle, so the state reads IN_FLIGHT three cycles after the
claim. The copy presents the line's read to the memory port no earlier than 24
cycles after its claim, which keeps ``ORDER_GUARD`` (19 cycles from the
state change) with margin for the memory port's output register. A write
response passes the memory port's input register and three more registers
before it writes MOVED, so lookups accepted four cycles after the response
(``MOVED_LAG``) see it. The registers on both paths sit at both ends of the
die, since the tracker is in the west and the copy and memory port in the
east.

4.2 Copy
--------

The copy claims one line every two cycles, in ascending line order, frame by
frame in the order the frames were started. Each claim takes a slot from a
64-slot free list. The read carries the slot number as its tag. Response
beats are registered at the port, corrected in one stage and written to the
bank of their beat at the row of their slot. A line whose two beats have
arrived joins the drain queue. The drain reads bank 0 and then bank 1 on
successive cycles, re-encodes both beats, inverts ``POISON_MASK`` in the check
byte of each uncorrectable word, and writes the line with the tag {entry,
line}. A slot is freed when its second beat leaves the buffer. Each beat
carries a poison flag through the memory port's write queue, and the port
reports every poisoned beat that the fabric accepts, which sets the entry's
POISONED flag. A line that was read but dropped by a core reset therefore
never marks its frame.

At one line every two cycles the read response channel and the write channel
are both fully busy, which gives one frame per 128 cycles. A slot is held
from the claim to the drain, about 24 cycles of guard, the read latency and a
few cycles of fill and drain, so 64 slots cover read latencies of up to about
90 cycles at full rate.

4.3 Walk
--------

The walker keeps one walk for each tracker entry, with the arena base that
its MOVE took. It looks up each chunk word
in the cache and reads a chunk from memory on a miss, into one of four
staging lines. A chunk read is issued only against a free staging line, so a
chunk response never has to wait. Words 1 to *c* of each chunk become swap
requests in order. An uncorrectable chunk word ends the walk with a list
error, and such a chunk is not cached.

5 Memories
==========

The 13 macros are listed in Table 4. All are single instances behind
wrappers, and none is shrunk or merged.

.. table:: Table 4. Macros

   ====================  ==================  =====  ===========================
   Use                   Macro               Count  Organization
   ====================  ==================  =====  ===========================
   cache data            fakeram_256x64      4      one way each, 256 sets
   cache tags            fakeram_256x128     1      four 32-bit tags a set
                                                    (valid and 31 tag bits)
   frame buffer          fakeregfile_64x64   8      two banks of four, bank =
                                                    beat, row = slot
   ====================  ==================  =====  ===========================

A chunk word's address in the arena has 39 bits ({chunk index, word}), so the
set is the low 8 bits and the tag the upper 31. A chunk's eight words fall in
eight consecutive sets. A hit reads the tag row and all four ways in one
cycle. A fill reads and writes the tag row, since the tag macro has no write
mask. The victim is the first invalid way, else a round-robin pointer.

The kit's fakeregfile_64x64 model has the wrong ports, and the fakeram models
OR each write into the old word, so the project has its own plain-write
models of all three (``macros/``). The frame buffer writes whole words, so
``wmask_in`` is tied high. The macros have a typical timing view only, so
their arcs carry a 10% derate. Their power is an estimate, since the models
carry none: 2.5 mW per 256x64, 4 mW per 256x128 and 1.5 mW per 64x64 at full
activity, 26 mW for the block.

6 Ports and budgets
===================

Every port is registered at the block boundary. The core period is 1,176 ps.
Setup uncertainty (35 ps), the 5% derate and the flip-flop's setup leave about
1,050 ps of logic. An input or output delay of 530 ps on the memory port
leaves 646 ps inside the block for the port buffer, the wire and the
register, and 410 ps on the lookup and retarget ports leaves 766 ps. AHB-Lite
has 2.0 ns of its 4.0 ns period. The critical paths are expected in the
lookup compare-and-select, the SEC-DED correction, the cache tag compare and
the slot pool.

7 Floorplan
===========

The outline is a rectangle 1.7 times as wide as it is tall, sized for 52%
utilization at the floorplan, with a core inset of 2 um. Its first estimate
was 211 by 124 um. The trial floorplan at ``TRACKER_DEPTH`` 5 derives
214.6 by 126.4 um from the synthesized area (run ci-d5). The outline is
frozen at RTL freeze. Coordinates count from
the die's south-west corner. The zones follow the data flow, as Table 5
shows.

.. table:: Table 5. Zones

   ==================  =================================================
   Zone                Contents
   ==================  =================================================
   Frame buffer        two columns of four fakeregfile_64x64 flush with
                       the north and east core edges, facing a 24 um
                       channel with SEC-DED, fill, drain and the memory
                       port registers
   Back-pointer cache  three columns 84 um tall flush with the north edge:
                       ways 0 and 1, the tag macro, ways 2 and 3, with
                       16 um channels for cache and walker logic
   East centre         walker staging lines, copy control, slot pool
   West                lookup pipeline and tracker beside the lookup pins,
                       retargeter above them
   South               scheduler, AHB-Lite slave, crossing FIFOs
   Keep-out            14 x 14 um, all layers, centred 60% across and 40%
                       up, for the chip's process and temperature monitor
   ==================  =================================================

The frame buffer's east column faces west (R0) and its west column east (MY),
so both banks' data pins face the channel. The memory port's pins cross the
east column on M6, the only horizontal layer that the macros do not block.
Cache way columns 0 and 1 face east (MY), the tag column faces west (R0) into
the first channel, and ways 2 and 3 face east into the second. A channel
between a macro, the keep-out and a core edge is at least 14 um wide or
closed, because a shorter row gets no tap. East and west pins are on M4 and
M6, south pins on M5 and M7. The lookup pins sit on the west edge between 40
and 80 um.

Each clock pin sits on M5 at the free south slot nearest the point under the
centre of its own sinks, so that its root buffer stands at the pin and the
pin drives no wire across the block. The centres are those of run m9's
placement: ``clk_core`` at 104.5 um from the west edge (11,733 register and
SRAM clock pins, centre 104.5 by 55.7 um) and ``clk_fabric`` at 91.0 um (653
pins, centre 91.0 by 25.9 um). The other south pins keep their slots; the
slots that the two clock pins leave stay empty. In release 1.0 ``clk_core``
ended at the east end of the edge (199.1 um) and drove 30.6 fF of wire to its
root buffer, about 30 ps on every sink.

The power grid uses the M1 and M2 rails, vertical M5 straps, horizontal M6
straps and vertical M7 straps, and the macros' M4 supply pins are joined by
M5 straps over them. Supply enters at M7 feed points on a 40 um pitch for
each net, VDD and VSS offset by 20 um. The kit has no bump cell, so each feed
point is a bump-sized M7 block pin, about 10 um square, that joins several of
its net's straps, and the other net's straps stop short of it. The grid rings
the keep-out on M5 and M6 and draws nothing inside it.

A script derives the seven-layer platform from the installed ASAP7 platform
at build time. It removes V7, M8, V8, M9, V9 and Pad with their tracks, RC
and map entries and changes nothing else, so the kit's DRC and LVS decks
still apply. A second script fails if the final GDS holds any shape on those
layers.

Stacked macros stand 1 um apart. Where two abutted, the lowest pin of the
upper macro lay 44 nm above the lower macro's obstruction, and the router
could not space its wire (run m2t2).

7.1 Clock trees and scan
------------------------

Both trees are estimated with the clock wire RC of M5 and routed on M4 to
M7. Each SRAM's clock pins are driven by an AND gate beside them, its other
input tied high (the SRAM clock tap), so that the tap is a sink of the
register tree. The constraints are read again once the trees are built, and
setup and hold are repaired at SS and FF with the scan enable free, so that
shift paths are repaired too. Any leaf whose sinks still see more than 60 ps
at SS on placement parasitics gets a second buffer on the same parent net,
each buffer driving half the sinks from their centre.

``clk_fabric`` (682 register sinks, 9 clock gates, south of the core) is
built by the stock tree builder from its port's net and the nets behind its
clock gates. Interrupt coalescing accounts for 29 of those registers and 2
of the gates.

``clk_core`` is a designed tree, section 7.2.

The 16 scan chains are stitched after placement, 15 in ``clk_core`` (scan
pairs 0 to 14) and one in ``clk_fabric`` (pair 15), each a stripe of its
domain's flops, with its pair of pins on the south edge below the stripe.
Inside a stripe the flops of one clock gate stay together, because
neighbours on different gates' subtrees missed hold in shift by up to 80 ps
and a location order needs 2.6 times the hold buffers (run m7L). Each chain
starts at the flop nearest its ``scan_in`` pin and ends at the flop nearest
its ``scan_out`` pin, because a long edge wire ahead of the first flop is
overstated three times by the estimates that hold repair reads. No chain ends on a synchronizer's first stage, and every
``scan_out`` has its own buffer. ``SDFH`` has only an inverting output, so a
chain inverts when it holds an odd number of flops.

From the clock tree on, the flow's wire estimates take each layer's
resistance and capacitance from the extraction (``FLOW_LAYER_RC``), which
gives M2 and M3 20% and 35% more resistance than the platform's figures.
The last hold misses are repaired on the routed block with extracted
parasitics at both corners, by a scripted ECO that swaps thresholds, adds
hold buffers where swaps fall short, and routes only the nets that its cells
touch, with the nets whose wires end on a pin at a gcell line.

7.2 The ``clk_core`` tree
-------------------------

Release 1.0 built ``clk_core`` with the stock builder. Its 105 clock gates
sat 4 to 7 buffers below the root and their branches 1 to 3 below the gate,
so gated and free branches differed by up to 82 ps at SS, and capture flops
clocked 20 to 50 ps after their launch flops took most of the 3,602 hold
buffers. The SRAM taps had no latency set against the registers. The
designed tree makes every path from the pin to a register the same sequence
of cells over wires of the same lengths where the geometry allows, and
brings the rest to one latency with delay buffers.

Structure. Every register path passes, in order:

.. table:: Table 6a. Levels of the ``clk_core`` tree

   =====  ======================  =============================================
   Level  Cell                    Place and load
   =====  ======================  =============================================
   0      root, BUFx16f           at the pin, inside the core's south edge
   1      trunk centre, BUFx16f   at the sinks' centre (104.6, 55.6 um),
                                  moved north to 59.5 um, clear of the
                                  keep-out
   2      2 trunk buffers         a quarter of the core's width west and east
   3      4 trunk buffers         a quarter of the core's height north and south
                                  of each
   4      16 trunk ends, BUFx12f  an eighth of the width and height from each
                                  level 3 buffer (an H)
   5      gate level              each clock gate at the centre of its sinks,
                                  one stand-in buffer (BUFx4f) at the centre of
                                  the free registers nearest each trunk end,
                                  and the SRAM taps, each driven by its
                                  nearest end
   6      middle buffers, BUFx12  each for up to 6 leaves within 60 um, at
                                  their centre
   7      leaves, BUFx8           each for up to 24 registers within 30 um, at
                                  their centre
   =====  ======================  =============================================

The trunk's levels 1 to 4 give every trunk end the same cells and the same
wire lengths, a quarter of the core's width (52.6 um), a quarter of its
height (30.5 um), then an eighth of each (26.3 and 15.3 um). Where the
east-west row through the sinks' centre would cross the monitor's keep-out,
it moves 2 um north of the keep-out (to 59.5 um), so that both halves stay
equal and the router need not go round it. The gates are sized by their
middle buffers: ICGx3 for one, ICGx4 for two, ICGx5 for more. The leaves and
middle buffers are formed by splitting each gate's sinks at the median of
the wider axis until a group meets its count and span.

Latency budget. Table 6b gives the stages of the trial tree (run m10a) at SS
on placement parasitics, with the constraints' 5% late derate, for the
latest branch.

.. table:: Table 6b. ``clk_core`` latency budget at SS, placement estimate

   =================================  ===========  ===============================
   Part                               Budget (ps)  Derivation
   =================================  ===========  ===============================
   port to root input                 10           pin beside the root, no wire
   root, trunk centre, levels 2 to 4  215          five stages of 25 to 35 ps with
                                                   up to 55 um of wire each
   trunk end to gate, gate cell       70           up to 50 um of wire, ICG CLK to
                                                   GCLK 40 to 50 ps
   middle buffer with its wire        40           up to 62 um from a wide gate
   leaf with its wire                 45           24 sinks within 30 um
   delay buffers                      0            the latest branch takes none
   =================================  ===========  ===============================

The latest branch mean is thus about 350 ps on placement parasitics (348.3 ps
in run m10a). Release 1.0's tree read 446 to 601 ps there and 354 to 436 ps
on sign-off's extraction at SS without derate, so the designed tree is
expected at about 290 ps extracted, against a bound of 330 ps. That ratio
comes from another tree, so the bound is judged on the routed block alone.
On sign-off's extraction the registers read 305.6 to 347.4 ps in run m10
and 311.6 to 354.1 ps in release 1.1, whose smaller cells the power goal
needed, so the bound is missed (README, open items).
The gates of widely spread groups (the completion FIFO words, 192 registers
over 140 by 40 um, and the memory port queues, 332 over 35 by 110 um) set the
latest branch, because their middle buffers lie up to 62 um from the gate.

Balance. After the tree is legalized, each branch's mean arrival at SS on
placement parasitics is compared with the latest register branch mean of the
first round, which stays the aim. A branch more than 10 ps early (half a
BUFx2 delay buffer) takes one delay buffer, and the comparison repeats, up
to five rounds. A free branch or SRAM tap takes it at its gate-level cell's
clock input. A gated branch takes it behind the gate, in front of each
middle buffer, where it toggles only while the gate is open. Branch means then lie
within about 10 ps of the aim, with 349 delay buffers in run m10a. The bound
on skew is 40 ps at SS on sign-off's extraction among the register clock
pins, and the spread inside a branch (different leaf loads and middle wires)
adds to the spread between branch means.

SRAM taps. Each tap's AND gate is driven by its nearest trunk end, like a
clock gate, and its delay buffers aim it 45 ps (D) before the latest
register branch at SS, about 30 ps at FF. The fakeram models ask for 50 ps
of setup and 50 ps of hold at every corner and give 218 ps clock to output
(196 to 240 ps with the 10% derate). With an SRAM clocked D before its
registers:

- hold at an SRAM input, from a register at FF, gains D. Without it each
  input needs about 40 ps of hold buffering (release 1.0 put 1,316 of its
  hold buffers on SRAM inputs and clock gates, closure record Table 2)
- setup at an SRAM input loses D. Its worst slack in release 1.0 was 260 ps
  at SS (run m9), so over 200 ps remain
- setup from an SRAM output gains D, and hold from an SRAM output loses D,
  but the earliest clock to output (196 ps) leaves over 140 ps after D and
  any register's hold time.

The SRAM pins are reported apart from the register skew.

Clock gates. A gate's clock pin leads its registers' by the gate, middle and
leaf stages, 110 to 150 ps at SS, so its enable path has that much less time
than a register-to-register path. The worst enable slack in release 1.0 was
166 ps at SS, with the gates 2 to 3 stages above their registers.

Scan shift. In shift mode the gates' test enable (``scan_en``) is high and
every gate passes the clock, so shift paths see the same tree. Chains keep
each gate's registers together, so most shift links lie inside one branch.
Links between branches see the spread of the branch means and of the leaves
inside them, and hold repair covers them.

Power. Run m10, built with BUFx12 leaves, BUFx12f middle buffers, BUFx8
stand-ins and every delay buffer in front of its gate, read 3.59 mW of
clock network power on the workload at TT, over the 3.0 mW goal, of which
0.38 mW was the 268 delay buffers in front of clock gates, which toggle
every cycle, and 0.85 mW the leaves' internal power. The sizes in Table 6a
and the delay buffers behind the gates follow from it.

Hold buffers. The trial tree's hold repair after the clock tree stage placed
1,572 hold buffers on placement parasitics (run m10a), against 3,602 in the
routed block of release 1.0. The routed block's count is given by endpoint
class and clock difference in the closure record of release 1.1.

Report. The layout report gives, on sign-off's extraction at SS, the tree's
cells by level, the latency at each level for the earliest and latest
register (pin wire, trunk, delay buffers, gate level, middle and leaf), the
register skew, and the SRAM pins' offset.

8 Size
======

Cells as placed are the standard cells in the placed database before the
clock tree, without taps, fill or decap. ``TRACKER_DEPTH`` is set within 4 to
12 to come nearest 50,000 of them after the trial placement. An entry costs
about 1,970 placed cells, not the 900 first estimated, because it also adds
its share of the lookup compare, the record multiplexer, the scheduler's
conflict compare and the walker's state. Trial placements gave 56,027 cells
at depth 8, 54,061 at depth 7 and 50,560 at depth 5, so the depth is 5. Clock-tree and hold buffers come later and are reported
beside the placed count.

9 Power and IR drop
===================

Static IR drop is held to 3% of 0.70 V, 21 mV, on each rail. The logic is
estimated at 60 to 80 mW at full copy rate, with 26 mW more in the macros,
about 4 W/mm2 on average and over 6 W/mm2 in the frame buffer zone. The grid
is sized for that zone's density, not by the platform's default.

10 Sign-off
===========

``signoff`` judges the single level ``kirton_rce`` in both modes at SS (setup
and hold), TT (power and IR drop) and FF (hold). The testbench's workload run
gives the throughput figures and the activity for power. The project's own
scripts cover what ``signoff`` does not measure: a scan shift simulation
through every chain, a four-state Icarus run in which no control output is
unknown after reset, the cell count as placed, utilization, skew and
insertion delay, the SLVT share of 32% at most, the M8 and M9 check on the
GDS, and the floorplan and scan targets in CI. The block is one flat level,
so flat timing across a hierarchy does not apply.
