# FOUR-STATE SIMULATION
# Registers and memories start unknown by default, which the reset check relies on.
four_state_sim = poppy sim --seed 1 --threads 1 -f $(1) --top $(2)
