# Sign-off's slice mutant 6: the prefix write of bucket 36 stuck at 1.
s/^    assign prefix_load = prefix_write & (prefix_bucket == 6'(b));$/    assign prefix_load = (b == 36 ? 1'b1 : prefix_write) \& (prefix_bucket == 6'(b));/
