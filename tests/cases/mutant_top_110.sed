# Sign-off's top mutant 110: pass_hist stuck at 1 in lane 3 of slice 1's broadcast copy of the histogram valid.
s/^      assign owns_next\[l\] = lane_valid\[l\] & pass_hist & (next_reg\[l\]\[7:6\] == 2'(k));$/      assign owns_next[l] = lane_valid[l] \& (pass_hist | (k == 1 \&\& l == 3)) \& (next_reg[l][7:6] == 2'(k));/
