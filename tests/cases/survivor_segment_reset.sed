# rsu_sequencer.sv: the segment's sign reset to 1. Every start loads it before a pass reads it, so
# no run sees it: keys-mutants must report it as a survivor and fail.
s/^      segment_signed <= 1'b0;$/      segment_signed <= 1'b1;/
