# Sign-off's slice mutant 91: the hit term of bucket 26's clock-gate enable stuck at 1.
s/^      \.enable    (reset_core | base_load | prefix_load | (|hit)),$/      .enable    (reset_core | base_load | prefix_load | (b == 26 ? 1'b1 : (|hit))),/
