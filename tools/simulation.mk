# FOUR-STATE SIMULATION
# Registers and memories start unknown by default, which the reset check relies on.
four_state_sim = poppy sim --seed 1 --threads 1 -f $(1) --top $(2)

# BENCH RUNS
# One run of a bench with its plusargs, in four states from the simulator's seed 1.
bench_sim = poppy sim --seed 1 --threads 1 -f $(1) --top $(2) $(3)
