.. ============================================================================
.. reference_model.rst  Kirton-RCE transaction-level reference model
.. ============================================================================

======================================
Kirton-RCE reference model
======================================

1 Design
========

The reference model (``model/kirton_rce.py``) describes Kirton-RCE at the
level of requests, responses, records and FIFOs. It is written from the
*Kirton-RCE interface specification* alone and uses only the Python 3.11
standard library. One object of class ``KirtonRce`` holds the register file,
the descriptor and completion FIFOs, the tracker, the copy engine, the list
walk with its back-pointer cache, and the reset sequences.

Time advances in ``clk_core`` cycles through ``tick()``. The fabric clock is
derived from it at the nominal ratio of 5 to 17, so that rules counted in
``clk_fabric`` cycles (ENABLE settling, reset lengths, the interrupt
hold-off) can be checked. The
environment answers the model's requests between ticks, and each answer is
stamped with the current cycle.

2 Normal operation
==================

2.1 Memory and retarget channels
--------------------------------

Requests are presented by appending them to three queues (``read_requests``,
``write_requests`` and ``swap_requests``). The environment accepts a request
by calling ``accept_read()``, ``accept_write()`` or ``accept_swap()``, and
answers it with ``read_beat()`` (or ``read_response()`` for a whole line),
``write_response()`` and ``swap_response()``. Read tags, write tags and swap
tags follow the interface specification, section 4 and section 6. A line write
is one transaction carrying both beats.

2.2 Data path
-------------

The Hsiao code of the interface specification, section 4.3, is given by
``secded_check()`` and ``secded_decode()``, with the column list in
``DATA_COLUMNS``. ``pack_beat()``, ``pack_line()`` and their inverses build
the 288-bit beats. Bytes are placed little-endian within a word, the same
order that places words within a beat. A copied word is written with its
corrected data and a fresh check byte, or, when uncorrectable, with the data
as received and ``poisoned_check()``.

2.3 Scheduler, copy and walk
----------------------------

The scheduler takes at most one descriptor a cycle under the rules of the
interface specification, section 9.2. The copy claims at most one line a
cycle, in increasing line order, and presents the line's read
``ORDER_GUARD`` cycles after the claim. The walk reads one chunk at a time
through the cache and issues up to 16 swaps. The model choices where the
specification leaves the implementation free are listed in Table 1.

.. table:: Table 1. Model choices

   ===================================  ==========================================
   Item                                 Model behaviour
   ===================================  ==========================================
   tracker entry allocated              lowest free entry
   line order of the copy               increasing index, one claim a cycle
   cache set and replacement            line address modulo 256, LRU in the set
   cache tag                            full 40-bit chunk line address
   arena used by a walk                 ``ARENA_BASE`` captured when the MOVE is
                                        taken
   retirement cycle                     earliest cycle that section 5.4 allows,
                                        with MOVED as seen by lookups
   list-error record                    written once the copy is complete and
                                        every issued swap is answered
   ===================================  ==========================================

2.4 Lookup path
---------------

``lookup()`` presents a lookup in the current cycle and accepts one a cycle.
The answer is computed from the line state of the next cycle and is returned
by ``take_lookup_answers()`` with its acceptance and answer cycles.
``lookup_answer()`` gives Table 8 of the interface specification, and
``line_state_at()`` gives the state of a line from its claim cycle and its
write response cycle. A write response accepted in cycle *w* is seen by
lookups accepted in cycle *w* + ``MOVED_LAG`` and later. An entry answers
lookups up to the cycle before its retirement cycle.

2.5 Registers
-------------

``ahb_read()`` and ``ahb_write()`` return the response (and read data) of
one word transfer, or ``None`` while the fabric domain is in reset. The
ERROR cases, the ``ARENA_BASE`` write rule and the ``STATUS`` fields follow
the interface specification, section 8. IDLE reads 1 once ENABLE has been 0
for 8 ``clk_fabric`` cycles and no entry is in use. A testbench comparing the
RTL with the model masks IDLE for the 8 ``clk_fabric`` cycles that follow a
change of ENABLE, since the specification does not fix its value there.

The completion interrupt follows the interface specification, section 8.5.
The model keeps IRQ_THRESHOLD in ``CTRL[12:8]``, ``IRQ_HOLDOFF`` at 0x054 and
the wait count (``wait_count``). The wait count moves at each
``clk_fabric`` edge and holds at ``WAIT_LIMIT`` (4,095). It is 0 while the
completion FIFO is empty or the fabric domain is in reset, and a pop clears
it. ``irq()`` gives the level that ``irq`` takes at the next fabric edge.

3 Resets
========

``assert_core_reset()`` starts the drain. Lookups are refused from that
cycle, no new request is presented, and requests already presented stay in
their queues until accepted. When nothing is outstanding, or after
``DRAIN_LIMIT`` cycles, one ABANDONED record is written for each entry in use
that is not held by a list error, the handshake drops the descriptor FIFO and
sets ``STATUS.CORE_RESET``, and the core state is cleared.
``release_core_reset()`` checks the minimum length in both clocks and starts
the 256-cycle cache clear, during which no descriptor is taken.

