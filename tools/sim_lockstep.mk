# Simulator start state

# $(call sim_start_state,KIND,MODULES): every register under MODULES starts from KIND (random:SEED, 0 or 1)
sim_start_state = --two-state=$(1) $(addprefix --two-state-module ,$(2))
