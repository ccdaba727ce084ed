# rsu_regport.sv: the write of CONTROL.SIGNED stuck at 0.
s/^\(        control_signed <= \)request_wdata\[0\];$/\11'b0;/
