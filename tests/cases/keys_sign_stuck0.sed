# rsu_digit.sv: the sign inversion of the signed-key change stuck at 0 (signed keys sort as unsigned).
s/^\(      keys\[32 \* l + 31\] = beat_keys\[32 \* l + 31\]\) ^ segment_signed;$/\1 ^ 1'b0;/
