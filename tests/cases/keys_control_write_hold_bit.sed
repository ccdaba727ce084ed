# rsu_regport.sv: CONTROL.SIGNED written from the HOLD bit.
s/^\(        control_signed <= \)request_wdata\[0\];$/\1request_wdata[1];/
