// ============================================================================
// kirton_rce_tb_arena.svh  Bench cases of the arena base and RELEASE
// ============================================================================

    // ========================================================================
    // Arena base through a fabric reset, and RELEASE behind a held MOVE
    // (interface specification, sections 8.2, 3.3, 5.5, 9.2 and 9.4)
    // ========================================================================

    localparam int TAKE_FIRST_SWAP   = 600;
    localparam int TAKE_OTHER_SWAPS  = 3000;
    localparam int WALK_CHUNK_READ   = 600;
    localparam int RELEASE_RETIRE    = 256;
    localparam int HELD_OBSERVE      = 400;
    localparam int CHAINED_START     = 6000;
    localparam int FILL_SWAP         = 1500;

    // Core cycles from the first frame's swap answer to the fabric reset.
    // Besides the ends of the range, the offsets sit where the entry frees
    // within a few cycles of the reset, which is where the take races it.
    localparam int TAKE_OFFSETS [8] = '{4, 9, 10, 11, 12, 13, 18, 23};

    static int swap_fast_move    = -1;
    static int swap_fast_latency = 0;

    // ========================================================================
    // Helpers
    // ========================================================================

    static function automatic void arena_environment();
      rd_req_ready_pct      = 100;
      wr_ready_pct          = 100;
      rt_req_ready_pct      = 100;
      rd_latency_min        = 16;
      rd_latency_max        = 16;
      chunk_latency_add     = 0;
      rd_reorder            = 1'b0;
      rd_interleave         = 1'b0;
      rd_gap_pct            = 0;
      wr_latency_min        = 12;
      wr_latency_max        = 12;
      wr_reorder            = 1'b0;
      rt_latency_min        = 8;
      rt_latency_max        = 8;
      rt_reorder            = 1'b0;
      memory_stall          = 1'b0;
      wr_hold               = 1'b0;
      host_enable           = 1'b0;
      hold_pops             = 1'b0;
      auto_release          = 1'b1;
      error_data_single_pm  = 0;
      error_data_double_pm  = 0;
      error_chunk_single_pm = 0;
      swap_fast_move        = -1;
      injection_defaults();
    endfunction

    // Known start: both domains reset, the arena written, ENABLE set
    static task automatic arena_start(input bit [3:0] base);
      bit [31:0] id;
      arena_environment();
      arena_base = base;
      both_reset_pulse(0.0, REG_ID, id);
      setup(id);
    endtask

    // A case that lost records has failed already; the final checks would
    // only wait out their own 200 us limit.
    static task automatic arena_close(input real limit_ns);
      drain_records(limit_ns);
      if (records_awaited() == 0)
        final_checks();
    endtask

    // Answers the one swap of swap_fast_move sooner than the others. It
    // rewrites the due cycle at the falling edge after the acceptance.
    static task automatic swap_latency_watch();
      forever begin
        @(negedge clk_core);
        if (swap_fast_move < 0)
          continue;
        for (int tag = 0; tag < 16; tag++)
          if (swap_busy[tag] && swap_move[tag] == swap_fast_move &&
              swap_due_wide[tag] > core_edge + 1 + swap_fast_latency)
            swap_due_wide[tag] = core_edge + 1 + swap_fast_latency;
      end
    endtask

    // One pointer in each chunk
    static function automatic void list_one_each(int object);
      bit [31:0] items [$];
      for (int position = 0; position < list_chunks[object]; position++)
        for (int word = 1; word <= list_count[object][position]; word++)
          items.push_back(list_entry[object][position][word]);
      if (items.size() != list_chunks[object])
        $fatal(1, "%0d pointers for %0d chunks", items.size(), list_chunks[object]);
      foreach (items[index]) begin
        list_count[object][index]    = 1;
        list_entry[object][index][1] = items[index];
      end
      list_write(object);
    endfunction

    // Answered in cycle n + 3 for a lookup accepted in cycle n (section 5.1)
    static task automatic lookup_probe(input bit [39:0] line, output bit [1:0] kind, output bit [33:0] frame);
      int accepted;
      @(negedge clk_core);
      host_current      = '0;
      host_current.move = -1;
      host_current.line = line;
      host_valid        = 1'b1;
      wait (!host_valid);
      accepted = core_edge + 1;
      wait (core_edge >= accepted + 2);
      @(negedge clk_core);
      kind  = lk_rsp_kind;
      frame = lk_rsp_frame;
      if (!lk_rsp_valid) begin
        fail("lookup answer", $sformatf("no answer to the probe of line %h accepted in cycle %0d", line, accepted));
        kind = KIND_RETRY;
      end
    endtask

    static function automatic bit all_taken(int moves [$]);
      foreach (moves[index])
        if (moves[index] >= 0 && !move_taken[moves[index]])
          return 1'b0;
      return 1'b1;
    endfunction

    static task automatic wait_taken(input int moves [$], input int cycles, input string what);
      int deadline;
      deadline = core_edge + cycles;
      while (!all_taken(moves) && core_edge < deadline)
        core_wait(8);
      foreach (moves[index])
        if (moves[index] >= 0 && !move_taken[moves[index]])
          fail("scheduling", $sformatf("%s, %s, not taken %0d cycles on", move_name(moves[index]), what, cycles));
    endtask

    static task automatic post_expect(input int object, input bit [33:0] src, input bit [33:0] dst, output int move,
                                      output bit [31:0] status);
      bit response;
      post_move(object, src, dst, move, response, status);
      if (response) begin
        fail("registers", $sformatf("MOVE %h -> %h answered ERROR", src, dst));
        move = -1;
      end
    endtask

    // ========================================================================
    // Arena base of a MOVE taken as a fabric reset begins
    // ========================================================================

    static task automatic take_round(input int offset);
      int        movers [$];
      int        object;
      int        move;
      int        waiting;
      int        swap_edge;
      int        deadline;
      bit [31:0] status;
      bit [31:0] data;

      // Every entry busy, the first swap answered soonest
      swap_fast_move    = move_count;
      swap_fast_latency = TAKE_FIRST_SWAP;
      for (int index = 0; index < tracker_depth; index++) begin
        object = object_create(1, 1, 0, 0, 1'b0, '0);
        post_expect(object, object_origin[object], new_frame(), move, status);
        if (move >= 0)
          movers.push_back(move);
      end
      if (movers.size() != tracker_depth || movers[0] != swap_fast_move)
        return;
      wait_taken(movers, 4000, "with a free entry");

      // One more MOVE waits for an entry
      object = object_create(1, 1, 0, 0, 1'b0, '0);
      post_expect(object, object_origin[object], new_frame(), waiting, status);

      // Fabric reset as the first entry frees
      deadline = core_edge + 2 * TAKE_FIRST_SWAP;
      while (move_last_swap[movers[0]] == NEVER && core_edge < deadline)
        core_wait(1);
      swap_edge = move_last_swap[movers[0]];
      if (swap_edge == NEVER) begin
        fail("arena", $sformatf("%s: no swap answered by cycle %0d", move_name(movers[0]), deadline));
        swap_edge = core_edge;
      end
      wait (core_edge >= swap_edge + offset);
      fabric_reset_pulse(0.0, REG_CTRL, data);
      check_reset_registers(data);

      // Dropped, or walked in arena ARENA_BASE of its take
      recover_after_fabric_reset();
      drain_records(20000.0);
      if (waiting >= 0)
        $display("NOTE arena_take offset %0d: waiting MOVE %s", offset,
                 move_taken[waiting] ? $sformatf("taken in cycle %0d", move_taken_edge[waiting]) : "dropped");
    endtask

    static task automatic case_arena_take();
      arena_start(4'h5);
      rt_latency_min = TAKE_OTHER_SWAPS;
      rt_latency_max = TAKE_OTHER_SWAPS;
      fork
        swap_latency_watch();
      join_none
      foreach (TAKE_OFFSETS[index])
        take_round(TAKE_OFFSETS[index]);
      swap_fast_move = -1;
      arena_close(20000.0);
    endtask

    // ========================================================================
    // Arena base of a walk in progress through a fabric reset
    // ========================================================================

    static task automatic case_arena_walk();
      int        chunks;
      int        first;
      int        second;
      int        walk;
      int        later;
      int        waiting [$];
      int        deadline;
      bit [31:0] status;
      bit [31:0] data;
      arena_start(4'hF);
      chunk_latency_add = WALK_CHUNK_READ - rd_latency_max;

      // Long walk in arena 15
      chunks = rnd_range(12, 20);
      first  = object_create(chunks, chunks, 0, 0, 1'b0, '0);
      list_one_each(first);
      post_expect(first, object_origin[first], new_frame(), walk, status);
      if (walk < 0)
        return;
      deadline = core_edge + 4000;
      while (move_chunk_reads[walk] == 0 && core_edge < deadline)
        core_wait(1);
      if (move_chunk_reads[walk] == 0)
        fail("arena", $sformatf("%s: no chunk read", move_name(walk)));

      // Fabric reset after the first chunk read
      core_wait(32);
      fabric_reset_pulse(0.0, REG_CTRL, data);
      check_reset_registers(data);
      reg_write_expect(REG_CTRL, 32'h3, 1'b0, "CTRL");
      reg_write_expect(REG_ARENA_BASE, 32'hF, 1'b1, "ARENA_BASE while IDLE is 0");
      reg_expect(REG_ARENA_BASE, '0, '1, "ARENA_BASE after a fabric reset");

      // Second walk in arena 0, its chunks at other indices
      arena_base = 4'h0;
      second = object_create(rnd_range(2, 6), rnd_range(2, 3), 0, 0, 1'b0, '0);
      post_expect(second, object_origin[second], new_frame(), later, status);
      waiting.push_back(later);
      wait_taken(waiting, 4000, "pushed after the fabric reset");
      arena_close(40000.0);
      chunk_latency_add = 0;
    endtask

    // ========================================================================
    // RELEASE of an entry that a chained MOVE waits for
    // ========================================================================

    // Points the referrers still on the source at the destination
    static task automatic referrers_to_destination(input int move);
      bit [31:0] entry;
      int        object;
      object = move_object[move];
      for (int index = 0; index < object_ref_count[object]; index++) begin
        entry = object_refs[object][index];
        if (entry_object[entry] == object && table_frame[entry] == move_src[move])
          table_write(entry, move_dst[move], core_edge + 2);
      end
      core_wait(LOOKUP_LAG + 4);
    endtask

    // MOVE 1 held by an uncorrectable word in the first chunk, MOVE 2 chained
    // on its destination. The clean chunk is returned in repair.
    static task automatic chained_hold(input int object, output int held, output int chained, output int entry,
                                       output bit [575:0] repair);
      bit [39:0] address;
      bit [31:0] status;
      int        move;
      held                  = -1;
      chained               = -1;
      entry                 = -1;
      address               = {arena_base, list_index[object][0]};
      repair                = memory_read(address);
      memory_lines[address] = flip_double(repair, rnd_range(0, 7));
      frame_b[object]       = new_frame();
      frame_c[object]       = new_frame();
      post_expect(object, object_origin[object], frame_b[object], held, status);
      post_expect(object, frame_b[object], frame_c[object], chained, status);
      if (held < 0 || chained < 0)
        return;

      // LIST_ERROR record
      wait_records(1, 20000.0, status);
      pop_record(status, move);
      if (move != held || !last_record_info[1]) begin
        fail("list error", $sformatf("first record %h names move %0d, expected LIST_ERROR of %s", last_record_info, move,
                                     move_name(held)));
        return;
      end
      entry = int'(last_record_info[7:4]);
    endtask

    // Descriptors held (section 9.2), lookups of A redirected to B (9.4)
    static task automatic held_check(input int held, input int waiting [$]);
      bit [1:0]  kind;
      bit [33:0] frame;
      core_wait(HELD_OBSERVE);
      foreach (waiting[index])
        if (waiting[index] >= 0 && move_taken[waiting[index]])
          fail("scheduling", $sformatf("%s taken while the entry of %s is held", move_name(waiting[index]),
                                       move_name(held)));
      lookup_probe({move_src[held], 6'(rnd())}, kind, frame);
      if (kind != KIND_NEW || frame != move_dst[held])
        fail("list error", $sformatf("lookup of the source of held %s answered %s %h, expected NEW %h",
                                     move_name(held), kind_name(kind), frame, move_dst[held]));
    endtask

    // The entry retires within RELEASE_RETIRE cycles of the OKAY (RETIRE_GUARD
    // after the RELEASE reaches the core) and no longer answers for A.
    static task automatic retire_check(input int held, input int release_edge);
      bit [1:0]  kind;
      bit [33:0] frame;
      do
        lookup_probe({move_src[held], 6'(rnd())}, kind, frame);
      while (!(kind == KIND_OLD && frame == move_src[held]) && core_edge < release_edge + RELEASE_RETIRE);
      if (!(kind == KIND_OLD && frame == move_src[held]))
        fail("release", $sformatf("entry %0d of %s answers %s %h for its source %0d cycles after the RELEASE",
                                  move_entry[held], move_name(held), kind_name(kind), frame, core_edge - release_edge));
    endtask

    static task automatic push_release(input int held, input int entry, input int spare, output int release_edge);
      int first;
      int second;
      bus_clear();
      first  = bus_add(REG_DESC_PUSH, 1'b1, {24'b0, 4'(entry), 2'b00, OP_RELEASE});
      second = (spare >= 0) ? bus_add(REG_DESC_PUSH, 1'b1, {24'b0, 4'(spare), 2'b00, OP_RELEASE}) : -1;
      bus_run();
      release_edge = core_edge;
      if (transfer_resp[first])
        fail("release", $sformatf("RELEASE of held entry %0d answered ERROR", entry));
      else begin
        move_released[held]     = 1'b1;
        move_release_edge[held] = release_edge;
      end
      if (second >= 0 && transfer_resp[second])
        fail("release", $sformatf("RELEASE of entry %0d, not held, right after another answered ERROR", spare));
    endtask

    static task automatic case_release_chained();
      int         object;
      int         other;
      int         held;
      int         chained;
      int         behind;
      int         entry;
      int         release_edge;
      int         waiting [$];
      bit [31:0]  status;
      bit [575:0] repair;
      arena_start(4'h3);
      auto_release = 1'b0;
      object = object_create(rnd_range(2, 5), 2, 0, 0, 1'b0, '0);
      other  = object_create(rnd_range(1, 3), 1, 0, 0, 1'b0, '0);

      // MOVE 1 held, MOVE 2 and one more behind it
      chained_hold(object, held, chained, entry, repair);
      if (entry < 0) begin
        arena_close(20000.0);
        return;
      end
      post_expect(other, object_origin[other], new_frame(), behind, status);
      waiting.push_back(chained);
      waiting.push_back(behind);
      held_check(held, waiting);

      // Repair, referrers to B, then two RELEASEs back to back
      memory_lines[{arena_base, list_index[object][0]}] = repair;
      referrers_to_destination(held);
      push_release(held, entry, (entry + 1) % tracker_depth, release_edge);
      retire_check(held, release_edge);

      // The queue moves on without a reset
      wait_taken(waiting, CHAINED_START, "held behind the released entry");
      auto_release = 1'b1;
      arena_close(20000.0);
    endtask

    static task automatic case_release_full();
      int         object;
      int         held;
      int         chained;
      int         entry;
      int         release_edge;
      int         move;
      int         waiting [$];
      int         others [$];
      bit [31:0]  status;
      bit [575:0] repair;
      arena_start(4'h6);
      auto_release = 1'b0;
      object = object_create(rnd_range(2, 5), 2, 0, 0, 1'b0, '0);
      for (int index = 0; index < DESC_DEPTH; index++)
        others.push_back(object_create(rnd_range(1, 3), rnd_range(1, 2), 0, 0, 1'b0, '0));

      // MOVE 1 held, MOVE 2 at the head, the FIFO filled behind it
      chained_hold(object, held, chained, entry, repair);
      if (entry < 0) begin
        arena_close(20000.0);
        return;
      end
      waiting.push_back(chained);
      status = '0;
      foreach (others[index]) begin
        if (status[2])
          break;
        post_expect(others[index], object_origin[others[index]], new_frame(), move, status);
        waiting.push_back(move);
      end
      if (!status[2]) begin
        fabric_wait(4);
        read_status(status);
      end
      if (!status[2])
        fail("registers", $sformatf("STATUS.DESC_FULL reads 0 with %0d descriptors behind a held MOVE",
                                    waiting.size() - 1));
      held_check(held, waiting);

      // RELEASE into a full FIFO
      memory_lines[{arena_base, list_index[object][0]}] = repair;
      referrers_to_destination(held);
      push_release(held, entry, -1, release_edge);
      retire_check(held, release_edge);

      // Every waiting MOVE proceeds
      wait_taken(waiting, CHAINED_START, "held behind the released entry");
      auto_release = 1'b1;
      arena_close(20000.0);
    endtask

    // ========================================================================
    // RELEASE while ENABLE is 0
    // ========================================================================

    // Every entry takes a MOVE, and one more waits. No entry can retire before
    // its first swap answer (section 5.4), so the extra MOVE must not be
    // taken before then.
    static task automatic entries_check();
      int        movers [$];
      int        object;
      int        move;
      int        extra;
      int        answered;
      int        deadline;
      bit [31:0] status;
      rt_latency_min = FILL_SWAP;
      rt_latency_max = FILL_SWAP;
      for (int index = 0; index <= tracker_depth; index++) begin
        object = object_create(1, 1, 0, 0, 1'b0, '0);
        post_expect(object, object_origin[object], new_frame(), move, status);
        movers.push_back(move);
      end
      extra = movers.pop_back();
      if (extra < 0 || movers.size() != tracker_depth)
        return;
      wait_taken(movers, FILL_SWAP, "with a free entry");

      // First swap answer of a full tracker
      answered = NEVER;
      deadline = core_edge + 2 * FILL_SWAP;
      while (answered == NEVER && core_edge < deadline) begin
        core_wait(1);
        foreach (movers[index])
          if (movers[index] >= 0 && move_last_swap[movers[index]] != NEVER &&
              (answered == NEVER || move_last_swap[movers[index]] < answered))
            answered = move_last_swap[movers[index]];
      end
      if (answered == NEVER)
        fail("scheduling", $sformatf("no swap of %0d frames in motion answered by cycle %0d", tracker_depth, deadline));
      else if (move_taken[extra] && move_taken_edge[extra] <= answered)
        fail("scheduling", $sformatf("%s taken in cycle %0d with all %0d entries in use, first swap answer in cycle %0d",
                                     move_name(extra), move_taken_edge[extra], tracker_depth, answered));
      rt_latency_min = 8;
      rt_latency_max = 8;
      movers.delete();
      movers.push_back(extra);
      wait_taken(movers, 2 * FILL_SWAP, "once an entry frees");
    endtask

    static task automatic case_release_disabled();
      int         object;
      int         other;
      int         held;
      int         chained;
      int         behind;
      int         entry;
      int         first;
      int         second;
      int         release_edge;
      int         enable_edge;
      int         move;
      int         arrived;
      int         waiting [$];
      bit [31:0]  status;
      bit [575:0] repair;
      arena_start(4'h9);
      auto_release = 1'b0;
      object = object_create(rnd_range(2, 5), 2, 0, 0, 1'b0, '0);
      other  = object_create(rnd_range(1, 3), 1, 0, 0, 1'b0, '0);

      // MOVE 1 held, MOVE 2 at the head, one more behind it
      chained_hold(object, held, chained, entry, repair);
      if (entry < 0) begin
        arena_close(20000.0);
        return;
      end
      post_expect(other, object_origin[other], new_frame(), behind, status);
      waiting.push_back(chained);
      waiting.push_back(behind);

      // ENABLE to 0 with the entry held
      reg_write_expect(REG_CTRL, 32'h2, 1'b0, "CTRL");
      held_check(held, waiting);
      read_status(status);
      if (status != '0)
        fail("registers", $sformatf("STATUS reads %h with ENABLE 0 and an entry held, expected 0", status));

      // Two RELEASEs of the entry back to back
      memory_lines[{arena_base, list_index[object][0]}] = repair;
      referrers_to_destination(held);
      bus_clear();
      first  = bus_add(REG_DESC_PUSH, 1'b1, {24'b0, 4'(entry), 2'b00, OP_RELEASE});
      second = bus_add(REG_DESC_PUSH, 1'b1, {24'b0, 4'(entry), 2'b00, OP_RELEASE});
      bus_run();
      release_edge = core_edge;
      if (transfer_resp[first])
        fail("release", $sformatf("RELEASE of held entry %0d with ENABLE 0 answered ERROR", entry));
      if (transfer_resp[second])
        fail("release", $sformatf("second RELEASE of entry %0d, right after the first, answered ERROR", entry));
      if (!transfer_resp[first] || !transfer_resp[second]) begin
        move_released[held]     = 1'b1;
        move_release_edge[held] = release_edge;
      end
      retire_check(held, release_edge);

      // Retired, with no record, while ENABLE is 0
      wait_idle(2000.0);
      core_wait(HELD_OBSERVE);
      read_status(status);
      if (status != 32'h1)
        fail("registers", $sformatf("STATUS reads %h after the RELEASEs with ENABLE 0, expected IDLE alone", status));

      // ENABLE again: the waiting MOVEs are taken and complete
      reg_write_expect(REG_CTRL, 32'h3, 1'b0, "CTRL");
      enable_edge = core_edge;
      wait_taken(waiting, CHAINED_START, "after ENABLE returned to 1");
      foreach (waiting[index])
        if (waiting[index] >= 0 && move_taken[waiting[index]] && move_taken_edge[waiting[index]] <= enable_edge)
          fail("scheduling", $sformatf("%s taken in cycle %0d, ENABLE set again in cycle %0d",
                                       move_name(waiting[index]), move_taken_edge[waiting[index]], enable_edge));
      wait_records(2, 20000.0, status);
      arrived = int'(status[8:4]);
      for (int index = 0; index < 2 && index < arrived; index++) begin
        pop_record(status, move);
        if (move != chained && move != behind)
          fail("release", $sformatf("record %h names move %0d, expected %s or %s", last_record_info, move,
                                    move_name(chained), move_name(behind)));
        else if (last_record_info[3:0] != 0)
          fail("release", $sformatf("record of %s: flags %b, expected none", move_name(move), last_record_info[3:0]));
      end

      // The second RELEASE left the entry count as it was
      if (all_taken(waiting))
        entries_check();
      auto_release = 1'b1;
      arena_close(20000.0);
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================

    // Runs the case that name selects and sets known, or leaves known at 0
    static task automatic arena_case(string name, output bit known);
      known = 1'b1;
      case (name)
        "arena_take":       case_arena_take();
        "arena_walk":       case_arena_walk();
        "release_chained":  case_release_chained();
        "release_full":     case_release_full();
        "release_disabled": case_release_disabled();
        default:            known = 1'b0;
      endcase
    endtask
