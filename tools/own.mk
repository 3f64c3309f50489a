# simulation with a chosen seed, for runs repeated over several
SIM_SEEDED_RUN = $(SIM_EXE) sim --seed $(1)
