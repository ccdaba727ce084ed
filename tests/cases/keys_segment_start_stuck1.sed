# rsu_sequencer.sv: the segment's sign taken in every cycle, not at the start (a write applies at once).
/^      segment_signed <= 1'b0;$/,/^      segment_signed <= control_signed;$/s/^    end else if (start) begin$/    end else if (1'b1) begin/
