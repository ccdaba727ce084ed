# Sign-off's top mutant 96: reset_core inverted in the slice's vector clock-gate enable.
s/^    \.enable    (reset_core | (|bc_scatter) | (|bc_hist)),$/    .enable    (~reset_core | (|bc_scatter) | (|bc_hist)),/
