    // ========================================================================
    // Arena base through a fabric reset, and RELEASE behind a held MOVE
    // (interface specification, sections 8.2, 3.3, 5.5, 9.2 and 9.4)
    // ========================================================================

    // Runs the case that name selects and sets known, or leaves known at 0
    static task automatic arena_case(string name, output bit known);
      known = 1'b0;
      case (name)
        default: ;
      endcase
    endtask
