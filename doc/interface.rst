.. ============================================================================
.. interface.rst  Kirton-RCE ports, protocols and registers
.. ============================================================================

=====================================
Kirton-RCE interface specification
=====================================

1 Design
========

Kirton-RCE moves a shared 4 KiB frame to a new place in DRAM while the host
keeps using it. Firmware posts a relocation (source frame A, destination frame
B, head of A's back-pointer list) over AHB-Lite. The engine copies A's 64 lines
to B with single-error correction, answers every host lookup of a frame in
motion with the frame that holds the line's current data, and swaps each
remap entry that refers to A over to B by compare-and-swap. When the copy is
written and every referrer has answered, the frame retires and a completion
record raises the interrupt.

This document specifies everything that can be seen at the ports and
registers. Where two requests can meet on one address or resource, it gives
the outcome or states that the order is free. The implementation plan is in
*Kirton-RCE implementation specification*.

1.1 Terms and constants
-----------------------

A line is 64 bytes, carried as two beats of 288 bits. A frame is 64 lines
(4 KiB). A line address has 40 bits: the frame number (34 bits) in bits 39:6
and the line index in bits 5:0. All cycle counts are ``clk_core`` cycles
unless a clock is named. "From edge *e* on" means in the clock cycle that
rising edge *e* starts and in every cycle after it.

The constants are listed in Table 1.

.. table:: Table 1. Design constants

   ==================  ==========  ==================================================
   Name                Value       Meaning
   ==================  ==========  ==================================================
   ``TRACKER_DEPTH``   4 to 12     frames in motion (parameter, see the ID register)
   ``RESPONSE_MAX``    4,096       longest time from a request being presented to
                                   its last response, on every request channel
   ``ORDER_LAG``       16          longest time from a lookup answer to the access
                                   reaching the memory fabric's ordering point
   ``LOOKUP_LAG``      8           longest time from the remap table read to the
                                   lookup entering the block
   ``ORDER_GUARD``     19          ``ORDER_LAG`` + 3, see section 5.3
   ``RETIRE_GUARD``    11          ``LOOKUP_LAG`` + 3, see section 5.4
   ``MOVED_LAG``       4           see section 5.3
   ``DRAIN_LIMIT``     4,128       longest core reset drain, see section 3.2
   ``POISON_MASK``     8'h03       check bits inverted in a poisoned word
   ==================  ==========  ==================================================

2 Ports
=======

All ports are registered at the block boundary. Valid/ready channels transfer
in a cycle in which valid and ready are both high at the rising edge of
``clk_core``. A valid that has been raised stays high, with its payload
unchanged, until the transfer takes place. The block applies the same rule to
its own inputs and does not depend on it.

The ports are listed by interface in Tables 2 to 7.

.. table:: Table 2. Clocks, resets, scan and interrupt

   ==================  ===  =====  ===============================================
   Port                Dir  Width  Description
   ==================  ===  =====  ===============================================
   ``clk_core``        in   1      core clock, 850 MHz
   ``clk_fabric``      in   1      fabric clock, 250 MHz, asynchronous to
                                   ``clk_core``
   ``rst_core_n``      in   1      core reset, active low, asynchronous input
   ``rst_fabric_n``    in   1      fabric reset, active low, asynchronous input
   ``scan_en``         in   1      scan shift enable, 0 in functional operation
   ``scan_in``         in   16     scan chain inputs
   ``scan_out``        out  16     scan chain outputs
   ``irq``             out  1      completion interrupt, level, ``clk_fabric``
   ==================  ===  =====  ===============================================

.. table:: Table 3. Memory read channels (``clk_core``)

   ======================  ===  =====  ===========================================
   Port                    Dir  Width  Description
   ======================  ===  =====  ===========================================
   ``mem_rd_req_valid``    out  1      read request valid
   ``mem_rd_req_ready``    in   1      read request ready
   ``mem_rd_req_line``     out  40     line address
   ``mem_rd_req_tag``      out  7      read tag
   ``mem_rd_rsp_valid``    in   1      read response beat valid
   ``mem_rd_rsp_ready``    out  1      read response ready
   ``mem_rd_rsp_tag``      in   7      tag of the request answered
   ``mem_rd_rsp_last``     in   1      second beat of the line
   ``mem_rd_rsp_data``     in   288    beat, format in section 4.3
   ======================  ===  =====  ===========================================

.. table:: Table 4. Memory write channels (``clk_core``)

   ======================  ===  =====  ===========================================
   Port                    Dir  Width  Description
   ======================  ===  =====  ===========================================
   ``mem_wr_valid``        out  1      write beat valid
   ``mem_wr_ready``        in   1      write beat ready
   ``mem_wr_line``         out  40     line address, equal on both beats
   ``mem_wr_tag``          out  10     write tag, equal on both beats
   ``mem_wr_last``         out  1      second beat of the line
   ``mem_wr_data``         out  288    beat, format in section 4.3
   ``mem_wr_rsp_valid``    in   1      write response valid
   ``mem_wr_rsp_ready``    out  1      write response ready
   ``mem_wr_rsp_tag``      in   10     tag of the line written
   ======================  ===  =====  ===========================================

.. table:: Table 5. Lookup port (``clk_core``)

   ==================  ===  =====  ===============================================
   Port                Dir  Width  Description
   ==================  ===  =====  ===============================================
   ``lk_req_valid``    in   1      lookup valid
   ``lk_req_ready``    out  1      lookup ready
   ``lk_req_line``     in   40     line address of the host access
   ``lk_rsp_valid``    out  1      answer valid
   ``lk_rsp_kind``     out  2      OLD (0), NEW (1) or RETRY (2)
   ``lk_rsp_frame``    out  34     frame to use, zero for RETRY
   ==================  ===  =====  ===============================================

.. table:: Table 6. Retarget port (``clk_core``)

   ======================  ===  =====  ===========================================
   Port                    Dir  Width  Description
   ======================  ===  =====  ===========================================
   ``rt_req_valid``        out  1      swap request valid
   ``rt_req_ready``        in   1      swap request ready
   ``rt_req_entry``        out  32     remap entry index
   ``rt_req_old_frame``    out  34     frame that the entry must hold
   ``rt_req_new_frame``    out  34     frame to write into the entry
   ``rt_req_tag``          out  4      swap tag
   ``rt_rsp_valid``        in   1      swap response valid
   ``rt_rsp_ready``        out  1      swap response ready
   ``rt_rsp_tag``          in   4      tag of the swap answered
   ``rt_rsp_swapped``      in   1      1 if the entry held the old frame and
                                       now holds the new one
   ======================  ===  =====  ===========================================

.. table:: Table 7. AHB-Lite slave (``clk_fabric``)

   ==================  ===  =====  ===============================================
   Port                Dir  Width  Description
   ==================  ===  =====  ===============================================
   ``ahb_hsel``        in   1      slave select
   ``ahb_haddr``       in   12     byte address
   ``ahb_htrans``      in   2      transfer type
   ``ahb_hwrite``      in   1      write
   ``ahb_hsize``       in   3      transfer size, only 3'b010 is legal
   ``ahb_hwdata``      in   32     write data
   ``ahb_hready``      in   1      previous transfer complete
   ``ahb_hrdata``      out  32     read data
   ``ahb_hreadyout``   out  1      this slave's ready
   ``ahb_hresp``       out  1      OKAY (0) or ERROR (1)
   ==================  ===  =====  ===============================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

``clk_fabric`` clocks the AHB-Lite slave, its registers, ``irq`` and the
fabric halves of the two crossing FIFOs. Everything else is clocked by
``clk_core``. ``clk_core`` may run at 500 to 850 MHz and ``clk_fabric`` at
125 to 250 MHz, with no phase relation. Both clocks must run whenever either
reset is asserted.

In scan shift mode (``scan_en`` = 1) both clocks run at 10 ns and the
flip-flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each chain
in one clock domain. In functional operation ``scan_en`` is 0.

3.2 Core reset
--------------

``rst_core_n`` is synchronized in the core domain. A core reset alone runs as
a sequence, because the memory fabric and the remap pipeline are not reset
with the block and may still owe it responses. A reset of both domains goes
to step 4 directly (section 3.4).

1. **Drain.** Let edge *r* be the first rising edge of ``clk_core`` that
   samples ``rst_core_n`` low. From edge *r* + 2 on, ``lk_req_ready`` is
   low and no new read, write or swap request is presented. The lookups
   already accepted are answered as usual. A request already presented stays
   presented until it is accepted. If the first beat of a line has been written, the second beat is
   written. ``mem_rd_rsp_ready``, ``mem_wr_rsp_ready`` and ``rt_rsp_ready``
   stay high. The drain ends when every request has been answered, or at
   the latest ``DRAIN_LIMIT`` cycles after it began. A RELEASE written before
   ``STATUS.CORE_RESET`` reads 1 takes effect, in the drain as well.
2. **Abandon records.** One completion record with the ABANDONED flag is
   written for every frame in motion, carrying the mask of its lines that
   were MOVED at the end of the drain (section 8.4). Its POISONED flag
   covers the beats written by then as well. After a drain that ends at
   ``DRAIN_LIMIT``, a line or a poisoned beat that the fabric accepts or
   answers later is not in the record. An entry held by a list error
   already has its record and gets no second one.
3. **Handshake.** The core asks the fabric domain to acknowledge. From the
   fabric cycle in which the request is seen, a write to ``DESC_PUSH`` is
   answered with ERROR, ``STATUS.CORE_RESET`` reads 1, and every descriptor
   not yet taken by the core is dropped. A fabric domain that is itself in
   reset counts as having acknowledged.
4. **Reset.** The core logic is reset. While it is in reset, every valid and
   every ready that the core drives is low.
5. **Release.** Let edge *q* be the first rising edge of ``clk_core`` that
   samples ``rst_core_n`` high. From edge *q* + 3 on, ``lk_req_ready`` and
   the response readies are high. The core then clears the back-pointer cache's 256 tag rows, one
   a cycle, before it takes a descriptor. ``STATUS.CORE_RESET`` returns to 0
   no later than the fourth ``clk_fabric`` cycle after ``clk_core`` edge
   *q* + 2, at which the core releases its request.

A core reset abandons every frame in motion. Firmware must stop host traffic
to those frames before it asserts ``rst_core_n``, so that no lookup of them
is presented or waiting when it falls, because referrers may already point at
the destination frame. An entry may still retire during the drain, and then
gets its ordinary record. No line is claimed after the drain has begun. After the reset, firmware repairs
each abandoned frame with its record: the lines set in the record's moved
mask hold current data in the destination, the others in the source.
Descriptors that were accepted but not yet taken by the core are dropped
without a record. Firmware recognises them as the descriptors that have
neither a completion nor an abandon record.

The sequence holds from any start state. The drain ends at the latest after
``DRAIN_LIMIT`` cycles, whatever the outstanding-request counters hold,
because its timer is cleared only while ``rst_core_n`` is high. A reset of
both domains, as at power-up, does not depend on the start state at all.

**Minimum length.** ``rst_core_n`` must be held low for at least 4,224
``clk_core`` cycles and at least 1,243 ``clk_fabric`` cycles. The two figures
are the same time at the nominal rates, and both must hold.

3.3 Fabric reset
----------------

``rst_fabric_n`` is synchronized in the fabric domain. Let edge *p* be the
first rising edge of ``clk_fabric`` that samples ``rst_fabric_n`` low. From
``clk_fabric`` edge *p* + 2 on, ``ahb_hreadyout`` is low (no transfer is
accepted), ``ahb_hresp`` is 0, ``ahb_hrdata`` is 0 and ``irq`` is 0, until
the release. No transfer to the slave may be in progress when
``rst_fabric_n`` falls. The fabric reset alone has these effects:

* The registers of section 8 return to their reset values.
* The descriptor FIFO is emptied. The core takes no descriptor from the third
  rising edge of ``clk_core`` after ``clk_fabric`` edge *p* + 2 until the
  release. Descriptors not taken by then are dropped without a record. A
  MOVE taken before it is in motion and completes.
* The completion FIFO is kept. Records already in it, and records of frames
  that retire during the reset, are delivered after it, each exactly once.
* Frames in motion continue and complete.

Let edge *q* be the first rising edge of ``clk_fabric`` that samples
``rst_fabric_n`` high. From edge *q* + 3 on, ``ahb_hreadyout`` is high, and a
transfer whose address phase is in the first such cycle is served.

**Minimum length.** ``rst_fabric_n`` must be held low for at least 8
``clk_fabric`` cycles and at least 16 ``clk_core`` cycles.

3.4 Both resets
---------------

The two resets are applied either alone or together. Together means that both
are low at once for at least 8 ``clk_fabric`` cycles and 16 ``clk_core``
cycles before ``rst_core_n`` rises, ``rst_core_n`` is held for at least its
minimum length, and ``rst_fabric_n`` is released no earlier than 8
``clk_fabric`` cycles after ``rst_core_n`` rises. Alone means that each is
asserted at least 8 ``clk_fabric`` cycles and 16 ``clk_core`` cycles after the
other is released. Each domain learns of the other's reset through
synchronizers, so shorter overlaps and gaps are not supported. Power-up
requires a reset of both domains.

A reset of both domains has the effects of the fabric reset and in addition
empties the completion FIFO. The core does not drain, writes no abandon
records and makes no handshake. It goes to the reset step of section 3.2 as
soon as it sees both resets, and a drain that an earlier ``rst_core_n`` has
begun stops there. Frames in motion are abandoned without a record, and
records still in the completion FIFO are lost.

Let edge *r* be as in section 3.2, and edge *p* as in section 3.3. Every valid
and every ready
that the core drives is low from the later of ``clk_core`` edge *r* + 3 and
the fifth rising edge of ``clk_core`` after ``clk_fabric`` edge *p* + 2, until
the release of section 3.2, step 5. Edge *p* + 2 sets the fabric domain's
in-reset flag behind its reset synchronizer, and the flag then passes a
two-stage synchronizer into the core. With both resets asserted at once at the
nominal clock rates, the core outputs are low within 19 ``clk_core`` cycles.

Because the core does not drain, the memory fabric and the remap pipeline
must owe the block nothing in a reset of both domains. They are reset with it,
as at power-up, or they are idle: every read, write and swap request that they
accepted is answered before the second of the two resets is asserted, and
none is accepted after that until the release. No response to a request from
before the reset may be presented after it. A lookup accepted in the cycles
before the core outputs fall may go unanswered.

3.5 Modes
---------

Two modes are signed off: ``func`` (``scan_en`` = 0, ``clk_core`` at 1.176 ns,
``clk_fabric`` at 4.0 ns) and ``shift`` (``scan_en`` = 1, both clocks at
10 ns). Until the scan chains are stitched, ``scan_out`` is driven low.

4 Memory port
=============

4.1 Reads
---------

A read request names one line. Tags 0 to 63 belong to copy reads and 64 to
127 to back-pointer chunk reads. A tag is not presented again until both beats
of the response to its previous use have been accepted. The fabric answers
each read with two beats, the first with ``mem_rd_rsp_last`` = 0 and the
second with ``mem_rd_rsp_last`` = 1, in that order. Responses to different
tags may interleave in any way. ``mem_rd_rsp_ready`` is high whenever the core
logic is not in reset, so the fabric never has to hold a response.

4.2 Writes
----------

A line is written as two consecutive beats of the write channel, the first
with ``mem_wr_last`` = 0 and the second with ``mem_wr_last`` = 1. No beat of
another line comes between them. The write tag is the tracker entry in bits
9:6 and the line index in bits 5:0. The fabric answers each line with one
write response that carries its tag, in any order relative to other lines.
``mem_wr_rsp_ready`` is high whenever the core logic is not in reset.

4.3 Beat format and check code
------------------------------

Beat 0 carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63. A beat
holds four 64-bit words with a check byte each. Word *i* (0 to 3, in byte
order within the beat) is in bits ``64*i+63 : 64*i`` and its check byte in bits
``256+8*i+7 : 256+8*i``.

The check code is a (72,64) Hsiao code. The column of data bit *j* of the
parity-check matrix is the *j*-th entry of a list holding first the 56 eight-bit
values of weight 3 in increasing order, then the first eight values of
weight 5 in increasing order (8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E,
8'h4F, 8'h57). The column of check bit *k* is the value with only bit *k*
set. The check byte of a word is the XOR of the columns of its set data bits.

A received word is decoded by its syndrome, the XOR of the received check
byte and the check byte computed from the received data:

* zero: the word is clean;
* equal to the column of a data bit: that bit is inverted and the word is
  counted as corrected;
* of weight 1: a check bit was in error, the data is used as received and the
  word is counted as corrected;
* any other value: the word is uncorrectable.

4.4 Copy data and poison
------------------------

Every word written to the destination carries the check byte computed from
the data written. A clean or corrected word is written with its corrected
data. An uncorrectable word is written with the data as received and with its
check byte XOR ``POISON_MASK``, so that it always decodes as uncorrectable,
and the frame's record carries the POISONED flag.

5 Lookup port
=============

5.1 Timing
----------

A lookup accepted in cycle *n* is answered in cycle *n* + 3, with
``lk_rsp_valid`` high for that one cycle. Lookups are answered in the order
accepted, one answer for each, and ``lk_rsp_valid`` is low in every other
cycle. ``lk_req_ready`` is high except during a core reset (section 3.2).

5.2 Answers
-----------

Each line of a frame in motion is OLD, IN_FLIGHT or MOVED. The answer
depends only on the line's state, whichever of the entry's two frames the
lookup named, as Table 8 shows. An entry is in motion from the cycle in which
its descriptor is taken until it retires (section 5.4).

.. table:: Table 8. Lookup answers

   ==============================  ==========  ===============  ==================
   Lookup frame                    Line state  ``lk_rsp_kind``  ``lk_rsp_frame``
   ==============================  ==========  ===============  ==================
   in no entry                     none        OLD (0)          the lookup's own
   source or destination of entry  OLD         OLD (0)          source frame
   source or destination of entry  IN_FLIGHT   RETRY (2)        zero
   source or destination of entry  MOVED       NEW (1)          destination frame
   ==============================  ==========  ===============  ==================

The answer to a lookup accepted in cycle *n* reflects the state of the line in
cycle *n* + 1. A line state change and a lookup of that line meet as follows.

5.3 Line state changes
----------------------

A line turns from OLD to IN_FLIGHT when the copy claims it. Let *t* be the
first cycle in which the line's state reads IN_FLIGHT. Its read request is
presented no earlier than cycle *t* + ``ORDER_GUARD``. Seen at the ports: if
the last OLD answer for the line is given in cycle *a*, the line's read
request is first presented in cycle *a* + 18 or later, so a host access
answered OLD reaches the fabric's ordering point (by *a* + ``ORDER_LAG``)
before the copy reads the line.

A line turns from IN_FLIGHT to MOVED only when the write response carrying its
own tag is accepted. If that response is accepted in cycle *w*, lookups
accepted in cycle *w* + ``MOVED_LAG`` or later see MOVED, and lookups
accepted up to cycle *w* + ``MOVED_LAG`` - 1 see IN_FLIGHT. A host write
answered NEW is therefore ordered after the engine's write of that line.

A write response and a lookup of the same line in the same cycle meet by
this rule. Line states move only forwards (OLD, IN_FLIGHT, MOVED).

5.4 Retirement
--------------

An entry retires when all of these hold:

* every line of the frame is MOVED;
* the walk of its back-pointer list has ended and every swap issued for it
  has been answered;
* ``RETIRE_GUARD`` cycles have passed since the last swap answer (or since
  the end of the walk, if it issued no swap);
* it is not held by a list error (section 9.4).

Seen at the ports: if the entry's last swap response is accepted in cycle *s*,
lookups accepted up to cycle *s* + ``LOOKUP_LAG`` that name the source frame
are still answered by the entry. Lookups accepted in the cycle in which it
retires or later are answered OLD with their own frame. Before retirement every
line is MOVED, so a lookup that names the destination is answered with the
destination frame before and after retirement (NEW, then OLD).

5.5 Rules outside the block
---------------------------

The protocol relies on four rules kept by the remap pipeline, the fabric and
firmware.

1. The remap pipeline delivers an access answered in cycle *a* to the memory
   fabric's ordering point by cycle *a* + ``ORDER_LAG``, and the fabric serves
   one line's requests in the order that they reach that point.
2. A lookup is accepted at most ``LOOKUP_LAG`` cycles after the remap table
   read that gave its frame number. A lookup answered RETRY is presented
   again with a frame from a new table read, unless it is presented within
   ``LOOKUP_LAG`` cycles of the first read.
3. Firmware gives a free destination frame and creates no new reference to a
   frame in motion. It may post a descriptor whose frames are in motion, and
   the engine holds it (section 9.2).
4. A swap writes the new frame into the remap entry only if the entry holds
   the old frame, and answers whether it did. The entry holds the new frame
   no later than the cycle in which the swap response is accepted.

6 Retarget port
===============

Each back-pointer of the source frame's list becomes one swap request with
``rt_req_old_frame`` = A and ``rt_req_new_frame`` = B. At most 16 swaps are
outstanding, and a tag is not presented again until its previous use has
been answered. Responses may come in any order. A swap answered with
``rt_rsp_swapped`` = 0 means that the entry no longer held A, and it counts as
done. ``rt_rsp_ready`` is high whenever the core logic is not in reset. The
order of the swaps is free.

7 Back-pointer lists
====================

7.1 Arena and chunks
--------------------

A back-pointer list is a chain of chunks in one arena of 2^36 lines. The
arena's line addresses are ``{ARENA_BASE[3:0], index[35:0]}``. A chunk is one
line of eight 64-bit words, read and checked like any other line. Its format
is given in Table 9.

.. table:: Table 9. Chunk words

   =======  ========  ===========================================================
   Word     Bits      Content
   =======  ========  ===========================================================
   0        35:0      index of the next chunk in the arena
   0        38:36     number *c* of back-pointers in this chunk, 0 to 7
   0        39        LAST: no next chunk follows
   0        63:40     ignored
   1 to 7   31:0      remap entry index, valid in words 1 to *c*
   1 to 7   63:32     ignored
   =======  ========  ===========================================================

A list must end in a chunk with LAST set. A cyclic list is never finished.

7.2 Back-pointer cache
----------------------

Chunk words are held in a read-only cache of 256 sets of four ways. Firmware
must post an INVALIDATE command (section 8.3) after it changes any list in
memory and before it posts a MOVE that uses that list. The cache does not
tell arenas apart, so an INVALIDATE must also follow every change of
``ARENA_BASE``, by a write or by a fabric reset, before the next MOVE. The cache is cleared
after every core reset. Its contents are not otherwise visible.

8 Registers
===========

8.1 Access rules
----------------

The register file is 32 bits wide at byte addresses 0x000 to 0xFFF. Only word
accesses (``ahb_hsize`` = 3'b010, ``ahb_haddr[1:0]`` = 0) are legal. OKAY
transfers have no wait state, with two exceptions that have one: a write to
``DESC_PUSH``, because its opcode arrives only in the data phase and is
checked before the response, and a read whose address phase coincides with
the data phase of an OKAY write other than a RELEASE, so that it returns the
written state. Read data is driven in the data phase. A write takes effect at
the end of its data phase, except a write to ``CPL_POP``, which removes the head
record at the end of its address phase, so that a read right after it sees
the next record. ERROR is the standard two-cycle
response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and
the access has no effect. An access is answered with ERROR when:

* it is not a word access, or its address is not in Table 10;
* it writes ``ARENA_BASE`` while writes to it are not permitted (section 8.2);
* it writes ``DESC_PUSH`` with a MOVE or an INVALIDATE while the descriptor
  FIFO is full, with any opcode while ``STATUS.CORE_RESET`` is 1, or with a
  reserved opcode;
* it writes ``CPL_POP`` while the completion FIFO is empty, as CPL_VALID reads
  in the cycle of its address phase. A record that arrives in that cycle
  stays in the FIFO.

A word write to ``DESC_PUSH`` that is answered with ERROR takes the same wait
state before the two ERROR cycles.

Writes to read-only registers are ignored and answered OKAY. Reads of
write-only registers return 0.

8.2 Register map
----------------

The registers are listed in Table 10. Bits not named read 0 and are ignored
on write.

.. table:: Table 10. Register map

   ======  ================  ====  =====  =======================================
   Offset  Name              Type  Reset  Fields
   ======  ================  ====  =====  =======================================
   0x000   ``ID``            RO    --     [31:16] 16'h5243, [15:8] version 8'h02
                                          (8'h01 before release 1.2),
                                          [7:0] ``TRACKER_DEPTH``
   0x004   ``CTRL``          RW    0      [0] ENABLE, [1] IRQ_ENABLE,
                                          [12:8] IRQ_THRESHOLD (new in 1.2)
   0x008   ``STATUS``        RO    --     [0] IDLE, [1] CORE_RESET,
                                          [2] DESC_FULL, [3] CPL_VALID,
                                          [8:4] CPL_COUNT
   0x00C   ``ARENA_BASE``    RW    0      [3:0] line address bits 39:36 of the
                                          chunk arena
   0x010   ``DESC_SRC_LO``   RW    0      [31:0] source frame bits 31:0
   0x014   ``DESC_SRC_HI``   RW    0      [1:0] source frame bits 33:32
   0x018   ``DESC_DST_LO``   RW    0      [31:0] destination frame bits 31:0
   0x01C   ``DESC_DST_HI``   RW    0      [1:0] destination frame bits 33:32
   0x020   ``DESC_HEAD_LO``  RW    0      [31:0] head chunk index bits 31:0
   0x024   ``DESC_HEAD_HI``  RW    0      [3:0] head chunk index bits 35:32
   0x028   ``DESC_PUSH``     WO    --     [1:0] opcode, [7:4] entry
   0x030   ``CPL_SRC_LO``    RO    --     head record: source frame bits 31:0
   0x034   ``CPL_SRC_HI``    RO    --     [1:0] source frame bits 33:32
   0x038   ``CPL_DST_LO``    RO    --     [31:0] destination frame bits 31:0
   0x03C   ``CPL_DST_HI``    RO    --     [1:0] destination frame bits 33:32
   0x040   ``CPL_INFO``      RO    --     [3:0] flags, [7:4] entry,
                                          [17:8] corrected words,
                                          [27:18] uncorrectable words
   0x044   ``CPL_SWAPS``     RO    --     [15:0] swaps answered swapped,
                                          [31:16] swaps answered not swapped
   0x048   ``CPL_MOVED_LO``  RO    --     moved mask, lines 31 to 0
   0x04C   ``CPL_MOVED_HI``  RO    --     moved mask, lines 63 to 32
   0x050   ``CPL_POP``       WO    --     any value: remove the head record
   0x054   ``IRQ_HOLDOFF``   RW    0      [11:0] hold-off in ``clk_fabric``
                                          cycles (new in 1.2)
   ======  ================  ====  =====  =======================================

``STATUS`` fields:

* IDLE is 1 when the core has seen ENABLE at 0 and has no frame in motion.
  It is current once ENABLE has been 0 for 8 ``clk_fabric`` cycles. IDLE does
  not wait for records. The record of the last frame in motion can show in
  CPL_VALID and CPL_COUNT up to one ``clk_fabric`` cycle after IDLE reads 1.
* CORE_RESET is 1 while the core reset's handshake is in progress
  (section 3.2).
* DESC_FULL is 1 when the descriptor FIFO (4 entries) is full. DESC_FULL and
  ``DESC_PUSH`` see the place that a take frees within 4 ``clk_fabric``
  cycles.
* CPL_VALID is 1 when the completion FIFO holds a record, and CPL_COUNT is
  the number of records (0 to 16).

``ARENA_BASE`` may be written only while ENABLE has been 0 for at least 8
``clk_fabric`` cycles and IDLE is 1. Any other write to it is answered with
ERROR and ignored. The core takes the arena base with each MOVE, so a walk
keeps its arena through a fabric reset. The base that a MOVE takes is the
value that ``ARENA_BASE`` held when ENABLE was last set to 1.

The ``CPL_*`` registers show the record at the head of the completion FIFO,
and read 0 when it is empty. ``irq`` follows section 8.5.

Before release 1.2, offset 0x054 was unmapped and answered with ERROR, and
``CTRL[12:8]`` read 0.

8.3 Descriptors
---------------

A write to ``DESC_PUSH`` with a MOVE or an INVALIDATE pushes one descriptor,
made of the opcode in the written value and the six ``DESC_*`` staging
registers, into the descriptor FIFO. The staging registers keep their values.
A RELEASE, whose entry is in the written value, does not enter the FIFO
(section 9.2). The opcodes are listed in Table 11.

.. table:: Table 11. Descriptor opcodes

   ======  ==============  ======================================================
   Code    Name            Action
   ======  ==============  ======================================================
   0       MOVE            relocate the source frame to the destination frame,
                           walking the list whose head chunk is given
   1       INVALIDATE      clear the back-pointer cache, ordered with the
                           descriptors before and after it
   2       RELEASE         free the tracker entry given, if it is held by a
                           list error
   3       reserved        answered with ERROR
   ======  ==============  ======================================================

The core takes descriptors in order while ENABLE is 1, and takes none while it
is 0. A RELEASE takes effect either way, and frames already in motion
continue.

8.4 Completion records
----------------------

Every MOVE that the core takes produces exactly one record: when its entry
retires, when it is held by a list error, when it is abandoned by a core
reset, or at once if its source equals its destination. Records are
delivered in the order written. INVALIDATE and RELEASE produce no record. The
record's flags are listed in Table 12.

.. table:: Table 12. Completion flags

   ===  ==============  =========================================================
   Bit  Name            Meaning
   ===  ==============  =========================================================
   0    POISONED        at least one uncorrectable data word was written
                        poisoned to the destination
   1    LIST_ERROR      an uncorrectable chunk word stopped the walk, and the
                        entry is held (section 9.4)
   2    ABANDONED       a core reset abandoned the frame (section 3.2)
   3    SAME_FRAME      source equals destination; nothing was done
   ===  ==============  =========================================================

The entry field names the tracker entry that served the frame. The corrected
and uncorrectable counts cover the words of the frame's copy reads and chunk
reads (cache hits excluded), and saturate at 1,023. The swap counts saturate
at 65,535. The moved mask has bit *i* set when line *i* was MOVED when the
record was written, so it is all ones for a frame that completed and zero for
SAME_FRAME.

8.5 Completion interrupt
------------------------

New in release 1.2. ``irq`` lets firmware take several completion records per
interrupt. It is driven from a register in the ``clk_fabric`` domain. At each
rising edge of ``clk_fabric``, ``irq`` takes the value 1 if, in the cycle
before the edge, IRQ_ENABLE and CPL_VALID are 1 and either of these holds:

* CPL_COUNT >= IRQ_THRESHOLD;
* the wait count >= IRQ_HOLDOFF.

Otherwise it takes the value 0. The wait count is an internal count of
``clk_fabric`` cycles, 0 to 4,095. It is 0 in every cycle in which CPL_VALID
is 0, and it is cleared at every edge while the fabric domain is in reset.
At each rising edge it becomes 0 if a
``CPL_POP`` write that is answered OKAY ends its address phase at that edge,
and otherwise rises by one if CPL_VALID was 1 in the cycle before the edge,
holding at 4,095. It therefore counts the cycles since CPL_VALID last rose,
since the last pop or since the end of a fabric reset, whichever is latest. A pop removes
the head record and clears the wait count at the same edge, so ``irq`` is
judged on the new CPL_COUNT one edge later.

IRQ_THRESHOLD takes any value from 0 to 31 and reads back as written. Since
CPL_COUNT is at most 16, a threshold from 17 to 31 is never reached, and only
the hold-off raises ``irq``. A threshold of 0 or 1, or a hold-off of 0, gives
the behaviour of release 1.1, in which ``irq`` is high while IRQ_ENABLE and
CPL_VALID are both 1. A fabric reset clears IRQ_THRESHOLD, IRQ_HOLDOFF and the
wait count. A core reset leaves them, and its ABANDONED records count like any
other.

9 Operation
===========

9.1 Relocation
--------------

When the core takes a MOVE, it allocates a free tracker entry for the pair
(A, B) with every line OLD, starts the copy and starts the walk. The copy
claims each line, reads it, corrects it, buffers it, writes it to B and marks
it MOVED on its write response. The order of the lines is free. The walk
reads the head chunk and each chunk after it, through the back-pointer cache,
and issues one swap for each back-pointer. Copy and walk run concurrently, and
several frames may be in motion at once. When the entry retires, its record is
written to the completion FIFO.

9.2 Scheduling and conflicts
----------------------------

Descriptors are taken in order. A MOVE is taken only when:

* a tracker entry is free;
* the number of entries in use plus the records in the completion FIFO is
  below 16, so that every frame in motion has room for its record;
* neither of its frames is the source or destination of an entry in use
  (held entries included).

A MOVE that fails the last condition is held at the head of the queue until
the conflicting entry frees, and descriptors behind it wait. An entry held by
a list error frees only by its RELEASE, which does not wait in the queue, so a
MOVE held by such an entry proceeds once firmware has released the entry. A
MOVE whose source equals its destination is taken under the same three
conditions, but takes no entry. It writes its record with SAME_FRAME and entry
0 at once.

An INVALIDATE is taken when every walk in progress has ended and no cache
fill is pending. The core then clears all 256 tag rows before it takes the
next descriptor, so no later walk can hit a word cached before the
INVALIDATE.

A RELEASE passes every descriptor that waits in the queue, whether ENABLE is 1
or 0, and reaches the core within 4 ``clk_core`` cycles of the end of its
data phase. If its entry is held by a list error, the entry retires
``RETIRE_GUARD`` cycles later. Otherwise it has no effect. A RELEASE of an
entry written less than 12 ``clk_fabric`` cycles after an earlier RELEASE of
the same entry may be dropped.

9.3 Copy errors
---------------

A correctable error in a copied word is corrected and counted. An
uncorrectable word is poisoned (section 4.4) and counted, and the copy
continues.

9.4 List errors
---------------

If any word of a chunk is uncorrectable, the walk issues no swap from that
chunk or from any chunk after it, and the chunk is not cached. The swaps
already issued are answered as usual, and the copy completes. The record is
then written with LIST_ERROR, and the entry stays in use, holding every line
MOVED and redirecting lookups of A to B, until firmware has pointed the
remaining referrers at B and posted a RELEASE for it. A correctable error in
a chunk word is corrected and counted, and the walk continues.

10 Where requests meet
======================

Table 13 gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Table 13. Concurrent requests

   ==============================================  ====================================
   Requests                                        Outcome
   ==============================================  ====================================
   lookup and line state change, same cycle        the lookup sees the state of cycle
                                                   *n* + 1 (sections 5.2 and 5.3)
   write response and lookup of that line          MOVED from lookups accepted in
                                                   *w* + ``MOVED_LAG`` (section 5.3)
   host write and the copy of the same line        answered OLD: reaches the ordering
                                                   point before the copy's read;
                                                   IN_FLIGHT: RETRY; MOVED: NEW, after
                                                   the copy's write
   two descriptors naming one frame                the second is held until the
                                                   first's entry frees (section 9.2)
   RELEASE and a MOVE held at the head of the      the RELEASE passes the MOVE
   queue                                           (section 9.2)
   descriptor with source equal to destination     record with SAME_FRAME, no entry
   INVALIDATE and a walk in progress               the INVALIDATE waits for the walk
   last swap answer and a lookup of the source     answered by the entry up to
                                                   *s* + ``LOOKUP_LAG`` (section 5.4)
   two swaps of one remap entry                    order free; the second fails and
                                                   counts as done
   read responses of different tags                any interleaving
   write responses of different lines              any order
   ``DESC_PUSH`` and the core reset handshake      ERROR from the fabric cycle that
                                                   sees the request (section 3.2)
   ``CPL_POP`` and a record being written          the pop removes the head record
                                                   only; the new record follows it
   ==============================================  ====================================

11 Performance
==============

With every ready held high and read data returned at one beat a cycle, the
engine moves one frame per 128 cycles when the back-pointer lists are in the
cache. The figure ``frame_cycles`` is measured on a workload that moves 48
frames, then moves each of them a second time, back to back. It is the number
of cycles between the first accepted write beats of the 8th and the 40th
frames of the second pass, divided by 32 and rounded up, with no cycle in that
window left out. The same figure of the first pass, in which every chunk is
read from memory, is ``frame_cycles_cold``.
