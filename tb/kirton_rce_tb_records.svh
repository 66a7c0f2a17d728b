    // ========================================================================
    // One record per MOVE through a core reset, and the POISONED flag of an
    // abandon record (interface specification, sections 3.2, 8.4, Table 12)
    // ========================================================================

    // Runs the case that name selects and sets known, or leaves known at 0
    static task automatic records_case(string name, output bit known);
      known = 1'b0;
      case (name)
        default: ;
      endcase
    endtask
