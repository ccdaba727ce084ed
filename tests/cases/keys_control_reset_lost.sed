# rsu_regport.sv: the reset of CONTROL.SIGNED lost.
/^      control_signed <= 1'b0;$/d
