# rsu_regport.sv: the read of CONTROL.SIGNED stuck at 0 (the register still acts).
s/^\(      ADDR_CONTROL: *read_value = {30'b0, control_hold, \)control_signed};$/\11'b0};/
