# Drops the reset of sc_valid, leaving the port flop unknown until its first load.
/^ *sc_valid <= 1'b0;$/d
