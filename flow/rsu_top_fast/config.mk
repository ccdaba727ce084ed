include $(dir $(lastword $(MAKEFILE_LIST)))../rsu_top/config.mk

# FLOORPLAN
# The record handshake drives the reader's input clock gate, which stands among its registers in
# the channel's east half. With the pins at the die's north-west corner that path missed by 5 ps
# in the flow; at the channel's height it is about 85 um shorter.
export RSU_HANDSHAKE_SPAN = 5

# REVISION B
# On the grade's top, the router's wire reaches many kept landings from two sides, as it would a
# pin, and a join to one point left 32 nets with partial parasitics in sign-off's extraction; a
# join to each branch left 7 (r19). At 1.06 GHz the single join leaves none and the branch join
# six, so it stays there.
export RSU_LANDING_JOIN = branches
