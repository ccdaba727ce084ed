# Sign-off's slice mutant 92: 'reset_core | hit' of the write stage's clock-gate enable stuck at 1.
s/^    \.enable    (reset_core | hit | write_valid),$/    .enable    (1'b1 | write_valid),/