``assert_fabric_reset()`` returns the registers to their reset values and
empties the descriptor FIFO. The completion FIFO and the entries in motion are
kept. When the two resets overlap, ``release_fabric_reset()`` checks the rules
of the interface specification, section 3.4, and empties the completion FIFO.
A reset sequence that breaks a stated rule raises ``ProtocolError``.

Once both resets are asserted, in either order, the core state is cleared at
once and the core is in reset, with no drain, no ABANDONED record and no
handshake. A drain already begun stops there. The RTL takes up to 19
``clk_core`` cycles for this (interface specification, section 3.4), so the
model is ahead of it in those cycles. A read, write or swap response given
while the core is in reset raises ``ProtocolError``, so a testbench resets its
memory and remap models with the block, or lets them go idle first.

4 Points left open by the specification
=======================================

The model resolves the points below in the way stated. The RTL may resolve
them differently, and a comparison with the model should not rely on them
until the specification settles them.

* A held entry is still a frame in motion, but it already has its
  LIST_ERROR record. The model writes no ABANDONED record for it, in line
  with "exactly one record" per MOVE (section 8.4). An abandon record for held
  entries as well could need 17 places in the completion FIFO.
* A SAME_FRAME MOVE is taken only under all three conditions of section 9.2,
  and its record carries entry 0.
* An ABANDONED record carries POISONED when a poisoned word was written, but
  never LIST_ERROR, because the entry was not yet held.
* No descriptor is taken once the drain has begun, and an entry whose
  retirement conditions are met during the drain retires with a normal record.
* A RELEASE does not enter the descriptor FIFO. The model applies it in the
  write, so it passes a MOVE held at the head by the held entry's frames,
  and a full FIFO does not refuse it.
* The word counts of a record exclude cache hits, so they depend on the
  cache's set mapping and replacement. The model's counts match the RTL's
  only where the hit pattern is the same, for example on the first walk of a
  list after an INVALIDATE.
* A fabric reset returns ``ARENA_BASE`` to 0 while frames in motion continue.
  The model keeps walking each list in the arena captured when its MOVE was
  taken.
* For a reset of both domains, ``rst_fabric_n`` is taken to rise at least 8
  ``clk_fabric`` cycles after ``rst_core_n`` rises.

5 Not covered
=============

The model is not cycle-accurate on the data path. Request latency, channel
throughput, the ``frame_cycles`` figure of section 11, the AHB-Lite two-cycle
ERROR timing, the crossing FIFO latencies and the ``irq`` register delay are
not modelled. Scan is not modelled. Responses that arrive for tags that the
model no longer knows (after a drain ended by ``DRAIN_LIMIT``) are counted in
``stray_responses`` and ignored.

6 Tests
=======

The directed tests are in ``tests/test_model.py``. They need ``pytest`` and
run in about one second. Python's byte-code cache is kept under the build
area, as follows.

.. code-block:: sh

   pip install pytest
   PYTHONPYCACHEPREFIX=build/refmodel/pycache \
       python3 -m pytest -p no:cacheprovider -q tests/test_model.py

The Hsiao vectors for the RTL unit test are generated by
``scripts/gen_secded_vectors.py`` into ``tests/cases/secded_vectors.txt``.
Each line holds the received data, the received check byte, the status (0
clean, 1 corrected, 2 uncorrectable), the decoded data and a case label.
``test_vector_file_is_current_and_correct`` fails when the file differs from
the generator's output.

.. code-block:: sh

   PYTHONPYCACHEPREFIX=build/refmodel/pycache python3 scripts/gen_secded_vectors.py

The tests that cover the main rules are listed in Table 2.

.. table:: Table 2. Main directed tests

   ======================================================  ==============================
   Test                                                    Rule (interface specification)
   ======================================================  ==============================
   ``test_hsiao_corrects_every_single_bit_position``       section 4.3
   ``test_poisoned_word_is_always_uncorrectable``          section 4.4
   ``test_core_reset_with_half_the_frame_moved``           section 3.2, repair by mask
   ``test_invalidate_makes_the_move_see_the_new_list``     section 7.2
   ``test_uncorrectable_chunk_word_holds_the_entry``       section 9.4
   ``test_fabric_reset_keeps_the_completion_fifo``         section 3.3
   ``test_both_resets_skip_the_drain``                     section 3.4
   ``test_two_descriptors_naming_one_frame``               section 9.2
   ``test_release_passes_a_held_move``                     section 9.2
   ``test_same_frame_record``                              section 9.2
   ``test_host_write_racing_the_copy``                     section 5.3
   ``test_retirement_follows_last_swap``                   section 5.4
   ``test_record_reservation_of_sixteen``                  section 9.2
   ``test_threshold_counts_records``                       section 8.5
   ``test_holdoff_counts_fabric_cycles_from_the_record``   section 8.5
   ``test_fabric_reset_clears_the_coalescing_fields``      sections 3.3, 8.5
   ======================================================  ==============================

``test_missing_invalidate_walks_the_stale_list``,
``test_race_check_fails_without_the_order_guard`` and
``test_vector_check_rejects_a_bad_vector`` show that the checks fail on a bad
input.
