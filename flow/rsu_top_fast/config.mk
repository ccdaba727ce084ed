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

# CLOCK TRUNK
# A trunk net of the tree that drives more buffers and clock gates than this gets a second
# driver (flow/scripts/cts_post.tcl). Revision A at 1.06 GHz leaves it unset.
export RSU_CLOCK_SPLIT_LOADS = 16

# HOLD ECO
# With the trunk split, flat timing missed hold at FF by 0.5 ps on sc_ready into prefetch_count,
# while the hold ECO stopped at sc_valid, which no branch buffer could mend within 15 ps of setup
# in the ECO's own timing (it read the grade's worst setup 5.6 ps under sign-off's: 10.3 against
# +15.9 ps). The ECO goes on to the next ends, and its buffers may take setup to 8 ps.
export ECO_BRANCH_SETUP = 8
export ECO_HOLD_GO_ON = 1
