    // ========================================================================
    // kirton_rce_tb_records.svh  Completion records through a core reset
    // ========================================================================

    // ========================================================================
    // Environment and known start
    // ========================================================================

    static function automatic void records_environment();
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
      injection_defaults();
      arena_base = 4'hB;
    endfunction

    static task automatic records_start(input string name);
      bit [31:0] id;
      $display("NOTE then %s", name);
      random_state = mix64(64'(seed) + 64'h0000_5EC0_4D50_0000) | 64'h1;
      records_environment();
      both_reset_pulse(0.0, REG_ID, id);
      setup(id);
    endtask

    // ========================================================================
    // Core reset first sampled at a given edge
    // ========================================================================

    // The reset is driven low just after the falling edge before the edge
    // that must sample it, clear of both clocks.
    static task automatic core_reset_at(input int edge_number);
      if (core_edge >= edge_number - 1)
        fail("bench", $sformatf("core reset planned for edge %0d, now at edge %0d", edge_number, core_edge));
      do
        @(negedge clk_core);
      while (core_edge < edge_number - 1);
      fork
        core_reset_pulse(0.0);
        firmware_during_core_reset();
      join
      if (core_rst_first_low != edge_number)
        fail("bench", $sformatf("core reset first sampled at edge %0d, planned for edge %0d",
                                core_rst_first_low, edge_number));
    endtask

    // ========================================================================
    // Records of one MOVE after a core reset
    // ========================================================================

    // Poisoned words in the lines written to the destination, as the memory
    // model holds them. Valid only while no host writes reach the frame.
    static function automatic int poisoned_in_destination(int move);
      bit [575:0] value;
      int         count;
      count = 0;
      for (int line = 0; line < 64; line++) begin
        if (move_write_beats[move][line] == 2'b00)
          continue;
        value = memory_read({move_dst[move], 6'(line)});
        for (int word = 0; word < 8; word++)
          if (line_check(value, word) == (ecc_encode(line_data(value, word)) ^ POISON_MASK))
            count++;
      end
      return count;
    endfunction

    static function automatic bit [63:0] written_mask(int move);
      bit [63:0] mask;
      for (int line = 0; line < 64; line++)
        mask[line] = move_write_beats[move][line] == 2'b11 && move_write_response[move][line] != NEVER;
      return mask;
    endfunction

    // Takes every waiting record and checks that the MOVE has exactly one,
    // with flags from the allowed list, and that nothing else arrived.
    static task automatic records_of_move(input int move, input bit [3:0] allowed [$], input string what);
      bit [31:0] status;
      bit [31:0] info;
      bit [63:0] moved;
      bit        response;
      int        owner;
      int        records;
      int        poisoned;
      bit        known;
      bit [3:0]  first_flags;
      string     names;

      // Count after the reset
      core_wait(400);
      read_status(status);
      if (int'(status[8:4]) != 1)
        fail("completion", $sformatf("%s: %s: CPL_COUNT %0d after the core reset, expected the one record of the MOVE",
                                     what, move_name(move), status[8:4]));

      // Each record in turn
      records = 0;
      while (status[3]) begin
        reg_read(REG_CPL_INFO, info, response);
        reg_read(REG_CPL_MOVED_LO, moved[31:0], response);
        reg_read(REG_CPL_MOVED_HI, moved[63:32], response);
        pop_record(status, owner);
        records++;
        if (records == 1)
          first_flags = info[3:0];
        if (owner != move || records > 1) begin
          fail("completion", $sformatf("%s: record %0d after the core reset, flags %b moved %h, is a second record of %s or of no MOVE",
                                       what, records, info[3:0], moved, move_name(move)));
          continue;
        end
        known = 1'b0;
        names = "";
        foreach (allowed[index]) begin
          known |= info[3:0] == allowed[index];
          names = {names, $sformatf(" %b", allowed[index])};
        end
        if (!known)
          fail("completion", $sformatf("%s: record of %s has flags %b, expected one of%s",
                                       what, move_name(move), info[3:0], names));
        if (moved != written_mask(move))
          fail("completion", $sformatf("%s: record of %s has moved mask %h, lines written %h",
                                       what, move_name(move), moved, written_mask(move)));
        poisoned = poisoned_in_destination(move);
        if (info[0] && poisoned == 0)
          fail("completion", $sformatf("%s: record of %s carries POISONED, but no poisoned word was written to the destination",
                                       what, move_name(move)));
        if (!info[0] && poisoned > 0)
          fail("completion", $sformatf("%s: record of %s lacks POISONED, but %0d poisoned words were written to the destination",
                                       what, move_name(move), poisoned));
      end
      if (records == 0)
        fail("completion", $sformatf("%s: no record of %s after the core reset", what, move_name(move)));
      else
        $display("NOTE %s: %s", what, records == 1 ? $sformatf("one record, flags %b", first_flags) :
                 $sformatf("%0d records, the first with flags %b", records, first_flags));

      // Nothing later
      core_wait(200);
      read_status(status);
      if (status[8:3] != 0)
        fail("completion", $sformatf("%s: STATUS reads %h after the records of %s were taken", what, status, move_name(move)));
    endtask

    // ========================================================================
    // Last swap answer against a core reset
    // ========================================================================

    // One MOVE whose copy is written before its one outstanding swap is
    // answered in cycle s, and a core reset first sampled in cycle s +
    // offset. With a list error, a second chunk holds an uncorrectable word,
    // so the walk ends before the swap from the first chunk is answered.
    static task automatic swap_against_reset(input int offset, input bit list_error, input string what);
      int        object;
      int        move;
      int        tag;
      int        answer;
      bit        response;
      bit [31:0] status;
      bit [33:0] dst;
      bit [3:0]  allowed [$];
      real       deadline;

      // Object and list
      if (list_error) begin
        object = object_create(2, 2, 0, 0, 1'b0, '0);
        for (int position = 0; position < 2; position++) begin
          list_count[object][position]    = 1;
          list_entry[object][position][1] = object_refs[object][position];
        end
        list_write(object);
        object_inject_position[object] = 1;
        object_inject_word[object]     = 3;
      end else begin
        object = object_create(1, 1, 0, 0, 1'b0, '0);
      end
      dst = new_frame();

      // Copy written, swap outstanding
      rt_latency_min = 3000;
      rt_latency_max = 3000;
      post_move_planned(object, object_origin[object], dst, move, response, status);
      if (response) begin
        fail("registers", "DESC_PUSH answered ERROR with the descriptor FIFO empty");
        return;
      end
      deadline = $realtime + 20000.0;
      while ((move_lines_moved[move] < 64 || move_swap_requests[move] < 1 || read_order.size() != 0 ||
              move_chunk_reads[move] < (list_error ? 2 : 1)) && $realtime < deadline)
        core_wait(4);
      if (move_lines_moved[move] < 64 || move_swap_requests[move] != 1 || swap_order.size() != 1 ||
          move_list_error[move] != list_error) begin
        fail("bench", $sformatf("%s: %s has %0d lines MOVED, %0d swaps and list error %b before the planned answer",
                                what, move_name(move), move_lines_moved[move], move_swap_requests[move],
                                move_list_error[move]));
        return;
      end

      // Swap answer in cycle s, reset in s + offset
      tag                = swap_order[0];
      answer             = core_edge + 40;
      swap_due_wide[tag] = answer;
      core_reset_at(answer + offset);
      if (move_last_swap[move] != answer)
        fail("bench", $sformatf("%s: swap answer accepted in cycle %0d, planned for cycle %0d",
                                what, move_last_swap[move], answer));

      // One record, ordinary or ABANDONED
      allowed.push_back(list_error ? 4'(FLAG_LIST_ERROR) : 4'h0);
      allowed.push_back(4'(FLAG_ABANDONED));
      records_of_move(move, allowed, $sformatf("%s, reset at s%s%0d", what, offset < 0 ? "" : "+", offset));
    endtask

    static task automatic case_retire_in_drain();
      int offsets [$] = '{-6, 0, 1, 5, 6, 11};
      records_start("retire_in_drain");
      foreach (offsets[index])
        swap_against_reset(offsets[index], 1'b0, "retire_in_drain");
      final_checks();
    endtask

    static task automatic case_list_error_in_drain();
      int offsets [$] = '{-8, -5, -4, 0, 4, 8};
      records_start("list_error_in_drain");
      foreach (offsets[index])
        swap_against_reset(offsets[index], 1'b1, "list_error_in_drain");
      final_checks();
    endtask

    // ========================================================================
    // POISONED flag of an abandon record
    // ========================================================================

    // The source lines first to last hold word 1 with check bits 0 and 1
    // inverted, so that they read as uncorrectable and the source itself
    // holds poisoned data. No write is accepted until 30 cycles into the
    // core reset, so the drain writes only the line whose first beat waits.
    static task automatic poison_against_reset(input int first, input int last, input string what);
      int         object;
      int         move;
      int         key;
      int         lines_read;
      bit         response;
      bit [31:0]  status;
      bit [33:0]  src;
      bit [33:0]  dst;
      bit [63:0]  data;
      bit [575:0] value;
      bit [3:0]   allowed [$];
      real        deadline;

      // Poisoned source lines
      object = object_create(1, 1, 0, 0, 1'b0, '0);
      src    = object_origin[object];
      dst    = new_frame();
      for (int line = first; line <= last; line++) begin
        value = memory_read({src, 6'(line)});
        data  = line_data(value, 1);
        memory_lines[{src, 6'(line)}] = line_set(value, 1, data, ecc_encode(data) ^ POISON_MASK);
        key = golden_key(object, line, 1);
        golden_data[key]   = data;
        golden_poison[key] = 1'b1;
      end

      // Writes held until line 20 is read
      wr_hold = 1'b1;
      post_move(object, src, dst, move, response, status);
      if (response) begin
        fail("registers", "DESC_PUSH answered ERROR with the descriptor FIFO empty");
        wr_hold = 1'b0;
        return;
      end
      deadline = $realtime + 20000.0;
      while (move_read_beats[move][20] != 2'b11 && $realtime < deadline)
        core_wait(4);
      if (move_read_beats[move][20] != 2'b11) begin
        lines_read = 0;
        for (int line = 0; line < 64; line++)
          lines_read += (move_read_beats[move][line] == 2'b11);
        $display("NOTE %s: line 20 not read with writes held, %0d lines read", what, lines_read);
      end
      if (!mem_wr_valid || mem_wr_last)
        fail("bench", $sformatf("%s: no first write beat waits when the core reset is asserted", what));

      // Core reset, writes accepted from its 30th cycle
      fork
        begin
          core_wait(1);
          core_reset_pulse(0.0);
        end
        firmware_during_core_reset();
        begin
          wait (core_rst_low);
          while (core_edge < core_rst_first_low + 30)
            core_wait(1);
          wr_hold = 1'b0;
        end
      join

      // ABANDONED, with POISONED exactly when a poisoned word was written
      allowed.push_back(4'(FLAG_ABANDONED));
      allowed.push_back(4'(FLAG_ABANDONED | FLAG_POISONED));
      records_of_move(move, allowed, what);
    endtask

    static task automatic case_abandon_poison();
      records_start("abandon_poison");
      poison_against_reset(8, 63, "abandon_poison, lines 8 to 63 poisoned");
      poison_against_reset(0, 7, "abandon_poison, lines 0 to 7 poisoned");
      final_checks();
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================

    // Runs the case that name selects and sets known, or leaves known at 0
    static task automatic records_case(string name, output bit known);
      known = 1'b1;
      case (name)
        "retire_in_drain":     case_retire_in_drain();
        "list_error_in_drain": case_list_error_in_drain();
        "abandon_poison":      case_abandon_poison();
        default:               known = 1'b0;
      endcase
    endtask
