include $(dir $(lastword $(MAKEFILE_LIST)))../rsu_top/config.mk

# FLOORPLAN
# The record handshake drives the reader's input clock gate, which stands among its registers in
# the channel's east half. With the pins at the die's north-west corner that path missed by 5 ps
# in the flow; at the channel's height it is about 85 um shorter.
export RSU_HANDSHAKE_SPAN = 5
# The grade's flat timing missed hold at FF by 2.3 ps (r18) on sc_ready into a port register
# clocked 40 ps after the mean: the slices' registers, clocked 18 ps before the top's on average,
# draw the unit's mean arrival, and with it the port budgets' reference, 12.6 ps earlier than the
# top alone has it. The hold ECO also mends the inputs' hold from that reference.
export ECO_FLAT_REFERENCE = 1

# REVISION B
# On the grade's top, the router's wire reaches many kept landings from two sides, as it would a
# pin, and a join to one point left 32 nets with partial parasitics in sign-off's extraction; a
# join to each branch left 7 (r19). At 1.06 GHz the single join leaves none and the branch join
# six, so it stays there. The grade's long new net also missed slew at its far stage
# (0.336 ns against 0.32) and gets middle stages, which at 1.06 GHz would take a grid inverter
# whose kept cut gives way.
export RSU_LANDING_JOIN = branches
export RSU_ECO_MIDDLE_STAGES = 1
