# A setup margin of 400 ps on clk, which no layout of this design meets.
source [file join [file dirname [info script]] .. .. constraints rsu_top.sdc]
set_clock_uncertainty -setup 400 [get_clocks clk]
