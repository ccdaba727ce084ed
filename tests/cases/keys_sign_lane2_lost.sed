# rsu_digit.sv: the sign inversion lost in lane 2 alone.
s/^\(      keys\[32 \* l + 31\] = beat_keys\[32 \* l + 31\]\) ^ segment_signed;$/\1 ^ (l == 2 ? 1'b0 : segment_signed);/
