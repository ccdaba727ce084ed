# Sign-off's slice mutant 105: '&summed_bucket' of the total register's load stuck at 1.
s/^    end else if (summed & (&summed_bucket)) begin$/    end else if (summed) begin/
