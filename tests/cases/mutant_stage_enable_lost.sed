# A write stage whose clock gate misses the hit, so that a record's bucket is never staged.
s/^    \.enable    (reset_core | hit | write_valid),$/    .enable    (reset_core | write_valid),/
